# Synthesis script

# read key=value words
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top netlist stages sdc sdc_dir libs files dont_use threads} {
  if {![info exists option($key)]} { error "synth.tcl: missing $key=" }
}
puts "synth: top $option(top), [llength $option(files)] sources, [llength $option(libs)] libraries"

set_thread_count $option(threads)

# read libraries, macros last
read_liberty -dont_use $option(dont_use) $option(libs)

# Give each constant output its own tie cell, so that scan stitching can
# rewire every scan_out bit alone.
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# keep every register of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read sources, the macros come from their Liberty cells
read_rtl -top $option(top) {*}$option(files)
link_design $option(top)

# keep instantiated clock gates, even where the enable is constant
set gates [get_cells -hierarchical -quiet *u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# A unit run without constraints takes one period for all its clocks.
set period_options {}
if {$option(sdc) ne ""} {
  read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
  create_clock -name clk -period $option(period) [get_ports clk]
  set period_options [list -period $option(period)]
}

# build and write
file mkdir $option(stages)
synthesize -stages $option(stages) {*}$period_options
write_netlist $option(netlist)
puts "synth: wrote $option(netlist)"

# report
report_results
report_cell_usage
report_checks -path_count 5

# estimate the scan swap: every flop counts as its scan twin
set twins {DFFHQNx SDFHx DFFLQNx SDFLx}
set cells 0
set flops 0
set area 0.0
set scan_area 0.0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells -quiet */$master]
  set cell_area [expr {[llength $library_cell] ? [get_property $library_cell area] : 0.0}]
  incr cells
  set area [expr {$area + $cell_area}]
  set twin [string map $twins $master]
  if {$twin ne $master} {
    incr flops
    set cell_area [get_property [get_lib_cells */$twin] area]
  }
  set scan_area [expr {$scan_area + $cell_area}]
}
puts [format "synth: cells %d, flops %d, area %.1f um2, area with scan flops %.1f um2" $cells $flops $area $scan_area]
