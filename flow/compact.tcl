# Hirta-MTM compact derivative settings

# floorplan
# The outline is searched on the placement grid for the core nearest the target utilization, within the die area
# limit and the aspect bounds, and with no strip between the outermost pads of a rail and the die edge longer than
# the base's 48.8 um, since the drop in such a strip grows with the square of its length.
set target_utilization 66.0
set utilization_tolerance 3.0
set aspect_ratio 1.5
set aspect_tolerance 0.05
set die_area_limit 40038.0
set pad_strip_limit 48.8
# outline found by the search and fixed after the drop check of the placed and routed derivative
set frozen_outline {245.376 162.000}
set strip_density_caps {}

# power grid
# The M8 and M9 straps stand 8.64 um apart for each net, against the base's 10.8 um. At the base's pitch the own
# drop check read 3.07% on VSS on the routed derivative, which draws about the base's power from 80% of its area.
# Straps wider than 1.6 um cut the core's VSS rails off the grid.
set m8_strap {1.6 1.6 8.64 2.0}
set m9_strap {1.6 1.6 8.64 2.0}

# placement
set place_density 0.72

# routing
# The crossbar nets are those of its request and return registers. Nets in zones at 90% of a channel's peak or more
# count as at the peak.
set zone_crossbar_patterns {u_xbar_*}
set zone_peak_share 0.9
set zone_layers M5-M7
