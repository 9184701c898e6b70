set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [string toupper $corner]
set mode $::env(MODE)
source $platform/liberty_suppressions.tcl

# one corner a session, as sign-off times it
define_corners $corner
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/pfr_$mode.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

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
