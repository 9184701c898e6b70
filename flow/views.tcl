set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set corner $::env(CORNER)
set_thread_count 8
source $platform/liberty_suppressions.tcl

# one corner a session, so that the fast view never takes the slow corner's clock-to-output
set tag [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
file mkdir $build/views

# abstract, netlist, parasitics, layout and constraints once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/pfr_top.lef
  write_verilog $build/views/pfr_top.v
  file copy -force $build/6_final.spef $build/views/pfr_top.spef
  file copy -force $build/6_final.gds $build/views/pfr_top.gds
  foreach mode {func shift} {
    file copy -force constraints/pfr_$mode.sdc $build/views/pfr_top_$mode.sdc
  }
}

# the view's SDC leaves out the port driver, which write_timing_model would count into every arc
set ::clock_tree_built 1
set source [open constraints/pfr_func.sdc]
set view_sdc [open $build/views/pfr_top_view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $build/views/pfr_top_view_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name pfr_top_$corner $build/views/pfr_top_$corner.lib
