# Edits of the ECO sessions (flow/eco.tcl, flow/eco_recheck.tcl) and their routing, after
# flow/eco_timing.tcl.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

set changes {}

proc hold_ends {margin} {
  lmap end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin] { get_full_name [$end pin] }
}

# same outline and pins, so no placement or routing changes
proc same_footprint {name other} {
  set db [ord::get_db]
  set a [$db findMaster $name]
  set b [$db findMaster $other]
  if {$a eq "NULL" || $b eq "NULL"} { return 0 }
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  if {[llength [$a getMTerms]] != [llength [$b getMTerms]]} { return 0 }
  foreach mterm [$a getMTerms] {
    set match [$b findMTerm [$mterm getName]]
    if {$match eq "NULL"} { return 0 }
    set box [$mterm getBBox]
    set other_box [$match getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} { return 0 }
    }
  }
  return 1
}

# placement and master of every cell, before the edits
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# hold: delay cells at the endpoint, the smallest that meets the margin without breaking setup
proc repair_hold {hold_margin setup_margin} {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use [get_lib_cells $delay_cells]
  foreach name [hold_ends $hold_margin] {
    set endpoint [get_pins $name]
    if {[$endpoint is_top_level_port]} {
      puts "eco hold: $name is a port, left as it is"
      continue
    }
    set setup_bound 0
    for {set count 0} {$count < 3 && !$setup_bound && [get_property $endpoint slack_min] < $hold_margin} {incr count} {
      lassign [[sta::sta_to_db_pin $endpoint] getAvgXY] ok x y
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $endpoint \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold_net
      set cell [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction==output"] instance]]
      foreach master $delay_cells {
        replace_cell [$cell getName] $master
        if {[get_property $endpoint slack_min] >= $hold_margin} break
      }
      while {[get_property $endpoint slack_max] < $setup_margin && [[$cell getMaster] getName] ne [lindex $delay_cells 0]} {
        replace_cell [$cell getName] [lindex $delay_cells [lsearch $delay_cells [[$cell getMaster] getName]]-1]
      }
      set setup_bound [expr {[get_property $endpoint slack_max] < $setup_margin}]
      lappend ::changes [list hold [$cell getName] - [[$cell getMaster] getName] $name]
    }
    puts [format "eco hold: %s %.1f after %d delay cells" $name [get_property $endpoint slack_min] $count]
  }
  set_dont_use [get_lib_cells HB*]
}

proc write_changes {file_name mode} {
  set file [open $file_name $mode]
  foreach change $::changes {
    lassign $change kind inst old new detail
    switch $kind {
      vt { puts $file "vt $inst $old -> $new" }
      size { puts $file "upsize $inst $old -> $new" }
      slew { puts $file "slew driver $inst $old -> $new" }
      buffer { puts $file "slew buffer $inst $new before $detail loads" }
      skew { puts $file "clock buffer $inst $new before $detail" }
      hold { puts $file "hold $inst $new before $detail" }
    }
  }
  close $file
}

# new and resized cells placed, the others locked where they are
proc place_edits {before} {
  set block [ord::get_db_block]
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]
        || ([lindex [dict get $before $name] 0] ne $master && ![same_footprint [lindex [dict get $before $name] 0] $master])} {
      dict set moving $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
  return $moving
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# a pin taken off its net and put back marks the net for the global router
proc mark_for_global_route {nets} {
  foreach net $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
}

# Every net whose pins were added, resized or moved is ripped up. The clock trunk's nets (rule
# clock_trunk, flow/cts.tcl) are rerouted with them, because a net routed beside a trunk that stays
# in place is held only to the default spacing, while the rule asks for more.
proc unroute_edits {before moving} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
        && ![dict exists $moving $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set trunk {}
  if {[dict size $touched]} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} continue
      dict set trunk [$net getName] $net
    }
  }
  puts "eco: [dict size $touched] nets rerouted, and [dict size $trunk] nets of non-default rules with them: [lsort [dict keys $trunk]]"
  destroy_wires [dict values $touched]
  destroy_wires [dict values $trunk]
  mark_for_global_route [lmap net [dict values $trunk] {
    if {[dict exists $touched [$net getName]]} continue
    set net
  }]
  global_route -end_incremental
  return [dict size $touched]
}

# Detailed routing, fill, the database and the routed slack come from flow/eco_route.tcl, in a
# session of its own on the edited database. Once detailed_route stops on a pin without an access
# point (DRT-1231), a second call in the same session leaves violations that its later iterations
# never touch. So the edited database is written anew for each attempt, and where one stops on
# DRT-1231 the wires of the nets that it names are destroyed too and another attempt runs, four in
# all. A later attempt can stop on another such pin. Any other failure, or violations left, fail
# the stage.
proc route_in_session {tag attempt} {
  global build
  write_db $build/5_3_eco_edited.odb
  set log $build/5_3_${tag}_route_$attempt.log
  set failed [catch {exec [info nameofexecutable] -no_init -no_splash -exit flow/eco_route.tcl >& $log}]
  set file [open $log]
  set text [read $file]
  close $file
  puts $text
  return [list $failed $text]
}

proc blocked_nets {log} {
  set block [ord::get_db_block]
  set blocked {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s(),]+} $line] {
      set word [string trimright $word .:]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)[/:]([^/:]+)$} $word -> inst_name term]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} { set net [[$inst findITerm $term] getNet] }
      }
      if {$net ne "NULL" && ![$net isSpecial]} { dict set blocked [$net getName] $net }
    }
  }
  return $blocked
}

proc route_edits {tag} {
  global build
  set attempts 4
  for {set attempt 1} {1} {incr attempt} {
    lassign [route_in_session $tag $attempt] failed log
    if {!$failed} break
    set blocked [blocked_nets $log]
    if {![dict size $blocked] || ![string match *DRT-1231* $log] || $attempt == $attempts} {
      puts stderr "eco: routing session $attempt failed ($build/5_3_${tag}_route_$attempt.log)"
      exit 1
    }
    puts "eco: detailed routing stopped on [dict size $blocked] nets without pin access, their wires rerouted"
    global_route -start_incremental
    destroy_wires [dict values $blocked]
    mark_for_global_route [dict values $blocked]
    global_route -end_incremental
  }
  file delete -force $build/5_3_eco_edited.odb
}
