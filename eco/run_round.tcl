# Timing ECO round

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $eco_dir .. flow]
source $flow_dir/config.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(ECO_OUT)
set report_dir $::env(ECO_REPORTS)
set tag [file tail $out]
file mkdir $report_dir
set started [clock seconds]

# read the previous database at both corners, with its parasitics
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(ECO_IN_DB)
set ::clock_tree_built 1
set clk_period_ps $::env(ECO_PERIOD_PS)
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $place_dont_use *_SL]
set_routing_layers -signal [join $signal_layers -] -clock M5-M7
read_spef $::env(ECO_IN_SPEF)

set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
set block [ord::get_db_block]

# Note each instance's master, size and place before the edits. Fill is left out, since the
# router's step below places it again.
proc instance_state {inst} {
  set master [$inst getMaster]
  return [list [$master getName] [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
}
proc is_fill {inst} {
  return [regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set before [$inst getName] [instance_state $inst]
  }
}

# The round script sets round_places_cells to 1 when it resizes or adds cells. It then edits
# inside an incremental global route, so that the router mends only the touched nets.
set round_places_cells 0
source $::env(ECO_ROUND)
puts "round $tag: [file tail $::env(ECO_ROUND)], places cells: $round_places_cells"
if {$round_places_cells} {
  remove_fillers
  global_route -start_incremental
}
round_edits

# Sort the instances into kept, swapped (same size and place), resized and added.
set swapped {}
set resized {}
set added {}
set kept {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  set old [dict get $before $name]
  set new [instance_state $inst]
  if {$old eq $new} {
    lappend kept $inst
  } elseif {[lrange $old 1 end] eq [lrange $new 1 end]} {
    lappend swapped $inst
  } else {
    lappend resized $inst
  }
}
set removed [expr {[dict size $before] - [llength $kept] - [llength $swapped] - [llength $resized]}]
puts "round $tag: [llength $swapped] swapped, [llength $resized] resized, [llength $added] added, $removed removed"
if {$removed > 0} {
  error "round $tag removed $removed instances, which the ECO rules do not allow"
}
if {!$round_places_cells && ([llength $resized] + [llength $added]) > 0} {
  error "round $tag resized or added cells without an incremental route"
}

# Legalize with every unchanged cell locked, so that only the edited cells move, then route the
# nets of the cells that moved or changed size.
if {$round_places_cells} {
  set locked {}
  foreach inst [concat $kept $swapped] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dirty [dict create]
  foreach inst [concat $resized $added] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [dict values $dirty] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "round $tag: [dict size $dirty] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/${tag}_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
}

# list the touched instances
set listing [open $report_dir/${tag}_touched.txt w]
foreach {kind insts} [list swapped $swapped resized $resized added $added] {
  foreach inst $insts {
    puts $listing "$kind [$inst getName] [[$inst getMaster] getName]"
  }
}
close $listing

# save the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
puts "round $tag: done in [expr {[clock seconds] - $started}] s"
