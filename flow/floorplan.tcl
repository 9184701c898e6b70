source flow/common.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design pfr_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area against the core, which is twice as wide as tall
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
# The outline is fixed at RTL freeze, where the synthesized area gave 52.95%.
set core_height 194.13
set core_width [expr {2 * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

# the two parity tiers need 170 um of core height
if {$core_height < 170.0} {
  puts "floorplan: core height [format %.3f $core_height] um is under 170 um, the parity tiers do not fit"
  exit 1
}

# die keeps the same aspect ratio with a margin of four rows
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Macros go on placement sites, in core coordinates, and then move up to 36 nm toward the core's
# middle so that their M4 pins are centred on M4 tracks. The detailed router finds no path into a pin
# between tracks (DRT-0255).
proc place_fixed {inst x y orient} {
  global margin_x margin_y site_width row_height dbu core_height
  set x [expr {$margin_x + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$margin_y + floor($y / $row_height + 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set pin [$inst findITerm "rd_out\[0\]"]
  set centre [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  set track_offset [expr {round(0.012 * $dbu)}]
  set shift [expr {($track_offset - $centre) % $track_pitch}]
  if {$shift > 0 && $y > $margin_y + $core_height / 2} {
    set shift [expr {$shift - $track_pitch}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu) + $shift}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-60s %-4s at %8.3f %8.3f" [$inst getName] $orient $x [expr {$y + $shift / double($dbu)}]]
}

set parity {}
set descriptor {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {bank\W*(\d).*slice\W*(\d)} $name -> bank slice]} {
        error "floorplan: parity macro $name has no bank and slice in its name"
      }
      dict set parity $bank $slice $inst
    }
    fakeram_256x64 {
      if {![regexp {u_word_(a|b)} $name -> word]} {
        error "floorplan: descriptor macro $name is neither word a nor word b"
      }
      dict set descriptor $word $inst
    }
    fakeram7_256x32 { set bitmap $inst }
    fakeram7_64x28 { set spares $inst }
  }
}

# parity banks: four columns in the east, bank 0 at the west. Each tier's two macros face each other
# across the bank channel with their pins, and their clock pins point at the middle of the core.
set parity_width 16.72
set parity_height 84.0

# pitches are whole sites, so that columns stay back to back after snapping
set left_to_right [expr {ceil(($parity_width + 16.0) / $site_width) * $site_width}]
set column_pitch [expr {ceil(($left_to_right + $parity_width) / $site_width) * $site_width}]
set parity_west [expr {floor(($core_width - 3 * $column_pitch - $left_to_right - $parity_width) / $site_width) * $site_width}]
set north_y [expr {$core_height - $parity_height}]
foreach bank {0 1 2 3} {
  set left [expr {$parity_west + $bank * $column_pitch}]
  set right [expr {$left + $left_to_right}]
  place_fixed [dict get $parity $bank 0] $left 0 MY
  place_fixed [dict get $parity $bank 1] $right 0 R0
  place_fixed [dict get $parity $bank 2] $left $north_y R180
  place_fixed [dict get $parity $bank 3] $right $north_y MX
}

# descriptor words stacked on the south edge, back to back with bank 0, pins facing the west logic
set parity_west [expr {[[[dict get $parity 0 0] getBBox] xMin] / double($dbu) - $margin_x}]
set descriptor_x [expr {$parity_west - 16.72}]
place_fixed [dict get $descriptor a] $descriptor_x 0 R0
place_fixed [dict get $descriptor b] $descriptor_x [expr {42.0 + $row_height}] MX

# bitmap on the north edge and spare lists below it, back to back with bank 0. The spare lists sit
# across the chip's supply row below the bitmap (rows 40 um apart from 20 um above the core's edge,
# as in the sources of signoff/pfr.toml), which keeps the static drop at this small macro in bounds.
set bitmap_y [expr {$core_height - 42.0}]
place_fixed $bitmap [expr {$parity_west - 8.36}] $bitmap_y MX
set feed_y [expr {20.0 + 40.0 * floor(($bitmap_y - 23.0) / 40.0)}]
place_fixed $spares [expr {$parity_west - 14.63}] [expr {$feed_y - 3.0}] R0

# rows end 2 um from every macro, and taps go at most 25 um apart
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# keep cells out of the gap between the parity tiers, where no pins are
set gap_bottom [expr {$margin_y + $parity_height}]
set gap_top [expr {$margin_y + floor($north_y / $row_height + 1e-6) * $row_height}]
foreach bank {0 1 2 3} {
  foreach slice {0 1} {
    set box [[dict get $parity $bank $slice] getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [expr {round($gap_bottom * $dbu)}] \
      [$box xMax] [expr {round($gap_top * $dbu)}]]
    $blockage setSoft
  }
}

# pins
source flow/pins.tcl

write_db $build/2_1_floorplan.odb
