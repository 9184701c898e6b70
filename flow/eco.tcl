source flow/common.tcl

# Parasitics of the routed database are extracted in a session of their own. Extraction rewrites
# the wires that it reads and drops the router's patches, and this session writes its database.
file delete -force $build/5_3_eco_routed.spef
set extraction {
  if {[catch {
    source flow/common.tcl
    read_db $build/5_route.odb
    source flow/names.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_3_eco_routed.spef
  } message]} {
    puts stderr "eco extraction: $message"
    exit 1
  }
}
exec [info nameofexecutable] -no_init -no_splash -exit << $extraction >@ stdout 2>@ stderr

read_db $build/5_route.odb
source flow/names.tcl

# The clock trunk's non-default rule (flow/cts.tcl up to the third pass: three times the width and
# twice the spacing on M6 and M7) keeps 0.064 um beside a 0.096 um wire, where the LEF's spacing
# table asks 0.072 um beside any wire wider than 0.033 um. The routing stage kept the larger spacing,
# but the ECO stage's reroute of run F (runs/eco_useful_skew.rst) put two nets 0.064 um from
# clk_east_0 on M6, and sign-off's routing check failed on them. A rule's spacing is raised here to
# the table's value for its width before anything is rerouted.
foreach ndr [[ord::get_db_block] getNonDefaultRules] {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$ndr getLayerRule $layer]
    if {$rule eq "NULL" || [$rule getSpacing] == 0} continue
    set needed [$layer getSpacing [$rule getWidth] 0]
    if {[$rule getSpacing] < $needed} {
      puts "eco: rule [$ndr getName] on [$layer getName]: spacing [$rule getSpacing] raised to $needed, the LEF's spacing for width [$rule getWidth]"
      $rule setSpacing $needed
    }
  }
}
set eco_spef $build/5_3_eco_routed.spef
source flow/eco_timing.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# margins
# No TT libraries are loaded here, so the FF margin covers TT. On the read-back inputs sign-off's
# hold was 4 ps better at TT than at FF, and 3 ps worse at FF than this timing reads.
set setup_margin 10
set hold_margin 10
set slew_margin 20

# instances on the data part of a path, launching and capturing registers left out
proc data_insts {end} {
  set start [get_property $end startpoint]
  set insts {}
  set on_data 0
  foreach pin [lreverse [[$end path] pins]] {
    if {!$on_data} {
      set on_data [expr {$pin eq $start}]
      continue
    }
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || $inst in $insts} continue
    if {[$inst getName] eq [get_full_name [[$end pin] instance]]} continue
    lappend insts $inst
  }
  return $insts
}

# Paths are read out at once: the next timing update frees them.
proc setup_ends {margin} {
  lmap end [find_timing_paths -path_delay max -scenes ss -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin] { list [get_full_name [$end pin]] [data_insts $end] }
}

proc hold_ends {margin} {
  lmap end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $margin] { get_full_name [$end pin] }
}

# the stage edits only where something fails, and then repairs to the margins
report_slack before
set setup_failing [llength [setup_ends 0]]
set hold_failing [llength [hold_ends 0]]
set slew_failing [llength [slew_pins 0]]
puts "eco: $setup_failing setup endpoints failing at ss, $hold_failing hold endpoints failing, $slew_failing pins over slew"

proc copy_route {reason} {
  global build
  puts "eco: $reason, 5_route.odb copied to 5_3_eco.odb unchanged"
  # the copies are dated now, since file copy keeps the old date and make would run the stage again
  foreach suffix {odb def} {
    file copy -force $build/5_route.$suffix $build/5_3_eco.$suffix
    file mtime $build/5_3_eco.$suffix [clock seconds]
  }
  set file [open $build/5_3_eco_changes.txt w]
  puts $file "no change: $reason"
  close $file
  exit 0
}
if {$setup_failing == 0 && $hold_failing == 0 && $slew_failing == 0} {
  copy_route "nothing fails"
}

