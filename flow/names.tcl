# Verilog names one object per name. The scan stage leaves the tie-low net that drove scan_out[0]
# before stitching under the port's name, which write_verilog joins to the port, and buffers named
# like their output net make instance and wire names clash.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$block findNet [$port getName]]
  if {$net ne "NULL" && $net ne [$port getNet]} {
    $net rename "[$port getName]_tie"
    puts "names: net [$port getName] is not on its port, renamed [$net getName]"
  }
}
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
    incr renamed
  }
}
puts "names: $renamed cells renamed away from net names"
