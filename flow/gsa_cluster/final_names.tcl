# Before the final database and netlist are written, every cell whose name is also the
# name of a net of the top is renamed, because a Verilog module may not declare a net and
# an instance under one name: Yosys stops on the final netlist with "Cannot add cell ...
# because a signal with the same name was already created". The rerouting ECO's clock
# edit (eco_tree.tcl) names a split leaf's new buffer and its net alike. A renamed cell
# takes the suffix _cell, and a number after it should that name be taken too. Names
# only change; no wire or place does.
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
  puts "final names: cell $name renamed $new"
  incr renamed
}
puts "final names: $renamed cells renamed"

# the flow's hook before the final report
source $::env(BLOCK_FLOW)/layer_rc.tcl