# cell variants, by function and drive strength
proc drive_strength {drive} {
  set value [string map {x "" f ""} $drive]
  if {[string index $value 0] eq "p"} { set value 0$value }
  return [string map {p .} $value]
}
set variants {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive vt]} continue
    if {[get_lib_cells -quiet $name] eq ""} continue
    dict lappend variants $function [list [drive_strength $drive] $vt $name]
  }
}
proc parse_cell {name} {
  if {[regexp {^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive vt]} {
    return [list $function [drive_strength $drive] $vt]
  }
  return {}
}
# cells left as they are, and cells never chosen (the flow's dont_use list)
proc kept {name} {
  foreach pattern {SDF* ICG* DFF* DHL* DLL* HB* TIE* CKINV*} {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc barred {name} {
  foreach pattern {*x1p*_ASAP7* *xp*_ASAP7*} {
    if {[string match $pattern $name]} { return 1 }
  }
  kept $name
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

proc same_pins {name other} {
  set db [ord::get_db]
  set a [lsort [lmap mterm [[$db findMaster $name] getMTerms] { $mterm getName }]]
  set b [lsort [lmap mterm [[$db findMaster $other] getMTerms] { $mterm getName }]]
  expr {$a eq $b}
}

proc slvt_of {name} {
  set cell [parse_cell $name]
  if {$cell eq "" || [lindex $cell 2] eq "SL" || [kept $name]} { return "" }
  regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL other
  if {[barred $other] || [get_lib_cells -quiet $other] eq "" || ![same_footprint $name $other]} { return "" }
  return $other
}

# stronger variants, weakest first, SLVT ahead of the others at one strength
proc stronger_of {name} {
  set cell [parse_cell $name]
  if {$cell eq "" || [kept $name]} { return {} }
  lassign $cell function drive
  set order {SL 0 L 1 R 2}
  set found {}
  foreach variant [dict get $::variants $function] {
    lassign $variant other_drive vt other
    if {$other_drive > $drive && ![barred $other] && [same_pins $name $other]} {
      lappend found [list $other_drive [dict get $order $vt] $other]
    }
  }
  lmap variant [lsort -real -index 0 [lsort -integer -index 1 $found]] { lindex $variant 2 }
}

set changes {}
proc change {kind inst master} {
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] $master
  lappend ::changes [list $kind [$inst getName] $old $master]
}
proc undo {inst} {
  set last [lindex $::changes end]
  replace_cell [$inst getName] [lindex $last 2]
  set ::changes [lrange $::changes 0 end-1]
}

proc output_pins {inst} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# grt follows each edit from here; a cell swap without it crashes in the router's callback
global_route -start_incremental

# setup: useful skew first. In the third pass the worst paths lost up to 47 ps to the clock tree,
# whose capturing branches arrive before the launching ones, while the capturing registers' own
# paths and input hold had slack to give. A buffer ahead of such a register's clock pin delays its
# capture edge; the buffer's master is the one of the fewest that meets the setup margin, and
# nothing is kept that brings hold at the failing input itself, or setup on the paths that the
# register launches, under its margin. The register's other inputs (the scan input and enable)
# may drop to 20 ps under the hold margin: the hold step below puts delay cells there, which their
# wide setup slack allows. Two buffers at most go ahead of one register.
set skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
proc register_clock_iterm {name} {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { return NULL }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return NULL }
  return $iterm
}
# worst hold slack over the register's data inputs, the clock pin and $except left out
proc input_hold {name {except ""}} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_full_name $pin] in [list "$name/CLK" $except]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc pin_hold {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  expr {$slack eq "" ? 1e9 : $slack}
}
proc launch_setup {name} {
  set paths [find_timing_paths -from [get_cells $name] -path_delay max -scenes ss -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  expr {[[lindex $paths 0] slack] * 1e12}
}
# pin slack properties are in the SDC's unit (ps), path slacks in seconds
proc capture_setup {pin} {
  get_property [get_pins $pin] slack_max
}
# The skew buffers must keep the clock targets: 80 ps of skew over every clk sink, macro pins
# included, and 350 ps of insertion delay. The fourth pass, with no such bound, delayed
# u_descriptor.update_age[6] by two buffers to 340.6 ps and gave 83.0 ps of skew at SS. Arrivals are
# the latest rising ones over both corners, so those of SS, where skew and insertion are largest.
proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  expr {$arrival eq "" ? 0 : $arrival}
}
set earliest_clock 1e9
foreach clock_pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$arrival ne "" && $arrival < $earliest_clock} { set earliest_clock $arrival }
}
set skew_margin 10
set latest_clock [expr {min($earliest_clock + 80 - $skew_margin, 350 - $skew_margin)}]
puts [format "eco skew: earliest clk arrival %.1f ps, skew buffers may delay a register to %.1f ps" \
  $earliest_clock $latest_clock]
