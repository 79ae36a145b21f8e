# Hirta-MTM timing view of one corner

source [file join [file dirname [file normalize [info script]]] config.tcl]
set started [clock seconds]
set corner $::env(VIEWS_CORNER)
set corner_tags {slow _SS_ typical _TT_ fast _FF_}

# Load this corner's libraries alone. With several corners in the session, every corner's view gets the slow
# clock-to-output.
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints without their driving cell, which the model would otherwise count into every arc.
set clk_period_ps $::env(VIEWS_PERIOD)
read_sdc $::env(VIEWS_SDC)

# report what the model is taken from
report_clock_properties
report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk

# write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_LIBERTY)
puts "views: $corner timing view in [expr {[clock seconds] - $started}] s"
