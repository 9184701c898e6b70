source flow/common.tcl
read_db $::env(BUILD)/2_2_pdn.odb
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

# pins follow a first placement, then the timing-driven placement follows the pins. Routability mode
# is left out, because it restarts the placement each round without reaching its congestion target,
# and congestion is judged at global routing instead.
set density 0.65
global_placement -skip_io -density $density
source flow/pins.tcl
global_placement -timing_driven -density $density

# scan chains by location, then the scan ports to the chain ends
stitch_scan_chains $::env(BUILD)/3_scan_chains.txt
source flow/pins.tcl
write_db $::env(BUILD)/3_1_global.odb
