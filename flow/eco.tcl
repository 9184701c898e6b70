source flow/common.tcl
read_db $build/5_route.odb

# names as the final stage writes them
source flow/names.tcl
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# parasitics of the routed database, as the final stage extracts them; timing sees them only once read
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef

# repair estimates the nets it changes from placement; from global routes it stops on the routed
# database's missing guides (RSZ-0074), and read_spef then overrides every net it names
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_3_eco_routed.spef
}

foreach corner {ss ff} {
  puts [format "eco start %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# unchanged cells stay where they are
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use [get_lib_cells HB*]

foreach corner {ss ff} {
  puts [format "eco repaired %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# rip up every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

global_route -end_incremental
detailed_route -droute_end_iter 64 \
  -output_drc $build/5_3_eco_drc.rpt -verbose 1
filler_placement {DECAP* FILLER*}
global_connect
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
