# Trial placement timing: legalize global placement, repair it and report with ideal clocks

set results $::env(FLOW_RESULTS)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $::env(FLOW_PLATFORM)/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

define_corners slow fast
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib
read_db $results/3_3_place_gp.odb
read_sdc $results/2_floorplan.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl

# Legal placement
detailed_placement
puts "check_placement: [check_placement]"

# Repair
# repair_design re-estimates and re-times every net on a cell that it resizes, so a flop resized
# beside scan_en (30,000 loads) or core_clk (20,700) costs seconds. The wide nets, clocks included,
# are buffered by location first. Timing here has ideal clocks, so the clock buffers change no slack.
set ::prebuffer_clocks 1
source [file join [file dirname [info script]] prebuffer.tcl]
estimate_parasitics -placement
repair_design -verbose
detailed_placement
global_connect
write_db $results/3_trial_place.odb

# Timing
estimate_parasitics -placement
source [file join [file dirname [info script]] place_report.tcl]
