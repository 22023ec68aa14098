# The repair after global routing may use the delay cells, as hold repair does, and its
# iterations are bounded: the halo inputs' hold misses cannot be closed within their setup
# slack, and the repair would otherwise go on at them for a long time.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  ::flow_repair_timing_helper {*}$args -max_iterations 1000
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
