# Hirta-MTM floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set_thread_count $threads
set out_dir $::env(LAYOUT_DIR)
file mkdir $out_dir/reports

# read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $top

# collect what the macro and pin plan needs
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set cell_area 0.0
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[string match DFFHQNx* [$master getName]]} {
    dict incr flops [$master getName]
  }
}
set facts [open $out_dir/floorplan_facts.txt w]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
puts $facts "site [expr {[$site_master getWidth] / $micron}] [expr {[$site_master getHeight] / $micron}]"
puts $facts "cell_area $cell_area"
set tap [$db findMaster $tap_master]
puts $facts "tap_area [expr {[$tap getWidth] * [$tap getHeight] / $micron / $micron}]"
foreach layer {M4 M5} {
  puts $facts "[string tolower $layer]_pitch [expr {[[$tech findLayer $layer] getPitch] / $micron}]"
}
dict for {name count} $flops {
  puts $facts "flop $name $count"
}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match DFFHQNx* [$master getName]] || [string match SDFHx* [$master getName]]} {
      puts $facts "master [$master getName] [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $facts "macro [$inst getName] [$master getName] [expr {[$master getWidth] / $micron}]\
      [expr {[$master getHeight] / $micron}]"
  }
}
foreach bterm [$block getBTerms] {
  puts $facts "port [$bterm getName] [$bterm getIoType]"
}
close $facts

# plan the outline, macros and pins
exec python3 $flow_dir/macro_place.py --settings $flow_dir/config.tcl --facts $out_dir/floorplan_facts.txt \
  --out $out_dir/floorplan_plan.tcl >@ stdout 2>@ stderr
source $out_dir/floorplan_plan.tcl

# make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# place the macros
foreach place $macro_places {
  lassign $place name x y orient role
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# check macro pins against the M4 tracks
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_origin [lindex [$m4_grid getGridY] 0]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - $m4_origin}]
set on_track 0
set off_track 0
foreach place $macro_places {
  set inst [$block findInst [lindex $place 0]]
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {$layer ne $m4 || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($centre - $m4_origin) % $m4_step != 0} {
        incr off_track
      } else {
        incr on_track
      }
    }
  }
}
if {$off_track > 0 || $on_track == 0} {
  error "$off_track of [expr {$on_track + $off_track}] macro pin shapes are off the M4 tracks"
}
puts "floorplan: $on_track macro pin shapes on the M4 tracks"

# cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $pin_access -halo_width_y $macro_halo

# keep cells out of the pin channels and halos
foreach box $keepouts {
  create_blockage -region $box
}

# place the pins
foreach pin $pin_places {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# build the power grid
source $flow_dir/pdn.tcl

# save the stage
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
report_design_area
