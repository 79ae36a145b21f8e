# Setup endpoint slacks

# Inputs come from SLACK_DB, SLACK_SPEF, SLACK_SDC and SLACK_OUT, with SLACK_COUNT (endpoints a path group, 2000),
# SLACK_ORDER (sdc_first as the layout flow reads, or spef_first as sign-off reads), SLACK_DERATE (0 resets the
# derates), SLACK_SEQ_DIR and SLACK_PATHS optional. Each line of the list is a pin and its worst setup slack in ps.
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

proc fail {message} {
  puts "slack_endpoints: FAIL: $message"
  exit 1
}
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

set db [setting SLACK_DB]
set spef [setting SLACK_SPEF]
set sdc [setting SLACK_SDC]
set out [setting SLACK_OUT]
set count [setting SLACK_COUNT 2000]
set order [setting SLACK_ORDER sdc_first]
set derate [setting SLACK_DERATE 1]
set seq_dir [setting SLACK_SEQ_DIR none]
set paths [setting SLACK_PATHS none]
foreach file [list $db $spef $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}
if {$order ni {sdc_first spef_first}} { fail "SLACK_ORDER is $order, not sdc_first or spef_first" }

# the slow corner alone, as the sign-off command and scripts/setup_headroom.tcl read it
foreach lib $slow_libs {
  if {$seq_dir ne "none" && [string match *_SEQ_* [file tail $lib]]} {
    set lib [file join $seq_dir [file tail $lib]]
  }
  read_liberty $lib
}
read_db $db
set ::clock_tree_built 1
if {$order eq "spef_first"} {
  read_spef $spef
}
read_sdc $sdc
if {$derate == 0} {
  unset_timing_derate
}
read_spef $spef
puts "slack_endpoints: $db, parasitics $spef ($order), constraints $sdc, derates [expr {$derate ? {kept} : {reset}}]"

# the reference pins that the constraints chose for the port budgets
write_sdc -no_timestamp $out.sdc
set handle [open $out.sdc]
set references {}
foreach line [split [read $handle] \n] {
  if {[regexp {set_input_delay .*-clock \[get_clocks \{?(\w+)\}?\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references "$clock $pin" 1
  }
}
close $handle
puts "slack_endpoints: input delay reference pins: [dict keys $references]"

# every path group's worst endpoints, one path each; an endpoint in two groups keeps its worst slack
set report $out.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end -no_line_splits -digits 3 \
  > $report
set slacks [dict create]
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
}
close $handle
if {[dict size $slacks] == 0} { fail "no setup endpoint in $report" }
set rows [lsort -real -index 1 [lmap {pin slack} $slacks { list $pin $slack }]]
set handle [open $out w]
foreach row $rows {
  puts $handle [format "%s %.3f" {*}$row]
}
close $handle
puts "slack_endpoints: [llength $rows] endpoints to $out, worst [lindex $rows 0 0] [lindex $rows 0 1] ps"

if {$paths ne "none"} {
  set handle [open $out.paths w]
  close $handle
  foreach pin $paths {
    report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
      -fields {fanout capacitance slew input_pin net} -digits 3 -no_line_splits >> $out.paths
  }
}
