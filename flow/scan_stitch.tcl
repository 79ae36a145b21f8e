# Scan chain stitching

proc hilbert_index {x y bits} {
  set size [expr {1 << $bits}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc new_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Split sinks {x y iterm} in halves across the longer side until each part has at most fanout sinks.
proc split_sinks {sinks fanout} {
  if {[llength $sinks] <= $fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_sinks [lrange $sorted $half end] $fanout]
}

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set bits 10
set scale [expr {(1 << $bits) - 1}]

# collect the scan flops of each clock in Hilbert order
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_property $inst scan_domain]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock recorded by the swap"
  }
  lassign [centre_of $inst] x y
  set column [expr {int(double($x - [$die xMin]) / [$die dx] * $scale)}]
  set row [expr {int(double($y - [$die yMin]) / [$die dy] * $scale)}]
  lappend members($clock) [list [hilbert_index $column $row $bits] $inst]
  incr total
}
if {$total == 0} {
  error "no scan flops to stitch"
}

# share the chains among the clocks, the listed clocks on chains of their own
set left $scan_chains
set shares [dict create]
foreach clock [lsort [array names members]] {
  if {$clock in $own_chain_clocks} {
    set count [expr {max(1, round(double($scan_chains) * [llength $members($clock)] / $total))}]
    dict set shares $clock $count
    incr left -$count
  }
}
set rest {}
foreach clock [lsort [array names members]] {
  if {$clock ni $own_chain_clocks} {
    lappend rest $clock
  }
}
if {[llength $rest] > 1} {
  error "clocks $rest would share chains"
}
if {[llength $rest] == 1} {
  dict set shares [lindex $rest 0] $left
} elseif {$left != 0} {
  error "$left chains have no flops"
}

# cut each clock's order into chains of equal length
set chains {}
dict for {clock count} $shares {
  set ordered [lmap item [lsort -integer -index 0 $members($clock)] {lindex $item 1}]
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end [expr {[llength $chain] - 1}]
    while {$end >= 0 && [scan_property [lindex $chain $end] scan_role] ne "plain"} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $part of $clock has no flop that may end it"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    set xs [lmap inst $chain {lindex [centre_of $inst] 0}]
    set position [expr {[tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]}]
    lappend chains [list [expr {$clock in $own_chain_clocks}] $position $clock $chain]
  }
}

# Number the chains from west to east and give the clocks with chains of their own the last numbers, which the
# constraints expect.
set report [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster $scan_buffer]
set number 0
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $chains]] {
  lassign $item own position clock chain
  set previous [port_net $block "scan_in\[$number\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }
  set out_net [port_net $block "scan_out\[$number\]"]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    remove_if_unused $driver
  }
  lassign [centre_of [lindex $chain end]] x y
  set buffer [new_buffer $block $buffer_master "scan_out_buffer_$number" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts $report "chain $number $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "scan_stitch: chain $number on $clock, [llength $chain] flops"
  incr number
}
close $report

# build the scan enable tree
set scan_en_net [port_net $block scan_en]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_en_net
  }
}
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  lassign [centre_of [$iterm getInst]] x y
  lappend sinks [list $x $y $iterm]
}
set level 0
while {[llength $sinks] > $scan_tree_fanout} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $scan_tree_fanout] {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
    set name "scan_en_buffer_${level}_$index"
    set buffer [new_buffer $block $buffer_master $name $x $y]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_stitch: scan enable level $level, $index buffers"
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_en_net
  }
}
global_connect
