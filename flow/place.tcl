read_db $::env(BUILD)/2_2_pdn.odb
source flow/common.tcl
source flow/scan.tcl
read_sdc constraints/pfr_func.sdc

# scan_en is left free in the flow, so that its tree is buffered and shift paths are repaired later
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# synthesis buffers go, so that timing-driven placement buffers the nets itself
remove_buffers

# scan flops before placement, so that their area is placed
swap_scan_flops [port_net scan_en]
global_connect

# pins follow a first placement, then the timing-driven placement follows the pins
global_placement -skip_io -density 0.7
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density 0.7

# scan chains by location, then the scan ports to the chain ends
stitch_scan_chains $::env(BUILD)/3_scan_chains.txt
source flow/pins.tcl

# electrical repair and legal placement
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD)/3_place.odb

# timing at both corners
estimate_parasitics -placement
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout}
  report_checks -scenes $corner -path_delay min -group_path_count 3
  puts [format "timing: %s setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
