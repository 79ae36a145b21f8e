# 1.15 GHz timing ECO

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file join $eco_dir .. flow]
source $flow_dir/config.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out_dir $::env(ECO_DIR)
set started [clock seconds]

# read the routed base database at both corners
define_corners slow fast
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
set clk_period_ps $::env(ECO_PERIOD_PS)
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $place_dont_use *_SL]
set_routing_layers -signal [join $signal_layers -] -clock M5-M7

set fill_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}

# Apply the rounds in order, each with the base's parasitics read first. A round edits cells only, and the
# routing below mends the nets that it touched.
set rounds [lsort [glob -nocomplain $eco_dir/round*.tcl]]
if {[llength $rounds] == 0} {
  puts "eco: no round edits the base"
} else {
  read_spef $::env(ECO_BASE_SPEF)
  remove_fillers
  global_route -start_incremental
  foreach round $rounds {
    puts "eco: [file tail $round]"
    source $round
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/6_eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
}

# save the database, the DEF and the netlist before extraction, which drops the router's patches
write_db $out_dir/6_eco.odb
write_def $out_dir/6_eco.def
write_verilog -remove_cells $fill_cells $out_dir/6_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
puts "eco: done in [expr {[clock seconds] - $started}] s"
