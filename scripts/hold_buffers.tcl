read_db $::env(CHECK_DB)

# hold cells are the flow's own: hold_macro_* from the clock stage, hold* from repair_timing -hold and
# eco_hold* from the ECO stage
set limit 10.0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|eco_hold)} [$inst getName]]} {
    if {![regexp {^(HB|BUF)} [$master getName]]} {
      error "[$inst getName] is named as a hold cell but is a [$master getName]"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  error "no standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffer_area_pct %.2f (%d cells, %.1f of %.1f um2, limit %.0f)" $share $hold_count $hold_area $cell_area $limit]
exit [expr {$share >= $limit}]
