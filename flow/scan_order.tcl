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

# Find the flop whose SI pin a net reaches, directly or through buffers and inverters.
proc next_si {net passed_cells} {
  upvar $passed_cells passed
  set front [list [list $net {}]]
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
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
  for {set depth 0} {$depth < 8} {incr depth} {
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

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Order flops so that the clock arrives no later at each flop than at the one before it, which leaves the shift path
# from each flop to the next without a hold problem. Flops of one leaf stay together. Among leaves whose mean arrival
# lies within the window of the latest one left, the nearest is taken next to keep the wires short.
proc order_chain {flops window} {
  set leaves [dict create]
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [list [clock_arrival $inst] $inst]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set members [lsort -real -decreasing -index 0 $members]
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend groups [list [expr {$sum / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  set ordered {}
  set last ""
  while {[llength $groups] > 0} {
    set latest [lindex $groups 0 0]
    set pick 0
    if {$last ne ""} {
      set best ""
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] arrival members
        if {$arrival < $latest - $window} {
          break
        }
        set gap [distance $last [lindex $members 0]]
        if {$best eq "" || $gap < $best} {
          set best $gap
          set pick $index
        }
      }
    }
    set members [lindex $groups $pick 1]
    lappend ordered {*}$members
    set last [lindex $members end]
    set groups [lreplace $groups $pick $pick]
  }

  return $ordered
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

proc order_scan_chains {block stitch_file window report_file} {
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
    set ordered [concat [lrange $flops 0 0] [order_chain [lrange $flops 1 end-1] $window] [lrange $flops end end]]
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
