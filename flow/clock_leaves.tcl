# Leaf reach of the clock tree, shared by the clock stage (flow/cts.tcl) and the ECO stage
# (flow/eco.tcl). A leaf net whose buffer stands far from some of its registers drives a long wire,
# and the clock slew at those registers exceeds the limit (60 ps at TT). The tree builder bounds its
# sink clusters only as a guide, so the flow bounds them itself: a far register moves to a leaf of
# the same clock domain whose buffer stands near it, or, where there is none, the far registers of
# a leaf get a buffer of their own beside them, of the leaf buffer's cell and hung on the leaf
# buffer's own input net. Either way they stay at the tree's last level, one buffer below the same
# parent, and arrive with the leaf's siblings, not a stage later, so the skew budget holds.

proc leaf_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc leaf_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the input pin of a register's clock: a sequential cell that is no clock gate and no macro
proc leaf_register_pin {iterm} {
  if {![$iterm isInputSignal]} { return 0 }
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# The clock domain of a net: the first driver up the tree that is no buffer, a clock gate by its
# instance or a port by its name. Registers of one domain take the same clock edges on any of its
# leaves.
proc leaf_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "inst [$inst getName]" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Leaves: clock nets driven by a buffer that clock at least one register and no macro. Each entry
# is {net buffer domain x y}, the buffer's output pin giving the place.
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[leaf_register_pin $iterm]} {
        incr registers
      } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
    if {$driver eq "" || !$registers || $macros} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    lappend leaves [list $net $buffer [leaf_domain $net] {*}[leaf_location $driver]]
  }
  return $leaves
}

# A buffer of the leaf buffer's cell at the centre of the pins, on the leaf buffer's input net, and
# the pins moved to its output. Returns the new instance.
proc leaf_sibling {buffer pins name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [leaf_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set master [$buffer getMaster]
  set sibling [odb::dbInst_create $block $master $name]
  $sibling setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $sibling setPlacementStatus PLACED
  [$sibling findITerm A] connect [[$buffer findITerm A] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$sibling findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  return $sibling
}

# Every register further than $reach um from its leaf buffer: to the nearest leaf buffer of its
# domain within $reach that clocks fewer than $most registers, else with the other far registers
# of its leaf to a sibling buffer. Returns {moved siblings} and prints each change.
proc bound_leaves {reach most prefix} {
  set leaves [leaf_nets]
  set loads {}
  foreach leaf $leaves {
    set net [lindex $leaf 0]
    dict set loads [$net getName] [llength [lmap iterm [$net getITerms] {expr {[leaf_register_pin $iterm] ? $iterm : [continue]}}]]
  }
  set moved 0
  set siblings 0
  set worst 0.0
  foreach leaf $leaves {
    lassign $leaf net buffer domain x y
    set far {}
    foreach iterm [$net getITerms] {
      if {![leaf_register_pin $iterm]} continue
      set distance [leaf_distance [list $x $y] [leaf_location $iterm]]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $reach} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set left {}
    foreach iterm $far {
      set place [leaf_location $iterm]
      set best ""
      set best_distance $reach
      foreach other $leaves {
        lassign $other other_net other_buffer other_domain other_x other_y
        if {$other_net eq $net || $other_domain ne $domain || $domain eq ""} continue
        if {[dict get $loads [$other_net getName]] >= $most} continue
        set distance [leaf_distance $place [list $other_x $other_y]]
        if {$distance <= $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend left $iterm
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $best
      dict incr loads [$best getName]
      dict incr loads [$net getName] -1
      incr moved
      puts [format "clock leaves: %s from %s to %s, %.1f um from its buffer" $name [$net getName] [$best getName] $best_distance]
    }
    if {[llength $left]} {
      set sibling [leaf_sibling $buffer $left ${prefix}_$siblings]
      incr siblings
      puts [format "clock leaves: %s beside %d registers of %s, hung on %s" [$sibling getName] [llength $left] \
        [$net getName] [[[$buffer findITerm A] getNet] getName]]
    }
  }
  puts [format "clock leaves: farthest register %.1f um from its leaf buffer, %d moved to another leaf, %d sibling buffers" $worst $moved $siblings]
  return [list $moved $siblings]
}
