set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set core_period [dict get {func 1000 shift 10000} $mode]
set host_period [dict get {func 2000 shift 10000} $mode]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# host stream clock, asynchronous to clk
create_clock -name host_clk -period $host_period [get_ports host_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Without a mode, as in the implementation flow, scan_en and test_mode stay free, so that
# repair sees the shift paths beside the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test [expr {$mode eq "shift"}]
  # scan enable is 0 in function mode and 1 in scan shift
  set_case_analysis $test [get_ports scan_en]
  # test mode follows scan enable, and opens the clock gates in shift
  set_case_analysis $test [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival host_clk]

# host stream
set host_inputs [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_input_delay {*}$host_clock -max 900 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set host_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid}]
set_output_delay {*}$host_clock -max 1000 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# status
set_output_delay {*}$core_clock -max 400 [get_ports stat_*]
set_output_delay {*}$core_clock -min 0 [get_ports stat_*]

# Scan chains, 0 to 7 on clk and 8 on host_clk, half a period each side in shift. In
# function mode the tester does not sample the scan ports, so they keep a token 1%.
set scan_share [dict get {func 0.01 shift 0.5} $mode]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {$core_period * $scan_share}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$core_period * $scan_share}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$host_clock -max [expr {$host_period * $scan_share}] [get_ports {scan_in[8]}]
set_input_delay {*}$host_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$host_clock -max [expr {$host_period * $scan_share}] [get_ports {scan_out[8]}]
set_output_delay {*}$host_clock -min 0 [get_ports {scan_out[8]}]

# Both resets are asserted asynchronously and released through a synchronizer in their
# own domain: bound the path to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
# the reset synchronizers take care of removal, so the reset inputs have no hold check
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# Crossings between clk and host_clk have no common edge. Each is bounded to one core
# period of data delay and has no hold check, because its sampling register is a
# synchronizer's first stage or waits for a synchronized pointer.
set core_synchronizers [get_cells {
  u_host_if.u_host_request_sync.stage1*
  u_host_if.u_host_acknowledge_sync.stage1*
  u_host_if.u_status_taken_sync.stage1*
  u_host_if.u_in_fifo.u_write_pointer_sync.stage1*
  u_host_if.u_out_fifo.u_read_pointer_sync.stage1*
}]
set host_synchronizers [get_cells {
  u_host_if.u_core_request_sync.stage1*
  u_host_if.u_core_acknowledge_sync.stage1*
  u_host_if.u_in_fifo.u_read_pointer_sync.stage1*
  u_host_if.u_out_fifo.u_write_pointer_sync.stage1*
}]
set command_words [get_cells u_host_if.u_in_fifo.g_word*.word_data*]
set response_words [get_cells u_host_if.u_out_fifo.g_word*.word_data*]

# Gray pointers and reset handshakes from the host side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks host_clk] -to $core_synchronizers
# into the core side's first stages, no hold check
set_false_path -hold -from [get_clocks host_clk] -to $core_synchronizers

# Gray pointers and reset handshakes from the core side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $host_synchronizers
# into the host side's first stages, no hold check
set_false_path -hold -from [get_clocks clk] -to $host_synchronizers

# command words, read once the synchronized write pointer has passed them
set_max_delay 1000 -ignore_clock_latency -from $command_words -to [get_clocks clk]
# A word's clock gate opens only on a push to that word, also during a reset, so a
# word is held while it is read and has no hold check.
set_false_path -hold -from $command_words -to [get_clocks clk]

# response words, read once the synchronized write pointer has passed them
set_max_delay 1000 -ignore_clock_latency -from $response_words -to [get_clocks host_clk]
# held while read, as the command words are
set_false_path -hold -from $response_words -to [get_clocks host_clk]
