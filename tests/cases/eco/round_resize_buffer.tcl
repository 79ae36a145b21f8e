# Test round: resized and added cells

# This round exercises the runner's placing path on a scratch copy of the base. It upsizes the
# slowest stage of the worst setup paths and puts a buffer ahead of the data pin of a few
# registers with the least hold slack. Its database is never delivered.
set round_places_cells 1
set resize_endpoints 20
set buffer_endpoints 4
set buffer_master BUFx2_ASAP7_75t_R

# Keep to the cells that the flow's repair may use.
proc barred {name} {
  foreach pattern $::place_dont_use {
    if {$pattern ne "*_SL" && [string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Give the next larger drive of the same family and flavour, or nothing.
proc larger_master {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(R|L|SL)$} $master -> family size suffix flavour]} {
    return ""
  }
  set current [string map {p .} [regsub {^p} $size {0p}]]
  set best ""
  set best_size 1e9
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp {^.+?x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_} $name -> other other_suffix]} continue
    if {$other_suffix ne $suffix} continue
    set value [string map {p .} [regsub {^p} $other {0p}]]
    if {[barred $name]} continue
    if {$value > $current && $value < $best_size} {
      set best $name
      set best_size $value
    }
  }
  return $best
}

proc round_edits {} {
  global resize_endpoints buffer_endpoints buffer_master
  set resized 0
  set done [dict create]

  # upsize the slowest combinational stage of each worst setup path
  set ends [find_timing_paths -path_delay max -group_path_count $resize_endpoints -endpoint_path_count 1 \
    -corner slow]
  foreach end $ends {
    set slowest ""
    set slowest_delay -1.0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set delay [expr {$arrival - $previous}]
        if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fake|TIE)} $master] && [larger_master $master] ne ""
            && $delay > $slowest_delay} {
          set slowest [get_full_name $cell]
          set slowest_delay $delay
        }
      }
      set previous $arrival
    }
    if {$slowest eq "" || [dict exists $done $slowest]} continue
    dict set done $slowest 1
    set master [get_property [get_cells $slowest] ref_name]
    set larger [larger_master $master]
    if {![replace_cell [get_cells $slowest] $larger]} {
      error "replace_cell $slowest $larger failed"
    }
    puts "test round: $slowest $master -> $larger"
    incr resized
  }

  # buffer the data pin of the registers with the least hold slack
  set added 0
  set ends [find_timing_paths -path_delay min -group_path_count $buffer_endpoints -endpoint_path_count 1 \
    -corner fast]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    insert_buffer -buffer_cell $buffer_master -load_pins [list $name] -buffer_name eco_test_buf -net_name eco_test_net
    puts "test round: buffer ahead of $name"
    incr added
  }
  puts "test round: $resized cells upsized, $added buffers added"
  if {$resized == 0 || $added == 0} {
    error "test round: $resized cells upsized and $added buffers added, both must be above zero"
  }
}
