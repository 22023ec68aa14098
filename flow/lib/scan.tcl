proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each flop becomes its scan twin (same edge and drive, RVT) under the same name. The twins have
# QN only, so the data path is unchanged and every chain link inverts.
proc scan_replace {enable exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> edge drive]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} continue
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_R]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable_net
    incr replaced
  }
  return $replaced
}

proc is_buffer {inst} {
  string match BUFx* [[$inst getMaster] getName]
}

proc input_pins {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "[$inst getName] has no output"
}

# A port buffer beside the pin, placed inside the core for legalization to settle. Repair does
# not buffer a net that a port drives, so the chain's first link needs one for its hold.
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the buffered net behind a scan input port
proc port_source {name index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  set buffer [port_buffer $bterm "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# removes a net that nothing reads, with the tie cells and buffers that drove it
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set inputs [lmap iterm [input_pins $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {$input ne "NULL"} {
        remove_unread $input
      }
    }
  }
}

# the scan output port, driven through its own buffer
proc drive_port {name index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  set buffer [port_buffer $bterm "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $block "scan_out_$index"]
  [$buffer findITerm Y] connect $driven
  $bterm connect $driven
}

# Chains are cut from the scan flops sorted west to east, in equal strips. Each runs from its
# input port down the west half of its strip and back up the east half to its output port.
proc scan_stitch {chains} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set total [llength $flops]
  set flops [lsort -integer -index 0 $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set strip [lrange $flops [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set up [lsort -integer -index 1 [lrange $strip $middle end]]
    set net [port_source "scan_in\[$k\]" $k]
    foreach entry [concat $down $up] {
      set inst [lindex $entry 2]
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      set net [output_net $inst]
    }
    drive_port "scan_out\[$k\]" $k $net
    lappend lengths [llength $strip]
  }
  return $lengths
}
