source flow/common.tcl

# Hold is checked again on the ECO stage's routed and extracted result. The first session times its
# edits on the parasitics from before them, so a net that it reroutes keeps its old wire there, and a
# shorter new route speeds up every other path through that net. Endpoints under the margin here get
# delay cells and one more routing.
read_db $build/5_3_eco.odb
set eco_spef $build/5_3_eco.spef
source flow/eco_timing.tcl
source flow/eco_edit.tcl

set setup_margin 10
set hold_margin 12

report_slack recheck
set ends [hold_ends $hold_margin]
puts "eco recheck: [llength $ends] hold endpoints under $hold_margin ps"
if {![llength $ends]} {
  puts "eco recheck: 5_3_eco.odb kept as it is"
  exit 0
}

remove_fillers
set before [cell_places]
global_route -start_incremental
repair_hold $hold_margin $setup_margin
report_slack repaired
if {![llength $changes]} {
  puts "eco recheck: no delay cell fits, 5_3_eco.odb kept as it is"
  exit 0
}

write_changes $build/5_3_eco_changes.txt a
set moving [place_edits $before]
set ::env(ECO_DETAILED_ROUTE) [expr {[unroute_edits $before $moving] ? 1 : 0}]
route_edits eco_recheck