proc skew_fits {name pin} {
  expr {[pin_hold $pin] >= $::hold_margin && [input_hold $name $pin] >= $::hold_margin - 20
        && [launch_setup $name] >= $::setup_margin && [clock_arrival $name/CLK] <= $::latest_clock}
}
# a buffer ahead of the clock pin, by odb, so that it can be taken out again
set skew_count 0
proc skew_buffer {name} {
  set block [ord::get_db_block]
  set iterm [register_clock_iterm $name]
  set net [$iterm getNet]
  set buffer_name eco_skew_$::skew_count
  set net_name eco_skew_net_$::skew_count
  incr ::skew_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::skew_cells 0]] $buffer_name]
  set new_net [odb::dbNet_create $block $net_name]
  $new_net setSigType CLOCK
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm connect $new_net
  return $buffer
}
proc skew_unbuffer {name buffer} {
  set iterm [register_clock_iterm $name]
  set new_net [$iterm getNet]
  set net [[$buffer findITerm A] getNet]
  $iterm disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  $iterm connect $net
}
set skewed 0
set skew_seen {}
foreach end [setup_ends $setup_margin] {
  set pin [lindex $end 0]
  if {[get_pins -quiet $pin] eq ""} continue
  set name [get_full_name [[get_pins $pin] instance]]
  if {[dict exists $skew_seen $name]} continue
  dict set skew_seen $name 1
  if {[register_clock_iterm $name] eq "NULL" || ![skew_fits $name $pin]} continue
  set start_slack [capture_setup $pin]
  if {$start_slack >= $setup_margin} continue
  set buffers {}
  while {[llength $buffers] < 2 && [capture_setup $pin] < $setup_margin} {
    set buffer [skew_buffer $name]
    set fitting ""
    foreach master $skew_cells {
      replace_cell [$buffer getName] $master
      if {![skew_fits $name $pin]} break
      set fitting $master
      if {[capture_setup $pin] >= $setup_margin} break
    }
    if {$fitting eq ""} {
      skew_unbuffer $name $buffer
      break
    }
    replace_cell [$buffer getName] $fitting
    lappend buffers $buffer
  }
  foreach buffer $buffers {
    lappend changes [list skew [$buffer getName] - [[$buffer getMaster] getName] $name]
  }
  if {[llength $buffers]} { incr skewed }
  puts [format "eco skew: %s %.1f -> %.1f ps with %d clock buffers (hold %.1f there, %.1f at the other inputs, launched setup %.1f)" \
    $name $start_slack [capture_setup $pin] [llength $buffers] [pin_hold $pin] [input_hold $name $pin] [launch_setup $name]]
}
puts [format "eco skew: %d registers delayed, ss wns %.1f" $skewed [wns max ss]]

# setup: SLVT on the failing paths, then stronger cells, each undone where hold drops under the margin
set hold_before {}
set kept_back {}
for {set round 0} {$round < 20} {incr round} {
  set swapped {}
  foreach end [setup_ends $setup_margin] {
    foreach inst [lindex $end 1] {
      set faster [slvt_of [[$inst getMaster] getName]]
      if {$faster eq "" || [dict exists $kept_back [$inst getName]] || [dict exists $swapped $inst]} continue
      dict set swapped $inst $faster
    }
  }
  if {![dict size $swapped]} break
  dict for {inst faster} $swapped {
    dict set hold_before [$inst getName] [worst_hold $inst]
  }
  dict for {inst faster} $swapped {
    change vt $inst $faster
  }
  set undone 0
  foreach inst [dict keys $swapped] {
    set slack [worst_hold $inst]
    if {$slack < $hold_margin && $slack < [dict get $hold_before [$inst getName]]} {
      set index [lsearch -index 1 $changes [$inst getName]]
      replace_cell [$inst getName] [lindex $changes $index 2]
      set changes [lreplace $changes $index $index]
      dict set kept_back [$inst getName] 1
      incr undone
    }
  }
  puts [format "eco setup round %d: %d cells to SLVT, %d of them undone for hold, ss wns %.1f" $round \
    [dict size $swapped] $undone [wns max ss]]
}

set upsized 0
foreach end [setup_ends $setup_margin] {
  set endpoint [get_pins [lindex $end 0]]
  foreach inst [lindex $end 1] {
    set slack [get_property $endpoint slack_max]
    if {$slack >= $setup_margin || $upsized >= 200} break
    set stronger [lindex [stronger_of [[$inst getMaster] getName]] 0]
    if {$stronger eq ""} continue
    set before_wns [wns max ss]
    set hold [worst_hold $inst]
    change size $inst $stronger
    if {[get_property $endpoint slack_max] < $slack + 1.0 || [wns max ss] < $before_wns
        || ([worst_hold $inst] < $hold_margin && [worst_hold $inst] < $hold)} {
      undo $inst
    } else {
      incr upsized
    }
  }
}
puts [format "eco setup: %d cells upsized, ss wns %.1f" $upsized [wns max ss]]

# slew: a stronger driver, else a buffer halfway to the loads
set slew_buffers 0
set nets {}
foreach name [slew_pins $slew_margin] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne ""} { dict set nets [get_full_name $net] $net }
}
dict for {name net} $nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set port [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {![llength $driver] && [llength $port] == 1} {
    # An input port drives the net, through the SDC's driving cell, over the wire to its loads: a
    # buffer at the pin drives the wire. On the third pass this was the ring_clk input, whose net
    # runs 171 um from the west edge to the clock tree's first buffer.
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
    }
    set clock_port [expr {[get_full_name $port] in $sources}]
    set cell [expr {$clock_port ? "BUFx12f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_port -net_name eco_port_net
    set buffer [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
      -filter "direction==output"] instance]]
    lappend changes [list buffer [$buffer getName] - [[$buffer getMaster] getName] [llength $loads]]
    puts "eco slew: $name driven by port [get_full_name $port], [$buffer getName] at the pin before [llength $loads] loads"
    incr slew_buffers
    continue
  }
  if {[llength $driver] != 1 || [$driver is_top_level_port]} {
    puts "eco slew: net $name has no single cell driver, left as it is"
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set original [[$inst getMaster] getName]
  set mended 0
  foreach stronger [stronger_of $original] {
    change slew $inst $stronger
    set over [lmap pin [slew_pins $slew_margin] { if {[get_full_name [get_nets -quiet -of_objects [get_pins $pin]]] ne $name} continue; set pin }]
    if {![llength $over]} {
      set mended 1
      break
    }
    undo $inst
  }
  if {$mended} {
    puts "eco slew: $name driven by [$inst getName], $original -> [[$inst getMaster] getName]"
    continue
  }

  set loads [lmap pin [slew_pins $slew_margin] {
    set pin [get_pins $pin]
    if {[get_full_name [get_nets -quiet -of_objects $pin]] ne $name || [sta::pin_direction $pin] ne "input"} continue
    set pin
  }]
  if {![llength $loads]} continue

  # halfway between the driver and the loads, since the wire itself degrades the slew
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
  set load_x 0
  set load_y 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
    set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
  }
  set x [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]]
  set y [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  set buffer [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
    -filter "direction==output"] instance]]
  lappend changes [list buffer [$buffer getName] - [[$buffer getMaster] getName] [llength $loads]]
  puts "eco slew: $name driven by [$inst getName], [$buffer getName] before [llength $loads] loads"
  incr slew_buffers
}
puts "eco slew: [llength [lsearch -all -index 0 $changes slew]] drivers resized, $slew_buffers buffers"

