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

# A non-default rule's spacing is raised to the LEF's spacing table value for its width before
# anything is rerouted, because the incremental router holds neighbours only to the rule itself.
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
source flow/eco_edit.tcl

# margins
# No TT libraries are loaded here, so the FF margin covers TT, where hold reads better than at FF.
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

# the stage edits only where something fails, and then repairs to the margins
report_slack before
set setup_failing [llength [setup_ends 0]]
set hold_failing [llength [hold_ends 0]]
set slew_failing [llength [slew_pins 0]]
set clock_slew_failing [llength [clock_slew_pins]]
puts "eco: $setup_failing setup endpoints failing at ss, $hold_failing hold endpoints failing, $slew_failing pins over slew, $clock_slew_failing clock pins over [format %.0f $clock_slew_limit] ps"

proc copy_route {reason} {
  global build
  puts "eco: $reason, 5_route.odb copied to 5_3_eco.odb unchanged"
  # the copies are dated now, since file copy keeps the old date and make would run the stage again
  foreach suffix {odb def} {
    file copy -force $build/5_route.$suffix $build/5_3_eco.$suffix
    file mtime $build/5_3_eco.$suffix [clock seconds]
  }
  file copy -force $build/5_3_eco_routed.spef $build/5_3_eco.spef
  set file [open $build/5_3_eco_changes.txt w]
  puts $file "no change: $reason"
  close $file
  exit 0
}
if {$setup_failing == 0 && $hold_failing == 0 && $slew_failing == 0 && $clock_slew_failing == 0} {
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

remove_fillers
set before [cell_places]

# grt follows each edit from here; a cell swap without it crashes in the router's callback
global_route -start_incremental

# Clock pins over the slew limit: the leaf wire that reaches them makes the slew. Their registers
# get a buffer of the leaf buffer's cell beside them, hung on the leaf buffer's own input net
# (flow/clock_leaves.tcl), so that they stay at the tree's last level and arrive with the leaf's
# other registers; a buffer in series with the leaf would delay them by a stage and spend the skew
# budget. The leaf buffers are kept to be rerouted with the edits, since their nets lose those
# pins. It comes first, so that the later steps time the new arrivals.
source flow/clock_leaves.tcl
set clock_buffers 0
set clock_leaf_buffers {}
set clock_nets {}
foreach pin [clock_slew_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend clock_nets [[$iterm getNet] getName] $iterm
}
dict for {name loads} $clock_nets {
  set driver ""
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts "eco clock slew: $name has no buffer as its driver, left as it is"
    continue
  }
  set buffer [leaf_sibling $driver $loads eco_clock_$clock_buffers]
  lappend clock_leaf_buffers [$driver getName]
  lappend changes [list buffer [$buffer getName] - [[$buffer getMaster] getName] [llength $loads]]
  puts "eco clock slew: $name, [$buffer getName] beside [llength $loads] loads, hung on [[[$driver findITerm A] getNet] getName]"
  incr clock_buffers
}
puts "eco clock slew: $clock_buffers buffers, [llength [clock_slew_pins]] clock pins still over"

# Setup is mended by useful skew first, where a capturing branch of the tree arrives before the
# launching one. A buffer ahead of the register's clock pin delays its capture edge, at most two of
# them. Nothing is kept that brings hold at the failing input, or setup on the paths that the
# register launches, under its margin. The register's scan input and enable may drop to 20 ps under
# the hold margin, because the hold step puts delay cells there and their setup slack is wide.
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
# The skew buffers keep 80 ps of skew over every clk sink, macro pins included, and 350 ps of
# insertion delay. Arrivals are the latest rising ones over both corners, so those of SS.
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
    # a port's driving cell is the SDC's, so a buffer at the pin drives the long wire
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

repair_hold $hold_margin $setup_margin

report_slack repaired
if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
  puts "eco: ECO_EDITS_ONLY set, a trial of the edits; nothing written"
  exit 0
}
if {![llength $changes]} {
  global_route -end_incremental
  copy_route "no change found for the remaining misses"
}

write_changes $build/5_3_eco_changes.txt w
set moving [place_edits $before]
foreach name $clock_leaf_buffers { dict set moving $name 1 }
set touched [unroute_edits $before $moving]

set ::env(ECO_DETAILED_ROUTE) [expr {$touched ? 1 : 0}]
if {!$touched} {
  puts "eco: every change kept its footprint, detailed routing skipped"
}
route_edits eco
