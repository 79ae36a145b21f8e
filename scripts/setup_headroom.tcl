# Setup headroom at the slow corner

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set_thread_count $::env(LAYOUT_THREADS)

set headroom [expr {[info exists ::env(HEADROOM_PS)] ? $::env(HEADROOM_PS) : 40.0}]

proc fail {message} {
  puts "setup_headroom: FAIL: $message"
  exit 1
}

# read the slow corner alone, as sign-off does
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(HEADROOM_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(HEADROOM_SPEF)] && $::env(HEADROOM_SPEF) ne ""} {
  read_spef $::env(HEADROOM_SPEF)
  set parasitics "extracted ($::env(HEADROOM_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "setup_headroom: $::env(HEADROOM_DB), slow corner, func mode, parasitics $parasitics"

# list every endpoint under the headroom, one path each
set report_file $::env(HEADROOM_REPORT)
report_checks -path_delay max -slack_max $headroom -group_path_count 1000000 -endpoint_path_count 1 -format end -no_line_splits \
  > $report_file
report_checks -path_delay max -group_path_count 1 -format end -no_line_splits > $report_file.worst

# count them by path group
proc endpoints {path} {
  set found {}
  set group ""
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> name]} {
      set group $name
    } elseif {[regexp {^\S+ .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$group eq ""} {
        fail "$path: a path outside any group: $line"
      }
      lappend found [list $group $slack]
    }
  }
  close $handle
  return $found
}
set worst [endpoints $report_file.worst]
if {[llength $worst] == 0} {
  fail "the timer reports no setup path"
}
set counts [dict create]
set failing 0
foreach item [endpoints $report_file] {
  lassign $item group slack
  dict incr counts $group
  if {$slack < 0} {
    incr failing
  }
}
foreach item $worst {
  lassign $item group slack
  set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  puts [format "setup_headroom: group %-10s worst slack %8.2f ps, %d endpoints within %.0f ps" $group $slack $count $headroom]
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "setup_headroom: $total endpoints within $headroom ps of failing ($failing failing), list in $report_file"
