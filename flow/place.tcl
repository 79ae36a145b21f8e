# Hirta-MTM placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads
set out_dir $::env(LAYOUT_DIR)

# read the floorplan
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out_dir/1_floorplan.odb

# swap in the scan flops
source $flow_dir/scan_common.tcl
source $flow_dir/scan_swap.tcl

# Read the constraints only now. The swap makes new instances, and exceptions read before it would name the old ones.
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place each SRAM clock gate beside its macro's clock pin and fix it there, so that the gated clock wire stays short.
source $flow_dir/sram_gates.tcl
place_sram_gates [ord::get_db_block] $sram_gate_master

# Cap the density in the outer supply strips for the global placement only. Taps and SRAM gates are fixed inside
# them, and the legalizer refuses fixed cells under a blockage.
set strip_caps {}
foreach cap $strip_density_caps {
  lassign $cap x1 y1 x2 y2 density
  lappend strip_caps [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density]
}

# place globally
global_placement -timing_driven -density $place_density
report_design_area
foreach cap $strip_caps {
  odb::dbBlockage_destroy $cap
}

# stitch the chains by location
source $flow_dir/scan_stitch.tcl

# repair against the constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# legalize
detailed_placement
check_placement

# report the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/reports/2_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} > $out_dir/reports/2_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/2_place_electrical.rpt

# save the stage
write_db $out_dir/2_place.odb
write_def $out_dir/2_place.def
write_verilog $out_dir/2_place.v

# estimate congestion
global_route -verbose -allow_congestion

# Estimate the static drop from bumps on M9. The kit gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS
