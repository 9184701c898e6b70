source flow/common.tcl
read_db $build/5_3_eco.odb

source flow/names.tcl

# database, DEF and netlist before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics, one rule set for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# timing sees the extracted parasitics only once they are read back
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_checks -scenes $corner -path_delay min -group_path_count 3
  puts [format "final %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# GDS with the cells as instances; the technology file lists its LEFs relative to the DEF's folder
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=pfr_top -rd in_def=$build/6_final.def \
  -rd in_files=[join [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds \
    $platform/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= -rd layer_map= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
