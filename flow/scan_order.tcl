# Scan chain order by clock arrival

# Follow a chain from its scan_in port along the SI pins to its end. Buffers and inverters that repair put into a
# shift path are passed through and collected, since the new order leaves them unused.
proc chain_flops {block number passed_cells} {
  upvar $passed_cells passed
  set net [chain_input $block $number]
  set flops {}
  while {1} {
    set next [next_si $net passed]
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Find the flop whose SI pin a net reaches, directly or through buffers and inverters. Repair of a high-fanout
# register can put nine of them between a flop and the next SI pin.
set scan_trace_depth 16

proc next_si {net passed_cells} {
  upvar $passed_cells passed
  set front [list [list $net {}]]
  for {set depth 0} {$depth < $::scan_trace_depth && [llength $front] > 0} {incr depth} {
    set later {}
    foreach item $front {
      lassign $item net cells
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend passed {*}$cells
          return [$iterm getInst]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
            ![string match scan_out_buffer* [$inst getName]]} {
          lappend later [list [[$inst findITerm Y] getNet] [concat $cells [list $inst]]]
        }
      }
    }
    set front $later
  }
  return ""
}

# Find the net that the first SI pin of a chain is on. The port's buffer and repair may stand in front of it.
proc chain_input {block number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  for {set depth 0} {$depth < $::scan_trace_depth} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan_in\[$number\] reaches no SI pin"
}

proc clock_arrival {inst} {
  get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise
}

# Order flops in the order of the clock tree, depth first, with the later branch first at every fork. Each flop's
# clock then arrives no later than the one before it, and the hop between two leaves shares the tree down to their
# fork, so that the derates see little of the clock path. Flops of one leaf follow in falling arrival.
proc order_chain {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [concat [tree_key [[$inst findITerm CLK] getNet]] [list [expr {-[clock_arrival $inst]}]]] $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_keys $keyed] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# Key of a clock net: the falling arrivals of the drivers from the root down to the net, each with its name.
proc tree_key {net} {
  global tree_keys
  set name [$net getName]
  if {[info exists tree_keys($name)]} {
    return $tree_keys($name)
  }
  set key {}
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
        set input [$pin getNet]
      }
    }
    if {$input ne ""} {
      set key [tree_key $input]
    }
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min_rise]
    lappend key [list [expr {-$arrival}] [$inst getName]]
  }
  set tree_keys($name) $key
  return $key
}

proc compare_keys {first second} {
  set a [lindex $first 0]
  set b [lindex $second 0]
  foreach x $a y $b {
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    if {[llength $x] == 2 && [llength $y] == 2} {
      if {[lindex $x 0] != [lindex $y 0]} {
        return [expr {[lindex $x 0] < [lindex $y 0] ? -1 : 1}]
      }
      set order [string compare [lindex $x 1] [lindex $y 1]]
      if {$order != 0} {
        return $order
      }
    } elseif {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return 0
}

# Stitch the chain again in the new order. The first and last flops keep their places, so the ports' paths stay.
proc restitch_chain {block number ordered} {
  set previous [chain_input $block $number]
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
    }
    set previous [output_net $block $inst QN]
  }
}

# Count the shift hops whose capture clock arrives later than the launch clock.
proc late_hops {flops margin} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[clock_arrival [lindex $flops $index]] > [clock_arrival [lindex $flops [expr {$index - 1}]]] + $margin} {
      incr count
    }
  }
  return $count
}

proc order_scan_chains {block stitch_file report_file} {
  set handle [open $stitch_file]
  set stitched [split [string trim [read $handle]] "\n"]
  close $handle
  set chain_count [llength $stitched]
  set report [open $report_file w]
  set before 0
  set after 0
  set removed 0
  for {set number 0} {$number < $chain_count} {incr number} {
    set passed {}
    set flops [chain_flops $block $number passed]
    set expected [lindex [lindex $stitched $number] 3]
    if {[llength $flops] != $expected} {
      error "chain $number has [llength $flops] flops from its input, and the stitch made $expected"
    }
    incr before [late_hops $flops 5.0]
    # Keep the first and last flops, which lie near the chain's ports and may end a chain.
    set ordered [concat [lrange $flops 0 0] [order_chain [lrange $flops 1 end-1]] [lrange $flops end end]]
    if {[llength $ordered] != [llength $flops]} {
      error "chain $number lost flops in the new order"
    }
    restitch_chain $block $number $ordered
    foreach inst $passed {
      remove_if_unused $inst
    }
    incr removed [llength $passed]
    incr after [late_hops $ordered 5.0]
    set clock [lindex [lindex $stitched $number] 2]
    puts $report "chain $number $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  }
  close $report
  puts "scan_order: hops with the capture clock over 5 ps late, $before before and $after after"
  puts "scan_order: $removed buffers and inverters of the old shift paths removed"
}
