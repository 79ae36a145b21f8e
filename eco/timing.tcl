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

# List the failing setup ends of the slow corner, each with its capture clock and the data-path cells of
# its worst path by threshold flavour, and count the distinct cells that a fix could touch.
set listing [open $report_dir/${tag}_failing_slow.txt w]
puts $listing [format "%-64s %8s %-10s %6s %6s %6s %6s" endpoint "slack ps" clock cells R L SL]
set path_cells [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 \
  -scenes slow] {
  set counts [dict create R 0 L 0 SL 0]
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    incr cells
    dict set path_cells [get_full_name $cell] $master
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    }
  }
  puts $listing [format "%-64s %8.1f %-10s %6d %6d %6d %6d" [get_full_name [get_property $path endpoint]] \
    [expr {1e12 * [$path slack]}] [get_name [get_property $path endpoint_clock]] $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}
set flavours [dict create R 0 L 0 SL 0 other 0]
dict for {name master} $path_cells {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
puts $listing "distinct cells on the failing paths: [dict size $path_cells] ($flavours)"
close $listing
