# CLOCKS
# Scan shift runs both clocks at 100 MHz. They stay asynchronous, since
# chain 7 on ring_clk never meets the core chains.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SCAN MODE
# The scan enable is left free, so that its paths from the port to every SE
# pin and every clock gate's test enable are timed at both corners with the
# scan ports' input budget below. The functional D paths are then timed at
# the shift clock too.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# SCAN PORTS
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# CORE PORTS
set core_inputs [get_ports {rst_n scan_en desc_valid desc_data[*] dec_ready nwb_valid nwb_data[*] src_valid src_data[*] mvf_valid mvf_data[*] ref_req_ready ref_rsp0_valid ref_rsp0_data[*] ref_rsp1_valid ref_rsp1_data[*]}]
set core_outputs [get_ports {desc_ready dec_valid dec_data[*] nwb_ready src_ready mvf_ready ref_req_valid ref_req_data[*] ref_rsp0_ready ref_rsp1_ready}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SETTINGS PULL CROSSINGS
# The request, acknowledge and applied-valid levels each cross through a
# two-flop synchronizer, and the tags and the answer are held while the level
# that qualifies them is high. Every crossing path is bounded to one core
# period, which keeps the held data within the two-cycle latency of its
# synchronizer, and loses its hold check, since the clocks have no phase
# relation.
set ring_synchronizers [get_cells {u_ring_node/u_req_sync/first_stage* u_ring_node/u_applied_sync/first_stage*}]
set core_synchronizers [get_cells {u_settings/u_ack_sync/first_stage*}]
set ring_held [get_cells {u_ring_node/request_tag_q* u_ring_node/applied_tag_q*}]
set core_held [get_cells {u_settings/answer_q* u_settings/answer_match_q*}]

# The bounds into the ring domain start at the core's registers. scan_en's
# input delay counts from clk, and its paths to the SE pins of these
# registers are timed as shift paths like every other.
set core_registers [all_registers -clock clk]

# request and applied valid into the ring domain, bounded to one core period
set_max_delay 841.7 -ignore_clock_latency -from $core_registers -to $ring_synchronizers
# request and applied valid, asynchronous, so no hold check
set_false_path -hold -from $core_registers -to $ring_synchronizers
# acknowledge into the core domain, bounded to one core period
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_synchronizers
# acknowledge, asynchronous, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers
# wanted and applied tags, held while the request is high, sampled two ring cycles after it
set_max_delay 841.7 -ignore_clock_latency -from $core_registers -to $ring_held
# wanted and applied tags, asynchronous, so no hold check
set_false_path -hold -from $core_registers -to $ring_held
# answer and match bit, held while the acknowledge is high, taken two core cycles after it
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_held
# answer and match bit, asynchronous, so no hold check
set_false_path -hold -from [get_clocks ring_clk] -to $core_held
