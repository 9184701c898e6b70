set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $platform/liberty_suppressions.tcl

# libraries at the slow and fast corners
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
