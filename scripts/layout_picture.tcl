# Layout picture

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# read the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Render at three times the final width. The viewer leaves out cells smaller than a pixel, and the picture is
# shrunk afterwards.
set options [list -display_option {Instances/Physical/* false}]
if {[info exists ::env(LAYOUT_SHOW_ROUTING)]} {
  # Show the upper signal layers of a routed layout. The M1 and M2 rails and the M8 and M9 mesh would hide them.
  foreach layer {M1 M2 V1 M8 M9 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
  }
} else {
  lappend options -display_option {Layers/* false}
}
save_image -width [expr {3 * $::env(LAYOUT_PICTURE_WIDTH)}] {*}$options $::env(LAYOUT_RENDERED)
puts "layout_picture: rendered $::env(LAYOUT_DEF)"