# hold: delay cells at the endpoint, the smallest that meets the margin without breaking setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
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
    lappend changes [list hold [$cell getName] - [[$cell getMaster] getName] $name]
  }
  puts [format "eco hold: %s %.1f after %d delay cells" $name [get_property $endpoint slack_min] $count]
}
set_dont_use [get_lib_cells HB*]

report_slack repaired
if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
  puts "eco: ECO_EDITS_ONLY set, a trial of the edits; nothing written"
  exit 0
}
if {![llength $changes]} {
  global_route -end_incremental
  copy_route "no change found for the remaining misses"
}

# list of changes
set file [open $build/5_3_eco_changes.txt w]
foreach change $changes {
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

# new and resized cells placed; the others stay where they are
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

# rip up every net whose pins were added, resized or moved
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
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
# The clock trunk's nets (rule clock_trunk, flow/cts.tcl) are rerouted with the edited nets. In the
# fourth pass the incremental route kept three new slew-buffer nets 0.064 um from clk_east_0 and
# clk_center, whose rule asks 0.096 um, while its own report was clean: routed beside a trunk that
# was not being rerouted, a net was held only to the default spacing. The routing stage, which
# routes the trunk together with its neighbours, never left such a marker. Rerouting the trunk in
# the same detailed route gives the ECO the routing stage's conditions; its nets are few and long,
# and their new wiring is extracted and timed by the routing session and the final stage.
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
# a pin taken off its net and put back marks the net for the global router
foreach net [dict values $trunk] {
  if {[dict exists $touched [$net getName]]} continue
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental

# Detailed routing, fill, the database and the routed slack are the work of flow/eco_route.tcl, in a
# session of its own that reads the edited database. In start E of the third pass, detailed_route
# stopped on a pin without an access point (DRT-1231) after writing part of its first iteration, and a
# second call in the same session ended with 2,688 violations that its later iterations never
# touched. Here the edited database, never routed in detail, is written anew for each attempt.
# Where an attempt stops on DRT-1231, the wires of the nets that it names are destroyed too and one
# more attempt runs; any other failure, or violations left, fail the stage.
set ::env(ECO_DETAILED_ROUTE) [expr {[dict size $touched] ? 1 : 0}]
if {![dict size $touched]} {
  puts "eco: every change kept its footprint, detailed routing skipped"
}
proc route_in_session {attempt} {
  global build
  write_db $build/5_3_eco_edited.odb
  set log $build/5_3_eco_route_$attempt.log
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
lassign [route_in_session 1] failed log
if {$failed} {
  set blocked [blocked_nets $log]
  if {![dict size $blocked] || ![string match *DRT-1231* $log]} {
    puts stderr "eco: the routing session failed ($build/5_3_eco_route_1.log)"
    exit 1
  }
  puts "eco: detailed routing stopped on [dict size $blocked] nets without pin access, their wires rerouted"
  global_route -start_incremental
  destroy_wires [dict values $blocked]
  # a pin taken off its net and put back marks the net for the global router
  foreach net [dict values $blocked] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  lassign [route_in_session 2] failed log
  if {$failed} {
    puts stderr "eco: the second routing session failed ($build/5_3_eco_route_2.log)"
    exit 1
  }
}
file delete -force $build/5_3_eco_edited.odb
