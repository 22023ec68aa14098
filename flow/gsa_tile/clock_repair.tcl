# The tree builder pads the ungated registers up to the latest gated branch, about 30 ps
# after the mean arrival that the port budgets count from. Three of its delay buffers are
# taken out, which moves those registers to the mean and shortens the hold repair of the
# halo inputs they capture.
set block [ord::get_db_block]
set padding {}
set inst [$block findInst clkbuf_regs_0_clk]
while {$inst ne "NULL" && [llength $padding] < 3} {
  set driver NULL
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} break
  lappend padding [$driver getName]
  set inst $driver
}
if {[llength $padding] > 0} {
  remove_buffers {*}$padding
}

# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair. Hold is repaired in a stage of its own.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack
report_clock_skew
report_worst_slack -max
report_worst_slack -min
