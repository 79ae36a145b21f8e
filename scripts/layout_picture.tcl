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
save_image -width [expr {3 * $::env(LAYOUT_PICTURE_WIDTH)}] -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} $::env(LAYOUT_RENDERED)
puts "layout_picture: rendered $::env(LAYOUT_DEF)"
