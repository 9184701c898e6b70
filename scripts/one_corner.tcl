# One corner a session, as sign-off times it, so that no figure takes another corner's delays: the
# kit's libraries and the macros' views at $corner, the database CHECK_DB, the SDC named by $sdc,
# the parasitics SPEF, and the clocks propagated. The sourcing script sets corner and sdc.
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]
source $platform/liberty_suppressions.tcl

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
read_sdc $sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
