source flow/common.tcl
read_db $build/3_place.odb
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The tree is balanced on these estimates, and everything above the leaves routes on M6 and M7. An M5
# estimate times the trunk far slower than extracted, and branches with less trunk wire than the
# latest one then end after it once routed.
set_wire_rc -clock -layer M6
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# bank channels
set bank_channels {}
set bank_west 1e9
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macro_clock_pins [$inst findITerm clk]
  if {[$master getName] ne "fakeram_256x128"} continue
  if {![regexp {bank\W*(\d).*slice\W*(\d)} [$inst getName] -> bank slice]} continue
  set box [$inst getBBox]
  dict set parity $bank $slice $box
  set bank_west [expr {min($bank_west, [$box xMin] / double($dbu))}]
}
if {[dict size $parity] != 4} {
  error "found [dict size $parity] parity banks, expected 4"
}
foreach bank [lsort -integer [dict keys $parity]] {
  set south_left [dict get $parity $bank 0]
  set south_right [dict get $parity $bank 1]
  set north_left [dict get $parity $bank 2]
  set x [expr {([$south_left xMax] + [$south_right xMin]) / 2.0 / $dbu}]
  set y [expr {([$south_left yMax] + [$north_left yMin]) / 2.0 / $dbu}]
  lappend bank_channels [list $x $y]
}
set middle_y [lindex $bank_channels 0 1]

# tree buffers
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL

proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$block findNet $input]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $name
}

# trunk from the corner pin to the central driver
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set center_x [expr {$bank_west - 3.0}]
set entry_x [expr {$core_x0 + 4.0}]
set entry_y [expr {$core_y0 + 4.0}]

set sinks {}
foreach iterm [$port_net getITerms] {
  set cell [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal] || !([$cell isBlock] || [$cell isSequential] || [string match ICG* [$cell getName]])} {
    error "clk drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no register, gate or macro"
  }
  lappend sinks $iterm
}
foreach iterm $sinks { $iterm disconnect }

add_buffer clk_trunk_0 $trunk_buffer [$port_net getName] $entry_x $entry_y
add_buffer clk_trunk_1 $trunk_buffer clk_trunk_0 [expr {($entry_x + $center_x) / 2}] [expr {($entry_y + $middle_y) / 2}]
add_buffer clk_center $trunk_buffer clk_trunk_1 $center_x $middle_y

# east branch over the bank channels
# The central driver feeds both branch buffers without a middle level, and the balancing that follows
# makes up for the unequal wire.
set channel_x [lmap channel $bank_channels {lindex $channel 0}]
add_buffer clk_east_0 $trunk_buffer clk_center [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}] $middle_y
add_buffer clk_east_1 $trunk_buffer clk_center [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2}] $middle_y
set taps {}
foreach bank {0 1 2 3} {
  lassign [lindex $bank_channels $bank] x y
  lappend taps [add_buffer clk_bank_$bank $tap_buffer clk_east_[expr {$bank / 2}] $x $y] $x $y
}

# west branch to the control region's quadrants
# The branch buffers hang on the trunk's middle buffer, which stands in the control region, so that the
# control taps are not fed through the central driver and back.
set west_x [expr {($core_x0 + $bank_west) / 2}]
set quarter_x [expr {($bank_west - $core_x0) / 4}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]
add_buffer clk_west_0 $trunk_buffer clk_trunk_1 [expr {$west_x - $quarter_x}] $middle_y
add_buffer clk_west_1 $trunk_buffer clk_trunk_1 [expr {$west_x + $quarter_x}] $middle_y
foreach {index side_x side_y} {0 -1 -1  1 -1 1  2 1 -1  3 1 1} {
  set x [expr {$west_x + $side_x * $quarter_x}]
  set y [expr {($core_y0 + $core_y1) / 2 + $side_y * $quarter_y}]
  lappend taps [add_buffer clk_control_$index $tap_buffer clk_west_[expr {$index / 2}] $x $y] $x $y
}

