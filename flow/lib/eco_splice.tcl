# Parasitics after clock edits by odb inside an ECO session: the changed nets and the new
# ones are estimated from placement, and every other net keeps its extracted parasitics
# from 5_4_eco_routed.spef. Read back whole, that file would leave each moved pin on its
# old net without a wire, so the changed nets are left out of a copy of it first.
# Each of the top's three clock edits (eco_tree.tcl, eco_leaves.tcl, eco_early.tcl) uses it.
proc eco_splice_spef {nets output} {
  estimate_parasitics -placement
  set handle [open $output.nets w]
  puts $handle [join [lsort -unique $nets] \n]
  close $handle
  exec awk -v names=$output.nets {
    BEGIN { while ((getline line < names) > 0) changed[line] = 1 }
    /^\*NAME_MAP/ { mapping = 1 }
    /^\*PORTS|^\*D_NET/ { mapping = 0 }
    mapping && ($2 in changed) { dropped[$1] = 1 }
    /^\*D_NET/ { skip = ($2 in dropped) || ($2 in changed) }
    !skip { print }
    /^\*END/ { skip = 0 }
  } $::env(RESULTS_DIR)/5_4_eco_routed.spef > $output
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $output
  }
}
