# SRAM clock gates: find each macro clock pin's gate, and place the gate beside the pin.

# List {macro_iterm gate_inst} for every clock pin of a macro. Each pin must be driven by the GCLK of a clock gate
# that drives nothing else.
proc sram_gate_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set port [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
      if {$port eq "" || ![get_property $port is_clock]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      set gate ""
      set loads 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
          if {[string match ICG* [[$driver getMaster] getName]] && [[$pin getMTerm] getName] eq "GCLK"} {
            set gate $driver
          }
        } else {
          incr loads
        }
      }
      if {$gate eq "" || $loads != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
      }
      lappend pairs [list $iterm $gate]
    }
  }
  if {[llength $pairs] == 0} {
    error "no SRAM clock pins found"
  }
  return $pairs
}

# Place each gate on the row nearest its macro's clock pin, at the first free site outside the macro's pin channel,
# swap it to the given master, and fix it. The pin is found by query of its shapes. No repair can size the gate,
# since every clock gate master is kept from use, and the scan stitch still has to reach its test enable.
proc place_sram_gates {block master_name} {
  set db [ord::get_db]
  set gate_master [$db findMaster $master_name]
  if {$gate_master eq "NULL"} {
    error "no master $master_name"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {5 * $micron}]
  set width [$gate_master getWidth]
  set height [$gate_master getHeight]
  # fixed cells already in the rows (taps and end caps), and the gates as they are placed
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set placed 0
  foreach pair [sram_gate_pairs $block] {
    lassign $pair iterm gate
    set macro [$iterm getInst]
    set macro_box [$macro getBBox]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the pin's edge of the macro: the gate goes outward from it
    set west [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$west} {
        if {[$row_box xMax] > [$macro_box xMin] || [$macro_box xMin] - [$row_box xMax] > $reach} {
          continue
        }
      } elseif {[$row_box xMin] < [$macro_box xMax] || [$row_box xMin] - [$macro_box xMax] > $reach} {
        continue
      }
      set site_width [[$row getSite] getWidth]
      set row_y [$row_box yMin]
      set centre_y [expr {$row_y + $height / 2}]
      # step outward site by site from the row end next to the macro
      for {set step 0} {$step < 40} {incr step} {
        if {$west} {
          set x [expr {[$row_box xMax] - $width - $step * $site_width}]
          if {$x < [$row_box xMin]} {
            break
          }
        } else {
          set x [expr {[$row_box xMin] + $step * $site_width}]
          if {$x + $width > [$row_box xMax]} {
            break
          }
        }
        set free 1
        foreach box $taken {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs($centre_y - $pin_y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free site beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best cost x y orient
    if {[$gate getMaster] ne $gate_master} {
      $gate swapMaster $gate_master
    }
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts "sram_gates: [$gate getName] at ([format %.3f [expr {double($x) / $micron}]], [format %.3f [expr {double($y) / $micron}]]),\
      [format %.2f [expr {double($cost) / $micron}]] um from [$macro getName]/[[$iterm getMTerm] getName]"
    incr placed
  }
  puts "sram_gates: $placed gates placed beside their macro clock pins"
  return $placed
}