# Trunk and branch wires take three times the minimum width, since the rules forbid an even multiple
# of it on M6 and M7 (M6.W.3, M7.W.3). They take three times the minimum spacing as well, because the
# LEF's spacing table asks 0.072 um beside any wire wider than 0.033 um, and the router holds other
# nets only to the rule's own spacing while sign-off holds them to the table.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *3}
set trunk_nets [list [$port_net getName] clk_trunk_0 clk_trunk_1 clk_center clk_east_0 clk_east_1 clk_west_0 clk_west_1]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

proc nearest_tap {x y} {
  global taps bank_west
  set best ""
  set best_distance 1e9
  foreach {tap tap_x tap_y} $taps {
    if {($x >= $bank_west) != [string match clk_bank_* $tap]} continue
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each clock gate is cloned once for every tap region that its registers fall in, so that a gate's
# tree is no wider than a tap's. A gate over two quadrants builds a tree deep enough to set the
# block's latest arrival. A clone sits at the centre of its registers and shares the gate's enable
# and test enable.
# In the bank region the gates and the macro leaf hang on the branch buffer above the tap, where their
# own delay stands in for the tap's, and the tap drives the bank's free registers alone. In the
# control region they hang on a second buffer beside the tap, because their wires delay whatever
# else their driver feeds, the other taps of a branch buffer or the free branches of a tap.
proc hang_point {tap} {
  global taps tap_buffer
  regexp {(\d)$} $tap -> index
  if {[string match clk_bank_* $tap]} {
    return clk_east_[expr {$index / 2}]
  }
  if {[[ord::get_db_block] findInst ${tap}_gates] eq "NULL"} {
    lassign [lrange $taps [expr {[lsearch -exact $taps $tap] + 1}] end] x y
    add_buffer ${tap}_gates $tap_buffer clk_west_[expr {$index / 2}] $x $y
  }
  return ${tap}_gates
}

proc region {x y} {
  global taps
  set tap [nearest_tap $x $y]
  if {![string match clk_control_* $tap]} {
    return $tap
  }
  set tap_index [expr {[lsearch -exact $taps $tap] + 1}]
  set tap_x [lindex $taps $tap_index]
  set tap_y [lindex $taps [expr {$tap_index + 1}]]
  return ${tap}_[expr {($x >= $tap_x) * 2 + ($y >= $tap_y)}]
}

proc centre {pins} {
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [location $pin] 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [location $pin] 1}]] / [llength $pins]}]
  return [list $x $y]
}

