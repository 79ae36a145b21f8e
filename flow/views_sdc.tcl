# Hirta-MTM constraints of one mode, resolved

source [file join [file dirname [file normalize [info script]]] config.tcl]
set started [clock seconds]
set corners {slow typical fast}
set corner_tags {slow _SS_ typical _TT_ fast _FF_}

# read the three corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  }
}
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# Read the mode with the revision's period. The port budgets then take the register nearest the mean clock arrival
# at all three corners as their reference pin, and the written file names that pin.
set clk_period_ps $::env(VIEWS_PERIOD)
read_sdc $::env(VIEWS_MODE_SDC)
report_clock_properties

write_sdc -digits 4 $::env(VIEWS_SDC_OUT)

# Drop the library name that the writer puts on each driving cell. It names the slow corner's library, which a
# session of another corner does not load, and the cell name alone is found in every corner.
set file [open $::env(VIEWS_SDC_OUT)]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $constraints {\1} constraints]
set file [open $::env(VIEWS_SDC_OUT) w]
puts -nonewline $file $constraints
close $file
puts "views: library name dropped from $dropped driving cells"
puts "views: constraints of [file tail $::env(VIEWS_MODE_SDC)] in [expr {[clock seconds] - $started}] s"
