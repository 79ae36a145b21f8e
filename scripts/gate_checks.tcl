# SRAM clock gate checks

set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/sram_gates.tcl
set_thread_count $::env(LAYOUT_THREADS)
set report_file $::env(GATE_REPORT)
file mkdir [file dirname $report_file]

proc fail {message} {
  puts "gate_checks: FAIL: $message"
  exit 1
}

# read the three corners, both modes and the extracted parasitics of each
define_corners slow typ fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner typ [string map {_SS_ _TT_} $lib]
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(GATE_DB)
set ::clock_tree_built 1
if {[info exists ::env(GATE_PERIOD_PS)] && $::env(GATE_PERIOD_PS) ne ""} {
  set clk_period_ps $::env(GATE_PERIOD_PS)
}
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_mode shift
read_sdc $::env(LAYOUT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [lmap lib $slow_libs {set lib}]
define_scene shift_typ -mode shift -liberty [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}]
define_scene shift_fast -mode shift -liberty [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set_mode func
set scenes {slow typ fast shift_slow shift_typ shift_fast}
foreach scene $scenes {
  read_spef -corner $scene $::env(GATE_SPEF)
}
puts "gate_checks: $::env(GATE_DB), parasitics $::env(GATE_SPEF)"

# find the gates and name each by the port it clocks
set block [ord::get_db_block]
set gates {}
foreach pair [sram_gate_pairs $block] {
  lassign $pair iterm gate
  set pin [[$iterm getMTerm] getName]
  set kind [dict get {clk table rclk "bank read" wclk "bank write"} $pin]
  lappend gates [list [$gate getName] $kind]
}
set expected [expr {[info exists ::env(GATE_COUNT)] ? $::env(GATE_COUNT) : 24}]
if {[llength $gates] != $expected} {
  fail "found [llength $gates] SRAM clock gates, expected $expected"
}

# worst setup and hold slack at each gate's enable in each scene
proc enable_slack {gate delay scene} {
  set pin [get_pins [string map {\\ {}} $gate]/ENA]
  if {[llength $pin] != 1} {
    fail "no enable pin on $gate"
  }
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

set report [open $report_file w]
puts $report [format "%-56s %-10s %-10s %10s %10s" gate port scene "setup ps" "hold ps"]
set worst [dict create]
set failing 0
set untimed 0
foreach item $gates {
  lassign $item gate kind
  foreach scene $scenes {
    set setup [enable_slack $gate max $scene]
    set hold [enable_slack $gate min $scene]
    set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    foreach {check slack} [list setup $setup hold $hold] {
      if {$slack eq ""} {
        incr untimed
        puts "gate_checks: $gate $check in $scene: no timed path"
        continue
      }
      if {$slack < 0} {
        incr failing
      }
      set key [list $kind $mode $check]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $scene $gate]
      }
    }
    puts $report [format "%-56s %-10s %-10s %10s %10s" $gate [string map {" " _} $kind] $scene \
      [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  }
}
close $report

# summarize by port kind, mode and check
foreach key [lsort [dict keys $worst]] {
  lassign $key kind mode check
  lassign [dict get $worst $key] slack scene gate
  puts [format "gate_checks: %-10s %-5s %-5s worst %8.1f ps in %-10s at %s" $kind $mode $check $slack $scene $gate]
}
foreach kind {table "bank read" "bank write"} {
  foreach mode {func shift} {
    foreach check {setup hold} {
      if {![dict exists $worst [list $kind $mode $check]]} {
        fail "no $kind gate has a timed $check path in the $mode mode"
      }
    }
  }
}
if {$untimed > 0} {
  fail "$untimed gate checks have no timed path, list above"
}
if {$failing > 0} {
  fail "$failing gate checks fail, list in $report_file"
}
puts "gate_checks: [llength $gates] gates, every enable check met in [llength $scenes] scenes, list in $report_file"