set smallest_clone 16
set tree_nets {}
set clone_count 0
foreach iterm $sinks {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue

  # gates drive the first level of their tree directly, so they take the fastest threshold voltage
  set master [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$gate getMaster] getName] _SL]]
  $gate swapMaster $master

  set gated [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach load [$gated getITerms] {
    if {[$load isInputSignal]} { dict lappend groups [region {*}[location $load]] $load }
  }

  # regions with few registers join the nearest larger one
  set large [dict filter $groups script {key pins} {expr {[llength $pins] >= $smallest_clone}}]
  if {[dict size $large] == 0} {
    set large [dict create all [concat {*}[dict values $groups]]]
  }
  dict for {key pins} $groups {
    if {[dict exists $large $key]} continue
    lassign [centre $pins] x y
    set best ""
    set best_distance 1e9
    dict for {other other_pins} $large {
      lassign [centre $other_pins] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    dict lappend large $best {*}$pins
  }

  # the largest region keeps the gate itself
  set sizes [lmap {key pins} $large {list [llength $pins] $key}]
  set index 0
  foreach size [lsort -integer -decreasing -index 0 $sizes] {
    set pins [dict get $large [lindex $size 1]]
    if {$index == 0} {
      set clone $gate
      set clone_net $gated
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
      set clone_net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach pin $pins {
        $pin disconnect
        $pin connect $clone_net
      }
      $clone setPlacementStatus PLACED
      incr clone_count
    }
    lassign [centre $pins] x y
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set clock_pin [$clone findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
    $clock_pin connect [$block findNet [hang_point [nearest_tap $x $y]]]
    lappend tree_nets [$clone_net getName]
    incr index
  }
}
puts "clock gate clones: $clone_count"

# A control tap serves several thousand registers, too many for one shallow tree, so its registers are
# split by the tap's quadrants into four free branches, each with a buffer at its centre.
set free_buffer BUFx12f_ASAP7_75t_SL
set macro_buffer BUFx12f_ASAP7_75t_SL
set macro_leaves {}
set free_groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  lassign [location $iterm] x y
  set tap [nearest_tap $x $y]
  if {$iterm in $macro_clock_pins} {
    dict lappend macro_leaves $tap $iterm
    continue
  }
  regsub {^(clk_control_\d)} [region $x $y] {\1_free} group
  dict lappend free_groups $group $iterm
}
dict for {group pins} $free_groups {
  if {[string match clk_bank_* $group]} {
    lappend tree_nets $group
  } else {
    regexp {^(clk_control_\d)_free} $group -> tap
    lappend tree_nets [add_buffer $group $free_buffer $tap {*}[centre $pins]]
  }
  foreach pin $pins {
    $pin connect [$block findNet $group]
  }
}
dict for {tap pins} $macro_leaves {
  add_buffer ${tap}_macro $macro_buffer [hang_point $tap] {*}[centre $pins]
  foreach pin $pins {
    $pin connect [$block findNet ${tap}_macro]
  }
}

# The ring's output registers sit at the west edge beside their ports, far from the ring node, and a
# leaf shared between both drives a long wire with a clock slew over the limit. The edge registers get
# a buffer of their own beside them.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_nets [list [$ring_net getName]]
set edge_pins {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[lindex [location $iterm] 0] < $core_x0 + 20.0} {
    lappend edge_pins $iterm
  }
}
if {[llength $edge_pins] > 0} {
  add_buffer ring_clk_edge $free_buffer [$ring_net getName] {*}[centre $edge_pins]
  foreach pin $edge_pins {
    $pin disconnect
    $pin connect [$block findNet ring_clk_edge]
  }
  lappend ring_nets ring_clk_edge
  puts "ring_clk registers at the west edge: [llength $edge_pins]"
}

clock_tree_synthesis -clk_nets [join [concat $tree_nets $ring_nets]] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 -apply_ndr none

# The tree builder moves the driver of each net to the root of its tree, which takes the bank taps off
# the channel mid-points of the H-tree, so they go back.
foreach {tap x y} $taps {
  set inst [$block findInst $tap]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu) - $height / 2}]
}

# The tree builder starts each net with a root buffer beside the net's driver, a stage that does no
# work. It is taken out, and the driver takes the first level.
set root_count 0
foreach name $tree_nets {
  set net [$block findNet $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  set root_net [[$root findITerm Y] getNet]
  set first_level [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $root
  foreach iterm $first_level {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $root_net
  incr root_count
}
puts "root buffers taken out: $root_count"

# Leaves bounded to a reach of 30 um, ahead of the balancing, which then times the leaves as they
# stand (flow/clock_leaves.tcl). A register moves to another leaf only where that leaf clocks fewer
# than 20, four more than the builder's clusters.
source flow/clock_leaves.tcl
bound_leaves 30.0 20 clk_leaf_bound

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers and macros below a clock pin, through the tree's buffers
proc branch_sinks {iterm} {
  set found {}
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match ICG* $master]} {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend found {*}[branch_sinks $load] }
      }
    }
  } else {
    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $found
}

# latest rising arrival at slow corner, in ps
proc latest_arrival {pins} {
  sta::worst_slack_cmd max
  set latest -1e9
  foreach name $pins {
    set pin [get_pins $name]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ ss \^max clk } [$path tag]]} {
        set latest [expr {max($latest, [$path arrival] * 1e12)}]
      }
    }
    $paths finish
  }
  return $latest
}

