# Trial placement timing: legalize global placement and repair all but the largest nets
#
# At 300,000 cells the resizer spends hours buffering scan_en (about 30,000 scan-enable pins) and the
# reset nets. We hold those nets aside, repair the rest, and read timing on placement parasitics with
# ideal clocks, so that the long RTL paths show before the full flow can run.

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

# Nets held aside
set held 0
foreach net [get_nets *] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$loads > 1000} {
        set_dont_touch $net
        puts "held aside: [get_full_name $net] ($loads loads)"
        incr held
    }
}
puts "nets held aside: $held"

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
write_db $results/3_trial_place.odb

# Timing
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "worst slack per group, $corner corner"
    report_checks -corner $corner -path_delay min_max -format slack_only
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout} -digits 2 > $results/trial_worst_paths.txt
report_design_area
