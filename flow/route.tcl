# Hirta-MTM routing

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
read_db $out_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Leave scan_en and scan_mode free for slew repair, which passes over the nets that a mode holds constant.
unset_case_analysis [get_ports {scan_en scan_mode}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [lsearch -all -inline -not $place_dont_use *_SL]

# Keep signals and the clock below M8. M8 and M9 carry only the supply mesh.
set_routing_layers -signal [join $signal_layers -] -clock M5-M7

# Keep the crossbar nets at the peak zones of the channels on the upper layers, where a layout's settings ask for it.
if {[info exists zone_peak_share]} {
  source $flow_dir/channel_zones.tcl
  source $::env(NET_LAYERS_HOOK)
  set block [ord::get_db_block]
  set zone_nets [channel_zone_nets $block [channel_rectangles $block $macro_halo $pin_access] $zone_crossbar_patterns \
    $zone_peak_share $out_dir/reports/4_route_zones.rpt]
  puts "route: [route_nets_on_layers $zone_nets $zone_layers] crossbar nets at peak zones kept to $zone_layers"
}

# Route globally. An overflow stops the stage here, since detailed routing cannot close it.
global_route -congestion_report_file $out_dir/reports/4_route_congestion.rpt -verbose

# repair slew and load on the global routes
set slew_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin

# time both modes on the global routes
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
estimate_parasitics -global_routing
puts "route: global routes"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair what the global routes cost, with the margins of the clock tree stage.
set hold_margin 10.0
repair_timing -setup -setup_margin $setup_margin
source $flow_dir/hold_classes.tcl
write_hold_classes $out_dir/reports/4_route_hold_classes_before.rpt $hold_margin $scenes $sync_patterns
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
puts "route: after repair on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Repair antennas with metal bridges, since the kit has no diode cell. Its technology LEF has no antenna rules
# either, so nothing is expected here.
set antennas [check_antennas -report_file $out_dir/reports/4_route_antenna.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# route in detail and count what is left
detailed_route -output_drc $out_dir/reports/4_route_drc.rpt -verbose 1
set drc_file [open $out_dir/reports/4_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "route: $markers router violations"

# Fill every row. The filler takes the threshold flavour of the cells beside each gap, so it needs all three.
set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# save the stage
write_db $out_dir/4_route.odb
write_def $out_dir/4_route.def
write_verilog -remove_cells $fill_cells $out_dir/4_route.v
report_design_area
puts "route: done in [expr {[clock seconds] - $started}] s"
