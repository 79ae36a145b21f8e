# Static IR drop

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set_thread_count $::env(LAYOUT_THREADS)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# read the typical corner, at which the drop is judged
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(IR_DB)
set ::clock_tree_built 1
set clk_period_ps $::env(IR_PERIOD_PS)
read_sdc $::env(LAYOUT_SDC)
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Give the data inputs the workload's toggle rate. Register outputs and logic follow by propagation.
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
set_power_activity -input_ports [get_ports {scan_en scan_mode rst_n presetn}] -activity 0.0
report_power > $out_dir/power.rpt

# The kit gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# solve each rail from its bump sites
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}
puts "ir_check: voltages written to $out_dir"
