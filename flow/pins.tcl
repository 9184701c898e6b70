set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set third [expr {$die_height / 3.0}]

proc ports_named {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# south and north pins stay west of the first macro
set macro_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
  }
}
set edge_east [expr {$macro_west / double($dbu) - 4.0}]

# clock and reset at the southwest corner
place_pin -pin_name clk -layer M4 -location {0 1.5} -pin_size {0.2 0.024} -force_to_die_boundary
set_io_pin_constraint -pin_names {rst_n} -region left:2-4

# west edge: read-back low, write ingress in the middle, ring and scan high
set_io_pin_constraint -pin_names [ports_named rb_*] -region left:5-[expr {$third - 1}]
set_io_pin_constraint -pin_names [ports_named wr_*] -region left:[expr {$third + 1}]-[expr {2 * $third - 1}]
set_io_pin_constraint -pin_names [ports_named ring_* scan_*] -region left:[expr {2 * $third + 1}]-[expr {$die_height - 2}]

# status and egress on the south edge, map updates on the north edge
set_io_pin_constraint -pin_names [ports_named st_* egr_*] -region bottom:4-$edge_east
set_io_pin_constraint -pin_names [ports_named map_*] -region top:4-$edge_east

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks -corner_avoidance 1
