# Hirta-MTM abstract and netlist

source [file join [file dirname [file normalize [info script]]] config.tcl]
set started [clock seconds]
read_db $::env(VIEWS_DB)

# Block every used layer over the whole outline, so that the top routes over the block on none of them.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# find the physical-only masters: taps, decaps and fill have no signal pin
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
puts "views: [llength $physical_cells] physical-only masters left out of the netlist"

write_verilog -remove_cells $physical_cells $::env(VIEWS_NETLIST)
puts "views: abstract and netlist in [expr {[clock seconds] - $started}] s"
