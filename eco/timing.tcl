# ECO timing at the raised clock

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/config.tcl
set_thread_count $::env(LAYOUT_THREADS)
set report_dir $::env(ECO_REPORTS)
set tag $::env(ECO_TAG)
file mkdir $report_dir

# read the three corners and the extracted parasitics of each
define_corners slow typ fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner typ [string map {_SS_ _TT_} $lib]
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
set clk_period_ps $::env(ECO_PERIOD_PS)
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_mode shift
read_sdc $::env(LAYOUT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lmap lib $slow_libs {set lib}]
define_scene shift_fast -mode shift -liberty [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
define_scene shift_typ -mode shift -liberty [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
set_mode func
set scenes {slow typ fast shift_slow shift_typ shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_SPEF)
}

proc worst_slack {delay scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {1e12 * [$path slack]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path in scene $scene"
  }
  return $worst
}

# summarize each scene
set summary [open $report_dir/${tag}_summary.txt w]
puts $summary [format "%-12s %10s %10s %10s %10s %8s" scene "setup ps" "TNS ps" "hold ps" "hold TNS" failing]
foreach scene $scenes {
  set paths [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
    -scenes $scene]
  set hold_paths [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 \
    -endpoint_path_count 1 -scenes $scene]
  set setup_worst [worst_slack max $scene]
  set hold_worst [worst_slack min $scene]
  set setup_tns 0.0
  foreach path $paths {
    set setup_tns [expr {$setup_tns + 1e12 * [$path slack]}]
  }
  set hold_tns 0.0
  foreach path $hold_paths {
    set hold_tns [expr {$hold_tns + 1e12 * [$path slack]}]
  }
  puts $summary [format "%-12s %10.1f %10.1f %10.1f %10.1f %8d" $scene $setup_worst $setup_tns $hold_worst $hold_tns \
    [expr {[llength $paths] + [llength $hold_paths]}]]
  report_checks -path_delay max -scenes $scene -group_path_count 20 -format end > $report_dir/${tag}_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -format end > $report_dir/${tag}_hold_$scene.rpt
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/${tag}_paths.rpt
puts [exec cat $report_dir/${tag}_summary.txt]
