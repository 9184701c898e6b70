source flow/common.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# routing layers and capacity
# Clock nets that drive no register, the trunk and the tree above the leaves, route on M6 and M7,
# because the trunk's wide rule applies only there.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Long wires are buffered on placement estimates before global routing, with the larger slew and
# capacitance margin. Global-route parasitics can show a long net from a west-edge port buffer under
# the slew limit where extraction puts it over, and each repeater inserted after global routing
# reroutes the grid.
estimate_parasitics -placement
repair_design -max_wire_length 150 -slew_margin 30 -cap_margin 30
detailed_placement

# global route; congestion stops the stage here
global_route -congestion_iterations 50 -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "global route %s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# repair on global-route parasitics, with a margin for what extraction adds
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt

# The setup margin is larger than the gap between this stage's timing and sign-off's extraction.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 50

# Input ports take 20 ps more hold margin than the other endpoints, because extraction reads their hold
# furthest under this stage's figure. A margin that large at every endpoint gives too many endpoints
# to repair here, each delay cell rerouting the grid.
set clock_inputs [get_ports {wr_valid wr_data[*] wr_first wr_last wr_open wr_close wr_stripe[*] wr_desc[*]
  rb_valid rb_last rb_error rb_data[*] rb_tag[*] st_valid[*] st_status[*] egr_ready map_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $clock_inputs
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# Hold buffers may not take a path's setup slack under the same 25 ps margin, because the raised hold
# target at the input ports is more than some port paths' setup slack can give. Hold that this leaves
# is mended by the ECO stage.
repair_timing -hold -hold_margin 15 -setup_margin 25
set_dont_use [get_lib_cells HB*]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt

estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts [format "global route repaired %s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -violators
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# antennas; the platform has no diode, so only jumpers can repair
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# fill before detailed routing
filler_placement {DECAP* FILLER*}
global_connect
check_placement

detailed_route -droute_end_iter 64 \
  -output_drc $build/5_2_route_drc.rpt -verbose 1
check_antennas
write_db $build/5_route.odb
write_def $build/5_route.def