# branches to balance: everything hung on a branch buffer or a control tap and its second buffer
set control_taps [lmap inst [$block getInsts] {expr {[regexp {^clk_control_\d(_gates)?$} [$inst getName]] ? [$inst getName] : [continue]}}]
set branches {}
foreach net [concat {clk_east_0 clk_east_1 clk_west_0 clk_west_1} $control_taps] {
  foreach iterm [[$block findNet $net] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $control_taps} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set branches $name [branch_sinks $iterm]
  }
}
set target -1e9
dict for {root pins} $branches {
  set arrival [latest_arrival $pins]
  puts "branch $root before balancing: [format %.1f $arrival] ps"
  if {![string match *_macro/A $root]} {
    set target [expr {max($target, $arrival)}]
  }
}
puts "latest register arrival at ss: [format %.1f $target] ps"

# delay cells ahead of early branches; macro leaves aim a little before the registers to help the macros' input hold.
# A first pass adds a cell for every 20 ps of a branch's gap beyond 15 ps (BUFx2 at SS), and later passes
# one more where the gap still exceeds three quarters of what the branch's own cells gave, or 30 ps on a
# branch without one. The first cell carries the branch's input wire, and one in front of a gate drives
# its 6 fF clock pin, so such cells take well over 20 ps. The tree is timed once a pass, because timing
# it after every single cell is too slow at this size.
set delay_buffer BUFx2_ASAP7_75t_L
set macro_advance 15.0
set cell_delay 20.0
set delay_count 0
set cells {}
set unbalanced {}
for {set pass 0} {$pass < 8} {incr pass} {
  set added 0
  dict for {root pins} $branches {
    set aim [expr {[string match *_macro/A $root] ? $target - $macro_advance : $target}]
    set arrival [latest_arrival $pins]
    if {$pass == 0} {
      dict set unbalanced $root $arrival
      set count [expr {max(0, int(($aim - $arrival - 15.0) / $cell_delay))}]
    } elseif {[dict exists $cells $root]} {
      set step [expr {($arrival - [dict get $unbalanced $root]) / [dict get $cells $root]}]
      set count [expr {$aim - $arrival > 0.75 * $step}]
    } else {
      set count [expr {$aim - $arrival > 30.0}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root] \
        -buffer_name clk_delay_$delay_count -net_name clk_delay_$delay_count
      dict incr cells $root
      incr delay_count
      incr added
    }
  }
  if {$added == 0} break
  estimate_parasitics -placement
}
dict for {root pins} $branches {
  puts "branch $root: [format %.1f [latest_arrival $pins]] ps"
}
puts "delay cells in the tree: $delay_count"

# Delay cells take the wide rule of the branch net that they were inserted on. Their nets are a few um
# long and sit among the banks' hold buffers, where global routing stalls on the wide rule before it
# drops it, so they route as ordinary clock nets.
foreach net [$block getNets] {
  if {[string match clk_delay_* [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and slew at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 5

# macro input hold, then the rest; delay cells are free for this step only
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
set hold_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack > 15.0} continue
    lappend hold_pins $pin
  }
}
set hold_count 0
foreach pin $hold_pins {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name hold_macro_$hold_count -net_name hold_macro_$hold_count
  incr hold_count
}
puts "delay cells at macro inputs: $hold_count"
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -allow_setup_violations
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {ss ff} {
  puts [format "cts %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
# clock pins over the clock slew limit, 60 ps at TT, read at SS on placement estimates
set clock_slews [lmap pin [get_pins -quiet -hierarchical */CLK] {get_property $pin slew_max}]
set clock_slews [lsort -real -decreasing [lmap slew $clock_slews {expr {$slew eq "" ? [continue] : $slew}}]]
puts [format "cts clock slew at ss: worst %.1f ps, %d clock pins over 60 ps" [lindex $clock_slews 0] \
  [llength [lmap slew $clock_slews {expr {$slew > 60.0 ? $slew : [continue]}}]]]
report_checks -scenes ss -path_delay max -format full_clock_expanded
report_clock_latency -clock clk
write_db $build/4_cts.odb
