# Clock insertion and skew

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
set_thread_count $::env(LAYOUT_THREADS)

set clock_name clk
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 80.0}]
set corners {slow typical fast}
set corner_tags {slow _SS_ typical _TT_ fast _FF_}

# read the three corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $slow_libs {
    read_liberty -corner $corner [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  }
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# Read the extracted parasitics for each corner on its own. One read for all corners can leave the fast corner a few
# ps off.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_report: $::env(CLOCK_DB), parasitics $parasitics"

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc clock_pin {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set port [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
  expr {$port ne "" && [get_property $port is_clock]}
}

# collect the sinks through buffers, inverters and clock gates
set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "the design has no clock port $clock_name"
}
set sinks [dict create]
set counts [dict create flop 0 gated 0 sram 0]
set gates 0
set buffers 0
set queue [list [list [$port getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net gated
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[clock_pin $iterm]} {
        dict set sinks "[$inst getName]/$pin" sram
        dict incr counts sram
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      incr gates
      lappend queue [list [[$inst findITerm GCLK] getNet] 1]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      incr buffers
      lappend queue [list [[$inst findITerm Y] getNet] $gated]
    } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
      set kind [expr {$gated ? "gated" : "flop"}]
      dict set sinks "[$inst getName]/$pin" $kind
      dict incr counts $kind
    } elseif {[clock_pin $iterm]} {
      fail "the clock reaches $master [$inst getName]/$pin, which the script can't follow"
    }
  }
}

# cross-check the count against the design and the timer
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[clock_pin $iterm]} {
        incr sram_pins
      }
    }
  }
}
puts "clock_report: [dict size $sinks] sinks of $clock_name: [dict get $counts flop] flops on the tree,\
  [dict get $counts gated] flops behind $gates clock gates, [dict get $counts sram] SRAM clock pins ($buffers tree cells)"
if {[dict get $counts flop] + [dict get $counts gated] == 0} {
  fail "no flops found on $clock_name"
}
if {$sram_pins == 0 || [dict get $counts sram] != $sram_pins} {
  fail "the tree reaches [dict get $counts sram] of $sram_pins SRAM clock pins"
}
set plain_names [dict create]
foreach name [dict keys $sinks] {
  dict set plain_names [string map {\\ {}} $name] 1
}
set missing 0
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  if {![dict exists $plain_names [get_full_name $pin]]} {
    incr missing
    puts "clock_report: the timer clocks [get_full_name $pin] from $clock_name, the tree walk missed it"
  }
}
if {$missing > 0} {
  fail "$missing registers of $clock_name are not counted"
}

# Take the insertion delay of each sink at each corner as the mean of its early and late arrival, which leaves the
# 5% derates out.
set failed 0
set latest [dict create]
set report [open $::env(CLOCK_REPORT) w]
puts $report "corner sinks min_ps max_ps skew_ps late_max_ps earliest latest"
foreach corner $corners {
  set low ""
  set high ""
  set late ""
  foreach {name kind} $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name]]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early latest_arrival]} {
      fail "no rising clock arrives at $name at the $corner corner"
    }
    set time [expr {($early + $latest_arrival) / 2.0}]
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time $name]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time $name]
    }
    if {$late eq "" || $latest_arrival > $late} {
      set late $latest_arrival
    }
    if {![dict exists $latest $corner $kind] || $time > [dict get $latest $corner $kind]} {
      dict set latest $corner $kind $time
    }
  }
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts $report [format "%s %d %.1f %.1f %.1f %.1f %s %s" $corner [dict size $sinks] [lindex $low 0] [lindex $high 0] \
    $skew $late [lindex $low 1] [lindex $high 1]]
  puts [format "clock_report: %-7s insertion %.1f to %.1f ps, skew %.1f ps (late arrivals up to %.1f ps)" \
    $corner [lindex $low 0] [lindex $high 0] $skew $late]
  foreach {kind label} {flop "flop on the tree" gated "gated flop" sram "SRAM clock pin"} {
    if {[dict exists $latest $corner $kind]} {
      puts [format "clock_report: %-7s latest %s %.1f ps" $corner $label [dict get $latest $corner $kind]]
    }
  }
  if {[lindex $high 0] > $insertion_limit} {
    puts "clock_report: $corner: insertion [format %.1f [lindex $high 0]] ps at [lindex $high 1] is over $insertion_limit ps"
    incr failed
  }
  if {$skew > $skew_limit} {
    puts "clock_report: $corner: skew [format %.1f $skew] ps is over $skew_limit ps"
    incr failed
  }
}
close $report
if {$failed > 0} {
  fail "insertion or skew over the limit"
}
puts "clock_report: PASS, insertion within $insertion_limit ps and skew within $skew_limit ps at every corner"
