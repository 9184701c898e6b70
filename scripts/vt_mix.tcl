read_db $::env(CHECK_DB)

set limit 35.0
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$total == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * $slvt / $total}]
puts [format "slvt_cells_pct %.1f (%d of %d cells, limit %.0f)" $share $slvt $total $limit]
exit [expr {$share > $limit}]
