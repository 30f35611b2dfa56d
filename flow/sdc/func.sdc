# Agraffe-G2D functional mode (ps, fF)

# Clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAM macros have only a typical view, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Test controls
# Functional mode runs with scan_mode low, so the synchronizer and reset bypasses are off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode runs with scan_en low, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Source and destination streams
set stream_in [get_ports {src_tdata[*] src_tvalid src_tlast dst_tdata[*] dst_tvalid dst_tlast}]
set stream_ready [get_ports {src_tready dst_tready}]
set_input_delay {*}$clk_outside -max 400 $stream_in
set_input_delay {*}$clk_outside -min 0 $stream_in
set_output_delay {*}$clk_outside -max 400 $stream_ready
set_output_delay {*}$clk_outside -min 0 $stream_ready

# Source and destination header streams
set header_in [get_ports {srch_tdata[*] srch_tvalid srch_tlast dsth_tdata[*] dsth_tvalid dsth_tlast}]
set header_ready [get_ports {srch_tready dsth_tready}]
set_input_delay {*}$clk_outside -max 360 $header_in
set_input_delay {*}$clk_outside -min 0 $header_in
set_output_delay {*}$clk_outside -max 360 $header_ready
set_output_delay {*}$clk_outside -min 0 $header_ready

# Output streams
set output_out [get_ports {out_tdata[*] out_tvalid out_tlast outh_tdata[*] outh_tvalid outh_tlast}]
set output_ready [get_ports {out_tready outh_tready}]
set_output_delay {*}$clk_outside -max 445 $output_out
set_output_delay {*}$clk_outside -min 0 $output_out
set_input_delay {*}$clk_outside -max 445 $output_ready
set_input_delay {*}$clk_outside -min 0 $output_ready

# Register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$cfg_outside -max 2000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# Scan chains
# Chains 0 to 6 hold clk flops and chain 7 the cfg_clk flops. Each port gets 40% of its chain's period.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 356 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 356 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$cfg_outside -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and cfg_clk
# Each exception covers only a crossing's own registers, so any other path between the clocks is timed as a plain clk or cfg_clk path.
set cfg_toggles [get_cells {u_cmd_cdc.cmd_req$* u_cmd_cdc.status_ack$* u_cmd_cdc.status_receiver_ready$*}]
set clk_toggles [get_cells {u_cmd_cdc.cmd_ack$* u_cmd_cdc.cmd_receiver_ready$* u_cmd_cdc.status_req$*}]
set clk_first_stages [get_pins {u_cmd_cdc.u_cmd_req_sync.meta*/D u_cmd_cdc.u_status_ack_sync.meta*/D}]
set cfg_first_stages [get_pins {u_cmd_cdc.u_cmd_ack_sync.meta*/D u_cmd_cdc.u_status_req_sync.meta*/D}]
set command_hold [get_cells {u_cmd_cdc.clk_cmd_data[*]*}]
set command_capture [get_pins {u_seq.queue_slot_0[*]*/D u_seq.queue_slot_1[*]*/D}]
set status_hold [get_cells {u_cmd_cdc.status_hold[*]*}]
set status_capture [get_pins {u_cmd_cdc.cfg_status[*]*/D}]

# cfg_clk to clk
# The command request toggle and the status acknowledge and ready level go only into g2d_sync first stages. One clk period bounds their skew, and the clocks are asynchronous, so hold is not checked.
set_max_delay 889 -ignore_clock_latency -from $cfg_toggles -to $clk_first_stages
set_false_path -hold -from $cfg_toggles -to $clk_first_stages
# The queue slots take the held command only when the synchronized request differs from the acknowledge, two stages after the toggle. The same bound holds, without a hold check.
set_max_delay 889 -ignore_clock_latency -from $command_hold -to $command_capture
set_false_path -hold -from $command_hold -to $command_capture

# clk to cfg_clk
# The command acknowledge and ready level and the status request toggle, into g2d_sync first stages as above.
set_max_delay 889 -ignore_clock_latency -from $clk_toggles -to $cfg_first_stages
set_false_path -hold -from $clk_toggles -to $cfg_first_stages
# cfg_status takes the held status word under the same rule as the queue slots.
set_max_delay 889 -ignore_clock_latency -from $status_hold -to $status_capture
set_false_path -hold -from $status_hold -to $status_capture

# Resets
# rst_n and cfg_rst_n are asynchronous and go only into the first stages of the g2d_reset_sync flops in each domain. One clk period bounds them, and hold is not checked.
set reset_first_stages [get_pins {u_clk_reset_sync.meta*/D u_clk_reset_cfg_sync.meta*/D u_cfg_reset_sync.meta*/D u_cfg_reset_clk_sync.meta*/D}]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $reset_first_stages
