# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# shift mode holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fakeram views exist only at the typical corner, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# write ingress
set wr_inputs [get_ports {wr_valid wr_data[*] wr_first wr_last wr_open wr_close wr_stripe[*] wr_desc[*]}]
set_input_delay {*}$core -max 455 $wr_inputs
set_input_delay {*}$core -min 0 $wr_inputs
set_output_delay {*}$core -max 455 [get_ports {wr_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {wr_ready[*]}]

# read-back
set rb_inputs [get_ports {rb_valid rb_last rb_error rb_data[*] rb_tag[*]}]
set_input_delay {*}$core -max 410 $rb_inputs
set_input_delay {*}$core -min 0 $rb_inputs
set_output_delay {*}$core -max 410 [get_ports rb_ready]
set_output_delay {*}$core -min 0 [get_ports rb_ready]

# program status
set st_inputs [get_ports {st_valid[*] st_status[*]}]
set_input_delay {*}$core -max 360 $st_inputs
set_input_delay {*}$core -min 0 $st_inputs

# program egress
set egr_outputs [get_ports {egr_valid egr_last egr_data[*] egr_channel[*] egr_kind[*]}]
set_output_delay {*}$core -max 365 $egr_outputs
set_output_delay {*}$core -min 0 $egr_outputs
set_input_delay {*}$core -max 365 [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]

# map updates
set map_outputs [get_ports {map_valid map_kind[*] map_data[*]}]
set_output_delay {*}$core -max 410 $map_outputs
set_output_delay {*}$core -min 0 $map_outputs
set_input_delay {*}$core -max 410 [get_ports map_ready]
set_input_delay {*}$core -min 0 [get_ports map_ready]

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan chains, 0 to 14 on clk and 15 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# ring and core are asynchronous. Every crossing goes through a two-stage synchronizer or is held stable
# behind a synchronized toggle, so the data path is bounded to one core cycle and hold does not apply.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# both resets are asynchronous at the pins and are sampled by a reset synchronizer in their own domain,
# so only a bound on the wire applies and hold does not
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
