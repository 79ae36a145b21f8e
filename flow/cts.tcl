# Hirta-MTM clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out_dir $::env(LAYOUT_DIR)
set started [clock seconds]

# read both corners
define_corners slow fast
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $out_dir/2_place.odb
read_sdc $::env(LAYOUT_SDC)

# Leave scan_en and scan_mode free until the constraints are read again behind the tree. Both modes hold them
# constant, and port buffers and slew repair would then pass over their nets, among them the scan enable wires to
# the clock gates that the tree moves.
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform_dir/setRC.tcl

# Estimate clock wires as M5 (19 ohm/um), where the tree is routed. The platform's clock value of 51 ohm/um is that
# of the lowest layers.
set_wire_rc -clock -layer M5

# SLVT is allowed from here on, up to the plan's share, which is checked below.
set_dont_use [lsearch -all -inline -not $place_dont_use *_SL]
set_routing_layers -signal [join $signal_layers -] -clock M5-M7

set block [ord::get_db_block]

# Take the SRAM clock gates off the clock. Each gate drives one macro clock pin, and the gates are hung on the
# register tree below, so that the macro pins behind them are balanced against the registers.
source $flow_dir/sram_gates.tcl
set sram_clocks {}
foreach pair [sram_gate_pairs $block] {
  set gate_clock [[lindex $pair 1] findITerm CLK]
  lappend sram_clocks [list $gate_clock [$gate_clock getNet]]
  $gate_clock disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock gates taken off the clock"

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Build the tree from SLVT buffers. With RVT buffers the slow corner reached 358 ps before routing, over the 350 ps
# cap.
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} {string cat BUFx $size _ASAP7_75t_SL}]
set cts_options [list -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL -apply_ndr half]

# Bound the skew of the tree to half the 80 ps budget, which leaves the rest to the SRAM pins, routing and the
# corners. The tree builder's option for it is named by the make include, and without it the skew is left free.
set tree_skew 40.0
if {$::env(CTS_SKEW_OPTION) ne ""} {
  lappend cts_options $::env(CTS_SKEW_OPTION) $tree_skew
} else {
  puts "cts: no option bounds the skew of the tree"
}
clock_tree_synthesis {*}$cts_options
report_cts -out_file $out_dir/reports/3_cts_tree.rpt

# Step up the tree from a net by the given number of buffer levels.
proc sram_tap {net levels} {
  for {set level 1} {$level < $levels} {incr level} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Hang each SRAM clock gate on the register tree: a copy of the nearest leaf buffer drives the gate alone. The copy
# is fed one level above that leaf. Ungated, and fed from the leaf's own input, the macro pin was clocked 23 ps after
# the flops that launch its inputs, on top of the SRAM's 50 ps hold time.
set sram_tap_levels 2
set sram_index 0
foreach item $sram_clocks {
  lassign $item iterm root
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach pin [$net getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[[$pin getInst] findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && $driver ne ""} {
      lappend leaves $driver
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf of the tree on [$root getName] drives registers"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  lassign [$nearest getLocation] x y
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$sram_index"]
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [sram_tap [[$nearest findITerm A] getNet] $sram_tap_levels]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$nearest getName],\
    [format %.1f [expr {$best / 1000.0}]] um away"
  incr sram_index
}
global_connect
detailed_placement

# Repair slew and load, with a margin for the extracted wires. The tree moves clock gates towards their registers,
# away from the logic of their enables and from the scan enable network.
set slew_margin 10
estimate_parasitics -placement
repair_design -slew_margin $slew_margin

# time both modes against the built tree
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LAYOUT_SDC)

# Time the shift mode too. Its reset pins are inputs timed against the clocks, and the functional constraints leave
# their hold out.
set_mode shift
read_sdc $::env(LAYOUT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
set scenes {slow fast shift_slow shift_fast}
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Order each scan chain by clock arrival, now that the tree is built, so that shift paths need no hold buffers.
source $flow_dir/scan_common.tcl
source $flow_dir/scan_order.tcl
order_scan_chains $block $out_dir/scan_chains.txt $out_dir/scan_chains_ordered.txt
estimate_parasitics -placement

# Repair setup with the 40 ps margin, the step toward 1.15 GHz.
repair_timing -setup -setup_margin $setup_margin

# Repair hold in both modes and at both corners with a small margin. The fast corner binds, and the SRAM inputs
# need 50 ps there.
set hold_margin 10.0
source $flow_dir/hold_classes.tcl
write_hold_classes $out_dir/reports/3_cts_hold_classes_before.rpt $hold_margin $scenes $sync_patterns
repair_timing -hold -hold_margin $hold_margin

# legalize
detailed_placement
check_placement
estimate_parasitics -placement

# hold the SLVT share to the plan's limit
set slvt_limit 22.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts "cts: [format {%d of %d cells SLVT (%.2f %%)} $slvt_cells $logic_cells $slvt_share]"
if {$slvt_share > $slvt_limit} {
  error "SLVT share [format %.2f $slvt_share] % is over $slvt_limit %"
}

# report every scene
puts "cts: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_clock_latency -clocks clk -scenes $corner
}
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format end \
    > $out_dir/reports/3_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end \
    > $out_dir/reports/3_cts_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  > $out_dir/reports/3_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/3_cts_electrical.rpt

# check hold into the SRAMs
set sram_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set port [lindex [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$port ne "" && [get_property $port is_clock]} {
        continue
      }
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > $out_dir/reports/3_cts_sram_hold.rpt

# save the stage
write_db $out_dir/3_cts.odb
write_def $out_dir/3_cts.def
puts "cts: done in [expr {[clock seconds] - $started}] s"
