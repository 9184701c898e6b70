set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/pfr_$mode.sdc
source [file join [file dirname [info script]] one_corner.tcl]

# Hold inside the block must leave room for flat timing at a top, which reads hold in an ASAP7 block
# up to 6 ps worse than the block alone. The limit applies at FF, after the 8 ps uncertainty.
set limit 6.0
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "no hold path found"
}
set slack [expr {[$worst slack] * 1e12}]
set endpoint [get_full_name [$worst pin]]
set under [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit]]
puts [format "hold_margin_ps %s %s %.1f at %s, %d endpoints under %.0f ps" $mode $corner $slack $endpoint \
  $under $limit]
exit [expr {$corner eq "ff" && $slack < $limit}]
