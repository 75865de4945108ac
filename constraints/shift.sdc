# venc scan shift mode

set shift_period 40.0

# Clocks
# The tester drives both clocks at 25 MHz, still from separate sources.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name transport_clk -period $shift_period [get_ports transport_clk]
set_clock_uncertainty -setup 1.2 [get_clocks transport_clk]
set_clock_uncertainty -hold 0.05 [get_clocks transport_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# test_mode is held high, so that every reset comes from its port. scan_en is left to the timer: it
# switches between shift and capture and must reach every scan flop and clock gate within a shift
# cycle, and the capture paths are timed at the shift clock too.
set_case_analysis 1 [get_ports test_mode]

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
set half [expr {0.50 * $shift_period}]
set early [expr {0.04 * $shift_period}]

# Source stream
set_input_delay {*}$core -max $half [get_ports {src_valid src_data[*]}]
set_input_delay {*}$core -min $early [get_ports {src_valid src_data[*]}]
set_output_delay {*}$core -max $half [get_ports src_ready]
set_output_delay {*}$core -min 0.0 [get_ports src_ready]

# Bitstream
set_input_delay {*}$transport -max $half [get_ports bs_ready]
set_input_delay {*}$transport -min $early [get_ports bs_ready]
set_output_delay {*}$transport -max $half [get_ports {bs_valid bs_data[*] bs_last}]
set_output_delay {*}$transport -min 0.0 [get_ports {bs_valid bs_data[*] bs_last}]

# Scan chains
# Chains 0 to 6 shift on core_clk and chain 7 on transport_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $half $core_scan_in
set_input_delay {*}$core -min $early $core_scan_in
set_output_delay {*}$core -max $half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

set_input_delay {*}$transport -max $half [get_ports {scan_in[7]}]
set_input_delay {*}$transport -min $early [get_ports {scan_in[7]}]
set_output_delay {*}$transport -max $half [get_ports {scan_out[7]}]
set_output_delay {*}$transport -min 0.0 [get_ports {scan_out[7]}]

set_input_delay {*}$core -max $half [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min $early [get_ports {scan_en test_mode}]
set_input_delay {*}$transport -max $half -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$transport -min $early -add_delay [get_ports {scan_en test_mode}]

# scan_en reaches the flops and clock gates of both clocks, and each is timed against the delay on its
# own clock. The clocks come from separate sources, so the delay on the other clock bounds the path to
# one shift cycle without clock latency and has no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks transport_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks transport_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks transport_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks transport_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Resets
# In test mode each reset port drives the flops of its domain directly, past the synchronizer.
set_input_delay {*}$core -max $half [get_ports core_rst_n]
set_input_delay {*}$core -min $early [get_ports core_rst_n]
set_input_delay {*}$transport -max $half [get_ports transport_rst_n]
set_input_delay {*}$transport -min $early [get_ports transport_rst_n]

# The assertion has only to reach every flop of its domain within one shift cycle.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports transport_rst_n]

# Removal has no meaning for an asynchronous input, so the resets have no hold check.
set_false_path -hold -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports transport_rst_n]

# Clock-domain crossings
# No chain crosses between the clocks, but the functional paths are timed in this mode too. The clocks
# are unrelated, so the bitstream FIFO's crossings keep their functional bound of one core_clk period
# (13.333 ns) and no hold check, from the same pointer, word and reset registers as in functional mode.
# Any other path between the clocks is timed as a synchronous path.
set core_to_transport [get_cells {u_bs_out.write_gray* u_bs_out.write_ptr* u_bs_out.g_entry*.stored* u_core_reset_sync.stage*}]
set transport_to_core [get_cells {u_bs_out.read_gray* u_bs_out.read_ptr* u_transport_reset_sync.stage*}]
set_max_delay 13.333 -ignore_clock_latency -from $core_to_transport -to [get_clocks transport_clk]
set_false_path -hold -from $core_to_transport -to [get_clocks transport_clk]
set_max_delay 13.333 -ignore_clock_latency -from $transport_to_core -to [get_clocks core_clk]
set_false_path -hold -from $transport_to_core -to [get_clocks core_clk]
