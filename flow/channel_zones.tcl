# Channel zones of the engine bands and bank pin channels

# Find the crossbar nets that cross the peak zones of the channels. A channel is a rectangle whose columns run along
# one axis. A net that enters it spans its terminals along that axis, a zone is a column where the set of crossing
# nets is maximal, and only a net taken out of a zone at the peak lowers the channel's density.
proc channel_rectangles {block halo access} {
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set halo [expr {round($halo * $micron)}]
  set access [expr {round($access * $micron)}]
  set banks {}
  set tables {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $::bank_master} {
      lappend banks $inst
    } else {
      lappend tables $inst
    }
  }
  set core [$block getCoreArea]
  set bank_low [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
  set bank_high [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
  set north_low [$core yMax]
  set south_high [$core yMin]
  foreach inst $tables {
    set box [$inst getBBox]
    if {[$box yMin] > $bank_high} {
      set north_low [expr {min($north_low, [$box yMin])}]
    } elseif {[$box yMax] < $bank_low} {
      set south_high [expr {max($south_high, [$box yMax])}]
    }
  }

  # engine bands, columns along x
  set channels [list \
    [list north_band [$core xMin] [expr {$bank_high + $halo}] [$core xMax] [expr {$north_low - $halo}] x] \
    [list south_band [$core xMin] [expr {$south_high + $halo}] [$core xMax] [expr {$bank_low - $halo}] x]]

  # pin channels beside each bank, columns along y
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [expr {[$box xMin] - $access}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $access}]
    }
    lappend channels [list "pins of [$inst getName]" $x0 [$box yMin] $x1 [$box yMax] y]
  }
  return $channels
}

proc channel_zone_nets {block channels crossbar_patterns peak_share report} {
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

  # spans of the nets that enter each channel
  set index 0
  foreach channel $channels {
    set segments($index) {}
    incr index
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set box [$net getTermBBox]
    set is_crossbar 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      foreach pattern $crossbar_patterns {
        if {[string match $pattern $name]} {
          set is_crossbar 1
        }
      }
    }
    set index 0
    foreach channel $channels {
      lassign $channel name x0 y0 x1 y1 axis
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        if {$axis eq "x"} {
          set low [expr {max([$box xMin], $x0)}]
          set high [expr {min([$box xMax], $x1)}]
        } else {
          set low [expr {max([$box yMin], $y0)}]
          set high [expr {min([$box yMax], $y1)}]
        }
        lappend segments($index) [list $low $high [$net getName] $is_crossbar]
      }
      incr index
    }
  }

  # zones: the columns where a right end follows a left end
  set chosen [dict create]
  set out [open $report w]
  set index 0
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1 axis
    set events {}
    foreach segment $segments($index) {
      lassign $segment low high
      lappend events [list $low 0] [list $high 1]
    }
    set events [lsort -index 0 -integer [lsort -index 1 -integer $events]]
    set count 0
    set zones {}
    set rising 0
    foreach event $events {
      lassign $event position kind
      if {$kind == 0} {
        incr count
        set rising 1
      } else {
        if {$rising} {
          lappend zones [list $position $count]
        }
        incr count -1
        set rising 0
      }
    }
    if {[llength $zones] == 0} {
      error "channel $name has no zone"
    }
    set peak [tcl::mathfunc::max {*}[lmap zone $zones {lindex $zone 1}]]
    set floor [expr {$peak_share * $peak}]
    set peak_columns {}
    foreach zone $zones {
      if {[lindex $zone 1] >= $floor} {
        lappend peak_columns [lindex $zone 0]
      }
    }
    set crossbar_nets 0
    set moved 0
    foreach segment $segments($index) {
      lassign $segment low high net is_crossbar
      if {!$is_crossbar} {
        continue
      }
      incr crossbar_nets
      foreach column $peak_columns {
        if {$low <= $column && $column <= $high} {
          incr moved
          dict set chosen $net 1
          break
        }
      }
    }
    puts $out [format "%-40s %s %7.2f to %7.2f um: %5d nets (%4d crossbar), %5d zones, peak %4d, %4d zones at %.0f%%\
      of it or more, %4d crossbar nets in them" $name $axis \
      [expr {($axis eq "x" ? $x0 : $y0) / $micron}] [expr {($axis eq "x" ? $x1 : $y1) / $micron}] \
      [llength $segments($index)] $crossbar_nets [llength $zones] $peak [llength $peak_columns] \
      [expr {100 * $peak_share}] $moved]
    incr index
  }
  puts $out "[dict size $chosen] crossbar nets cross a peak zone"
  close $out
  return [dict keys $chosen]
}
