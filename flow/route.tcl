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
# clock nets that drive no register, the trunk and the tree above the leaves, route on M6 and M7,
# where the trunk's wide rule applies; on M4 and M5 they took single width and 90 ps more
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Long wires are buffered on placement estimates before global routing. At global route each
# repeater reroutes the grid, and repair_design with a wire length limit ran for over half an hour.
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

# Repair on global-route parasitics. The routed first pass had 587 pins over the slow corner's slew
# limit and 356 setup misses to -55 ps that the clock-tree stage's estimates had not shown, so slew
# and capacitance are repaired with a margin for what extraction adds. On the second pass, nets of
# 250 um and more from the west-edge port buffers read 380 ps at sign-off where this stage saw them
# under the limit, hence the wire length limit above. Each repeater inserted here reroutes the grid
# (2,255 at a margin of 30 took 30 minutes), so the larger margin is taken before global routing.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt

# The second pass met setup here by 2.2 ps, and sign-off read -15.3 ps, so the setup margin exceeds
# that gap of 17.5 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 50

# Input ports take 20 ps more hold margin than the other endpoints. On the second pass sign-off read
# the read-back inputs' hold 16 ps under this stage's figure, while a margin of 30 ps everywhere found
# 21,216 endpoints to repair here, each delay cell rerouting the grid.
set clock_inputs [get_ports {wr_valid wr_data[*] wr_first wr_last wr_open wr_close wr_stripe[*] wr_desc[*]
  rb_valid rb_last rb_error rb_data[*] rb_tag[*] st_valid[*] st_status[*] egr_ready map_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}[at_mean_arrival clk] -min -20 $clock_inputs
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# Hold buffers may not take a path's setup slack under the same 25 ps margin. With
# -allow_setup_violations here, the third pass's starts A and B lost 45 to 70 ps of setup after the
# setup repair had left every endpoint above zero (runs/third_pass.rst); hold that this leaves is the
# ECO stage's.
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
