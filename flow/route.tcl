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
repair_design -max_wire_length 150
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
# under the limit, hence the wire length limit above.
repair_design -slew_margin 30 -cap_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt

# The second pass met setup here by 2.2 ps and hold at FF by 9.4 ps, and sign-off read -15.3 and
# -6.8 ps, so both margins exceed those gaps of 17.5 and 16.2 ps.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 50
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 30 -allow_setup_violations
set_dont_use [get_lib_cells HB*]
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
