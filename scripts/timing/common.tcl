set ::timing_platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc corner_liberty {corner scratch} {
  set directory $::timing_platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $directory/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
    }

    # The clock gate's output arc carries a when condition on ENA and SE, which makes
    # OpenSTA drop the rising edge where either is constant, so the gated registers
    # would go untimed. The copy leaves the condition out.
    set source $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy $scratch/[file tail $source]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
      file mkdir $scratch
      set handle [open $source]
      set text [read $handle]
      close $handle
      set found [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]
      if {$found == 0} { error "no clock gate condition found in $source" }
      set handle [open $copy.[pid] w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.[pid] $copy
    }
    lappend files $copy
  }
  lappend files $directory/fakeram_256x64.lib
  return $files
}

proc read_corner_liberty {corner scratch} {
  suppress_msg 1212
  foreach file [corner_liberty $corner $scratch] {
    read_liberty $file
  }
}

# Drivers that the SPEF left out, among those whose net has a load
proc unannotated_drivers {scratch} {
  set report $scratch/annotation.[pid].txt
  report_parasitic_annotation -report_unannotated > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  file delete $report
  set missing {}
  foreach line $lines {
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } elseif {[get_ports -quiet $name] ne ""} {
      # a port's net hangs on its term
      set term [[[sta::top_instance] find_pin [get_full_name [get_ports $name]]] term]
      set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
    } else {
      lappend missing $name
      continue
    }
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} { lappend missing $name }
  }
  return $missing
}

# A SPEF may name its own hierarchy divider, and the netlist's names are read with it.
proc spef_divider {file} {
  set divider /
  set handle [open $file]
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $handle
  return $divider
}

proc read_parasitics {file args} {
  sta::set_path_divider [spef_divider $file]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# The top's netlist is flat, and the cells of its kept modules have a '/' in their escaped
# names, which the Verilog reader keeps escaped and the SPEF reader (whose divider is not
# '/') does not. Copies of both with '_' in place of that '/' match each other.
proc link_netlist {file spef scratch} {
  if {[spef_divider $spef] ne "/"} {
    file mkdir $scratch
    set netlist $scratch/[file rootname [file tail $file]]_names.v
    set input [open $file]
    set output [open $netlist w]
    while {[gets $input line] >= 0} {
      if {[string first "\\" $line] >= 0} { set line [string map {/ _} $line] }
      puts $output $line
    }
    close $input
    close $output
    set parasitics $scratch/[file rootname [file tail $spef]]_names.spef
    set input [open $spef]
    set output [open $parasitics w]
    set names 0
    while {[gets $input line] >= 0} {
      if {[string match {\*NAME_MAP*} $line]} { set names 1 }
      if {$names} { set line [string map {/ _} $line] }
      puts $output $line
    }
    close $input
    close $output
    set file $netlist
    set spef $parasitics
  }
  read_verilog $file
  if {![link_design gsa_cluster]} { done FAIL "gsa_cluster does not link" }
  return $spef
}

proc read_constraints {sdc} {
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
  }
}

# gsa_tile instances, which must be u_tile[0] to u_tile[15]
proc tile_instances {} {
  set names [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == gsa_tile" *] { get_full_name $cell }]]
  set expected {}
  for {set index 0} {$index < 16} {incr index} { lappend expected "u_tile\[$index\]" }
  if {$names ne $expected} { done FAIL "tile instances are {$names}, not u_tile\[0\] to u_tile\[15\]" }
  return $names
}

# The tile's SPEF goes to every instance, or to each instance named in a list of
# INSTANCE=FILE entries.
proc tile_spef_files {tiles spef} {
  if {![string match *=* $spef]} {
    return [concat {*}[lmap tile $tiles { list $tile $spef }]]
  }
  set files {}
  foreach entry $spef {
    lassign [split $entry =] tile file
    lappend files $tile $file
  }
  return $files
}

proc load_flat {corner tile_netlist cluster_netlist tile_spef cluster_spef scratch} {
  read_corner_liberty $corner $scratch
  read_verilog $tile_netlist
  set cluster_spef [link_netlist $cluster_netlist $cluster_spef $scratch]
  set tiles [tile_instances]
  read_parasitics $cluster_spef
  foreach {tile file} [tile_spef_files $tiles $tile_spef] {
    read_parasitics $file -path $tile
  }
  set missing [unannotated_drivers $scratch]
  if {[llength $missing]} {
    done FAIL "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
  }
  return $tiles
}

proc load_models {corner tile_view cluster_netlist cluster_spef scratch} {
  read_corner_liberty $corner $scratch
  read_liberty $tile_view
  set cluster_spef [link_netlist $cluster_netlist $cluster_spef $scratch]
  set tiles [tile_instances]
  read_parasitics $cluster_spef
  set missing [unannotated_drivers $scratch]
  if {[llength $missing]} {
    done FAIL "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
  }
  return $tiles
}

proc done {verdict reason} {
  puts "CHECK $verdict $reason"
  flush stdout
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# A table written by these scripts: a header line, then tab-separated rows, keyed by the
# first field. It fails on a missing file and on a table without rows.
proc read_rows {file what} {
  if {![file readable $file]} { done FAIL "missing table $file" }
  set handle [open $file]
  gets $handle
  set rows {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $handle
  if {![dict size $rows]} { done FAIL "no $what in $file" }
  return $rows
}
