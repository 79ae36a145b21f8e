# Round 1: threshold swaps on the failing cones

# Each pass takes the worst path of every endpoint under the target and swaps the slowest
# combinational stages on it to the next faster flavour (RVT to LVT, LVT to SLVT) until the
# estimated gain covers its deficit. Registers, clock gates and clock buffers stay as they are,
# since the clock tree is frozen. A swap leaves size, pins and place unchanged, so no net is
# routed again.
set setup_target_ps 4.0
set hold_floor_ps 3.0
set swap_gain 0.15
set max_passes 10

proc faster_flavour {master} {
  if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# Registers, clock gates and macros are left alone. The clock network has no stage on a data path.
proc swappable {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} $master]} {
    return 0
  }
  return [expr {[faster_flavour $master] ne ""}]
}

proc swap_to {name master} {
  if {![replace_cell [get_cells $name] $master]} {
    error "replace_cell $name $master failed"
  }
}

proc round_edits {} {
  global setup_target_ps hold_floor_ps swap_gain max_passes
  set swaps [dict create]

  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_target_ps -group_path_count 100000 \
      -endpoint_path_count 1 -corner slow]
    set worst [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : 0.0}]
    puts "vt swap pass $pass: [llength $ends] endpoints under $setup_target_ps ps, worst [format %.1f $worst] ps"
    if {[llength $ends] == 0} break

    set chosen [dict create]
    foreach end $ends {
      set deficit [expr {$setup_target_ps - 1e12 * [$end slack]}]
      set stages {}
      set previous ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
          set cell [get_cells -of_objects $pin]
          lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      set gain 0.0
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        if {$gain >= $deficit} break
        lassign $stage name delay
        if {[dict exists $chosen $name]} {
          set gain [expr {$gain + $swap_gain * $delay}]
          continue
        }
        if {![swappable [get_cells $name]]} continue
        dict set chosen $name 1
        set gain [expr {$gain + $swap_gain * $delay}]
      }
    }
    if {[dict size $chosen] == 0} {
      puts "vt swap pass $pass: no swappable stage left"
      break
    }
    foreach name [dict keys $chosen] {
      set master [get_property [get_cells $name] ref_name]
      if {![dict exists $swaps $name]} {
        dict set swaps $name $master
      }
      swap_to $name [faster_flavour $master]
    }
    puts "vt swap pass $pass: [dict size $chosen] cells swapped, [dict size $swaps] in all"
  }

  # Undo the swaps on the data path of every hold end that fell under the floor.
  set hold_ends [find_timing_paths -path_delay min -slack_max $hold_floor_ps -group_path_count 100000 \
    -endpoint_path_count 1 -corner fast]
  set undone 0
  foreach end $hold_ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $swaps $name]} {
        set original [dict get $swaps $name]
        if {[get_property [get_cells $name] ref_name] ne $original} {
          swap_to $name $original
          incr undone
        }
      }
    }
  }
  puts "vt swap: [llength $hold_ends] hold ends under $hold_floor_ps ps, $undone swaps undone"

  set ends [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
    -corner slow]
  set worst [expr {[llength $ends] ? 1e12 * [[lindex $ends 0] slack] : 0.0}]
  puts "vt swap: [llength $ends] setup ends fail at the slow corner, worst [format %.1f $worst] ps"
}
