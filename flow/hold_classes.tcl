# Hold endpoint classes

# Sort the endpoints whose hold slack is under the margin in any scene into the classes that have different causes,
# and write the count of each with its worst slack and mean clock skew.
proc write_hold_classes {report_file margin scenes sync_patterns} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach scene $scenes {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -scenes $scene]
    foreach path $paths {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
        continue
      }
      set start [get_property $path startpoint]
      # skew of the capture clock after the launch clock
      set skew [expr {-1e12 * [$path clk_skew]}]
      dict set worst $endpoint [list $slack [hold_class $start $endpoint $sync_patterns] $skew $scene]
    }
  }

  set classes [dict create]
  foreach endpoint [dict keys $worst] {
    lassign [dict get $worst $endpoint] slack class skew scene
    dict lappend classes $class [list $slack $skew $endpoint $scene]
  }
  set total 0
  set out [open $report_file w]
  puts $out [format "%-22s %8s %10s %12s  %s" class endpoints "worst ps" "mean skew ps" "worst endpoint (scene)"]
  foreach class [lsort [dict keys $classes]] {
    set items [lsort -real -index 0 [dict get $classes $class]]
    set count [llength $items]
    incr total $count
    set skew_sum 0.0
    foreach item $items {
      set skew_sum [expr {$skew_sum + [lindex $item 1]}]
    }
    lassign [lindex $items 0] slack skew endpoint scene
    puts $out [format "%-22s %8d %10.1f %12.1f  %s (%s)" $class $count $slack [expr {$skew_sum / $count}] \
      $endpoint $scene]
  }
  puts $out [format "%-22s %8d" total $total]
  close $out
  puts "hold classes: $total endpoints under $margin ps, written to $report_file"
  return $total
}

# Name the class of one hold path from its start and end pins.
proc hold_class {start endpoint sync_patterns} {
  # ports have no instance part in their names
  if {[string first / [get_full_name $start]] < 0 || [string first / $endpoint] < 0} {
    return port
  }
  set end_pin [get_pins $endpoint]
  set end_cell [get_cells -of_objects $end_pin]
  set end_master [get_property $end_cell ref_name]
  set start_cell [get_cells -of_objects $start]
  foreach pattern $sync_patterns {
    if {[string match $pattern [get_full_name $end_cell]] || [string match $pattern [get_full_name $start_cell]]} {
      return synchronizer
    }
  }
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $end_cell]]
  if {[[$inst getMaster] isBlock]} {
    return sram_input
  }
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return scan_shift
  }
  set start_inst [$block findInst [get_full_name $start_cell]]
  set from [expr {[clock_is_gated $start_inst] ? "gated" : "free"}]
  set to [expr {[clock_is_gated $inst] ? "gated" : "free"}]
  if {[[$start_inst getMaster] isBlock]} {
    set from sram
  }
  return "${from}_to_$to"
}

# Tell whether a register's clock comes through a clock gate.
proc clock_is_gated {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
          return 1
        }
      }
      return 0
    }
  }
  return 0
}
