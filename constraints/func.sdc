# venc functional mode

set core_period 13.333
set transport_period 20.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name transport_clk -period $transport_period [get_ports transport_clk]
set_clock_uncertainty -setup 0.6 [get_clocks transport_clk]
set_clock_uncertainty -hold 0.05 [get_clocks transport_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Both are held low in functional mode. The flow sets VENC_SCAN_FREE to leave scan_en free,
# so that the shift paths get hold repair together with the functional ones.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(VENC_SCAN_FREE)] || !$::env(VENC_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow leaves scan_en free for hold repair only, against a smaller minimum input delay than
    # shift mode's 1.6 ns. Its setup is timed at sign-off in shift mode, where scan_en is a timed input
    # with half of the 40 ns cycle, so the flow does not hold its 30,000 loads to half a core_clk cycle.
    set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.050 [get_ports src_ready]
set_load 0.020 [get_ports {bs_valid bs_data[*] bs_last scan_out[*]}]

# The SRAM pins lose their 0.04 ns limit in the flow's Liberty copy and are held to this one.
set_max_transition 1.5 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set transport [at_mean_arrival transport_clk]

# Source stream
set_input_delay {*}$core -max 8.7 [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core -min 0.5 [get_ports {src_valid src_data[*]}]
set_output_delay {*}$core -max 8.7 [get_ports src_ready]
set_output_delay {*}$core -min 0.0 [get_ports src_ready]

# Bitstream
set_input_delay {*}$transport -max 9.0 [get_ports bs_ready]
set_input_delay {*}$transport -min 0.5 [get_ports bs_ready]
set_output_delay {*}$transport -max 9.0 [get_ports {bs_valid bs_data[*] bs_last}]
set_output_delay {*}$transport -min 0.0 [get_ports {bs_valid bs_data[*] bs_last}]

# Scan ports
# Chains 0 to 6 shift on core_clk and chain 7 on transport_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core -min [expr {0.04 * $core_period}] $core_scan_in
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set_input_delay {*}$transport -max [expr {0.50 * $transport_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$transport -min [expr {0.04 * $transport_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$transport -max [expr {0.50 * $transport_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$transport -min 0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode reach registers of both clocks.
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min [expr {0.04 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$transport -max [expr {0.50 * $transport_period}] -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$transport -min [expr {0.04 * $transport_period}] -add_delay [get_ports {scan_en test_mode}]

# Asynchronous resets
# Each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain.
# The inputs are asynchronous, so their delays count from the clock edge itself and not from the
# mean arrival at the registers: with the arrival added, the budget below was spent before the pin.
set_input_delay -clock core_clk -max [expr {0.50 * $core_period}] [get_ports core_rst_n]
set_input_delay -clock core_clk -min [expr {0.04 * $core_period}] [get_ports core_rst_n]
set_input_delay -clock transport_clk -max [expr {0.50 * $transport_period}] [get_ports transport_rst_n]
set_input_delay -clock transport_clk -min [expr {0.04 * $transport_period}] [get_ports transport_rst_n]

# The assertion has only to reach the flops it clears within one cycle of their clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $transport_period -ignore_clock_latency -from [get_ports transport_rst_n]

# Removal has no meaning for an asynchronous input, so the resets have no hold check.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports transport_rst_n]

# Clock-domain crossings
# The bitstream FIFO is the only crossing: its Gray pointers and the reset copies enter synchronizers,
# and its words are read only after their pointer has passed one. One core_clk period keeps the bits of
# a pointer within one cycle of each other at the far side. A hold check between unrelated clocks means
# nothing. At sign-off the bounds start at the FIFO's pointer, word and reset registers, so that any
# other path between the clocks is timed as a synchronous path and fails. The flow replaces every flop
# by its scan twin after this file is read, which would leave these lists empty, so it bounds the paths
# between the two clocks as a whole (VENC_FLOW set in flow/config.mk). Synthesis merges the top bit
# of each Gray pointer with the same bit of its binary count, so the binary counts are named too.
if {[info exists ::env(VENC_FLOW)] && $::env(VENC_FLOW)} {
    set core_to_transport [get_clocks core_clk]
    set transport_to_core [get_clocks transport_clk]
} else {
    set core_to_transport [get_cells {u_bs_out.write_gray* u_bs_out.write_ptr* u_bs_out.g_entry*.stored* u_core_reset_sync.stage*}]
    set transport_to_core [get_cells {u_bs_out.read_gray* u_bs_out.read_ptr* u_transport_reset_sync.stage*}]
}
set_max_delay $core_period -ignore_clock_latency -from $core_to_transport -to [get_clocks transport_clk]
set_false_path -hold -from $core_to_transport -to [get_clocks transport_clk]
set_max_delay $core_period -ignore_clock_latency -from $transport_to_core -to [get_clocks core_clk]
set_false_path -hold -from $transport_to_core -to [get_clocks core_clk]
