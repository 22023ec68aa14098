# Every cell whose name is also the name of a net of the top is renamed. A Verilog module
# may not declare a net and an instance under one name: Yosys stops on the final netlist
# with "Cannot add cell ... because a signal with the same name was already created". A
# parasitics reader also takes a node 'NAME:N' of such a net for pin N of the cell and
# drops it (STA-1652), so the net is timed on part of its wires. The rerouting ECO's clock
# edit (eco_tree.tcl) names a split leaf's new buffer and its net alike, and the resizer's
# inserted buffers can meet a net's name too. A renamed cell takes the suffix _cell, and a
# number after it should that name be taken too. Names only change; no wire or place does.
proc rename_cells_as_nets {label} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new ${name}_cell
    set count 0
    while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
      incr count
      set new ${name}_cell$count
    }
    $inst rename $new
    puts "$label: cell $name renamed $new"
    incr renamed
  }
  puts "$label: $renamed cells renamed"
}
