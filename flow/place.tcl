source flow/common.tcl
read_db $::env(BUILD)/3_1_global.odb
read_sdc constraints/pfr_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# pin position in microns
proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# groups of at most size points {item x y}, halved across the longer side
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [split_groups [lrange $points 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $points $half end] $size]]
}

# placed buffer tree below a net: leaf buffers at the centre of each group of loads, then levels of
# node buffers over groups of branch pins, until the net drives branch pins or fewer
proc buffer_tree {net leaf_size branch leaf_master node_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [list $iterm {*}[pin_location $iterm]]
    }
  }
  set master [[ord::get_db] findMaster $leaf_master]
  set size $leaf_size
  set count 0
  set levels 0
  while {[llength $points] > $branch} {
    set next {}
    foreach group [split_groups $points $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set name "fanout_[incr ::fanout_count]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $output
      }
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set points $next
    set master [[ord::get_db] findMaster $node_master]
    set size $branch
    incr levels
  }
  puts "fanout: [$net getName] buffered by $count cells in $levels levels"
}

# Repair buffers a net with many loads, such as the synchronized core reset or a descriptor age bit
# that reaches every entry, as a slow chain across the die. Such nets get a placed tree first.
remove_buffers
set ::fanout_count 0
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      set clocked 1
    }
  }
  if {$loads > 32 && !$clocked} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  buffer_tree $net 24 6 BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}

# electrical and setup repair, then legal placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
puts [format "repair: setup wns %.1f tns %.1f at ss before timing repair" [worst_slack -max -scene ss] [total_negative_slack -max -scene ss]]
repair_timing -setup -setup_margin 0 -repair_tns 50 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD)/3_place.odb

# timing at both corners
estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_checks -scenes $corner -path_delay min -group_path_count 3
  puts [format "timing: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -scenes ss -path_delay max -format end -group_path_count 30
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
