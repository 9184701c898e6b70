# synchronizer and reset synchronizer stages stay plain flops and off the chains
proc scan_excluded {name} {
  return [regexp {(^|[./])u_(reset_)?sync} $name]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  global clock_source_of
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[info exists clock_source_of($name)]} {
    return $clock_source_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set source [clock_source [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set source [clock_source [$inst findITerm A]]
    }
  }
  set clock_source_of($name) $source
  return $source
}

# replace every plain rising-edge flop by the scan flop of the same drive and threshold; SDFH has the
# same QN = !D function as DFFHQN when SE is low, so no data path changes
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
}

# net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the RTL ties scan outputs low through a port buffer; that buffer now takes the end of the chain
proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  foreach driver [$old getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_unloaded_ties $tie_net
      return
    }
    if {[string match TIE* $master]} {
      $port disconnect
      $port connect $net
      remove_unloaded_ties $old

      # a tie net that still drives logic keeps the port's name, which write_verilog joins to the port
      if {[$block findNet $name] ne "NULL" && [[$block findNet $name] getBTerms] eq ""} {
        [$block findNet $name] rename "${name}_tie"
      }
      return
    }
  }
  error "scan: $name is driven by neither a tie cell nor a port buffer"
}

proc remove_unloaded_ties {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# chains by location: equal bands from south to north, each run east along its upper half and back west
# along its lower half, so that both ends of every chain lie at the west edge beside the scan ports
proc order_chains {flops count} {
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set band [lrange $flops [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -real -index 1 [lrange $band $half end]]
    set west [lsort -real -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    lappend chains [concat $east $west]
  }
  return $chains
}

proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set flops(clk) {}
  set flops(ring_clk) {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
      error "scan: [$inst getName] is clocked from '$clock', neither clk nor ring_clk"
    }
    set box [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set chains [concat [order_chains $flops(clk) 15] [order_chains $flops(ring_clk) 1]]

  set out [open $report w]
  set index 0
  foreach chain $chains {
    set clock [expr {$index < 15 ? "clk" : "ring_clk"}]
    set net [port_net "scan_in\[$index\]"]
    set names {}
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      lappend names [$inst getName]
    }
    drive_scan_out "scan_out\[$index\]" $net
    puts "scan: chain $index on $clock, [llength $chain] flops"
    puts $out "chain $index $clock [llength $chain] [join $names { }]"
    incr index
  }
  close $out
}
