# Port budget reference

# Inputs come from REFERENCE_DB, REFERENCE_SDC, REFERENCE_THREADS and REFERENCE_STAGE. The stage "route" reads the
# clock tree database and the constraints, routes globally and reads the constraints again on the global routes'
# estimate, as the routing stage does ahead of its repair (its slew repair left out). The stage "final" reads
# REFERENCE_SPEF and then the constraints, as sign-off does.
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

proc fail {message} {
  puts "budget_reference: FAIL: $message"
  exit 1
}
foreach name {REFERENCE_DB REFERENCE_SDC REFERENCE_STAGE REFERENCE_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set stage $::env(REFERENCE_STAGE)
if {$stage ni {route final}} { fail "REFERENCE_STAGE is $stage, not route or final" }
set_thread_count $::env(REFERENCE_THREADS)

# read both corners as the layout stages do
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $::env(REFERENCE_DB)
set ::clock_tree_built 1

# estimate or read the wires, then read the constraints
if {$stage eq "route"} {
  read_sdc $::env(REFERENCE_SDC)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock M5-M7
  global_route
  estimate_parasitics -global_routing
} else {
  read_spef $::env(REFERENCE_SPEF)
}
read_sdc $::env(REFERENCE_SDC)

# report the mean arrival and the chosen reference register at each corner
set chosen [lindex [at_mean_arrival clk] 3]
if {$chosen eq ""} { fail "the constraints chose no reference pin for clk" }
set found [::clock_arrival::sinks clk]
if {[dict size $found] == 0} { fail "no clk sink has an arrival" }
dict for {corner pins} $found {
  if {![dict exists $pins $chosen]} { fail "the reference pin has no arrival at $corner" }
  set mean [::clock_arrival::mean $pins]
  set arrival [dict get $pins $chosen]
  puts [format "budget_reference: %s %-4s mean %.2f ps over %d sinks, reference %s at %.2f ps (%+.2f)" $stage \
    $corner $mean [dict size $pins] [get_full_name $chosen] $arrival [expr {$arrival - $mean}]]
}
