# Scan flop swap

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Follow a net back through buffers and inverters.
proc through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list $net $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL ""]
}

# Name the port that clocks a net, through buffers, inverters and clock gates.
proc clock_source {net} {
  global clock_source_cache
  set start $net
  if {[info exists clock_source_cache($start)]} {
    return $clock_source_cache($start)
  }
  set source ""
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set source [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_source_cache($start) $source
  return $source
}

set block [ord::get_db_block]
set db [ord::get_db]

# find every flop and its clock
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    lappend flops $inst
    set domain($inst) [clock_source [[$inst findITerm CLK] getNet]]
    set role($inst) plain
  }
}
puts "scan_swap: [llength $flops] flops"

# mark synchronizer first stages by name and by a flop of another clock at D
foreach inst $flops {
  if {$domain($inst) ni $scan_clocks} {
    error "flop [$inst getName] is clocked from '$domain($inst)', not from one of $scan_clocks"
  }
  set name [$inst getName]
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set role($inst) sync
    }
  }
  lassign [through_buffers [[$inst findITerm D] getNet]] net source
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getName] in $reset_ports} {
        set role($inst) sync
      }
    }
  }
  if {$source ne "" && [is_flop $source] && $domain($source) ne $domain($inst)} {
    if {$role($inst) ne "sync"} {
      puts "scan_swap: [$inst getName] takes [$source getName] straight from $domain($source), so it is a synchronizer"
    }
    set role($inst) sync
  }
}

# mark the stages that follow a synchronizer stage
set changed 1
while {$changed} {
  set changed 0
  foreach inst $flops {
    if {$role($inst) eq "sync"} {
      continue
    }
    lassign [through_buffers [[$inst findITerm D] getNet]] net source
    if {$source ne "" && [is_flop $source] && $role($source) eq "sync"} {
      set role($inst) sync
      set changed 1
    }
  }
}

# mark flops that capture another clock through logic
foreach clock $scan_clocks {
  set queue {}
  array unset visited
  foreach inst $flops {
    if {$domain($inst) eq $clock} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lreplace $queue end end]
    if {[info exists visited($net)]} {
      continue
    }
    set visited($net) 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {$domain($inst) ne $clock && $role($inst) eq "plain"} {
          set role($inst) crossing
        }
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# swap each plain flop for its scan twin
set counts [dict create sync 0 plain 0 crossing 0]
foreach inst $flops {
  dict incr counts $role($inst)
  if {$role($inst) eq "sync"} {
    set_scan_property $inst scan_domain $domain($inst)
    set_scan_property $inst scan_role sync
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(.*)$} $master -> drive suffix]} {
    error "flop [$inst getName] is a $master, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "no SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set flop_domain $domain($inst)
  set flop_role $role($inst)
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  set_scan_property $scan_flop scan_domain $flop_domain
  set_scan_property $scan_flop scan_role $flop_role
}
puts "scan_swap: [dict get $counts plain] plain and [dict get $counts crossing] crossing flops swapped,\
  [dict get $counts sync] synchronizer flops kept"
global_connect
