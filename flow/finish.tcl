# Hirta-MTM final stage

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
read_db $out_dir/4_route.odb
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

# check the routed layout
check_placement
set antennas [check_antennas]
puts "final: $antennas antenna violations"

# Save the database, the DEF and the netlist before extraction, which drops the router's patches.
set physical_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${name}_ASAP7_75t_$flavour
  }
}
write_db $out_dir/5_final.odb
write_def $out_dir/5_final.def
write_verilog -remove_cells $physical_cells $out_dir/5_final.v

# Extract once, since the kit has one set of rules, and read the result for each scene on its own. One read for all
# corners can leave the fast corner's hold a few ps off.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_final.spef
foreach scene $scenes {
  read_spef -corner $scene $out_dir/5_final.spef
}

# Read the constraints again for the reports. Read before the parasitics, the port budgets count from a reference
# register picked on a tree without wires, 16 ps late at the slow corner on the base.
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_mode shift
read_sdc $::env(LAYOUT_SHIFT_SDC)
set_mode func

# report every scene
puts "final: extracted parasitics"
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
    > $out_dir/reports/5_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format end \
    > $out_dir/reports/5_final_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  > $out_dir/reports/5_final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/5_final_electrical.rpt

# check hold into the SRAMs
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end > $out_dir/reports/5_final_sram_hold.rpt

# Estimate the static drop from bumps on M9. The kit gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
analyze_power_grid -net VDD -corner slow -source_type BUMPS
analyze_power_grid -net VSS -corner slow -source_type BUMPS

# Report slew and load again with scan_en and scan_mode free. Both modes hold them constant, which hides the scan
# enable network from the first report.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/5_final_electrical_scan.rpt
puts "final: done in [expr {[clock seconds] - $started}] s"
