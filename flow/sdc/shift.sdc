# Agraffe-G2D scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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
# The tester holds scan_mode high while the chains shift, so the clock gates pass the clock and the synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_en high while the chains shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while the chains shift, because a reset would clear the flops under test.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Scan chains
# Chains 0 to 6 hold clk flops and chain 7 the cfg_clk flops. Each port gets 40% of the shift period.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max 4000 $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$cfg_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports
# Their flops shift with the chains, so the ports keep the scan budget.
set clk_in [get_ports {src_tdata[*] src_tvalid src_tlast dst_tdata[*] dst_tvalid dst_tlast srch_tdata[*] srch_tvalid srch_tlast dsth_tdata[*] dsth_tvalid dsth_tlast out_tready outh_tready}]
set clk_out [get_ports {src_tready dst_tready srch_tready dsth_tready out_tdata[*] out_tvalid out_tlast outh_tdata[*] outh_tvalid outh_tlast}]
set_input_delay {*}$clk_outside -max 4000 $clk_in
set_input_delay {*}$clk_outside -min 0 $clk_in
set_output_delay {*}$clk_outside -max 4000 $clk_out
set_output_delay {*}$clk_outside -min 0 $clk_out
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$cfg_outside -max 4000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 4000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# Crossings between clk and cfg_clk
# The exceptions start only from a crossing's own registers, so any other path between the clocks is timed as a plain clk or cfg_clk path.
set cfg_toggles [get_cells {u_cmd_cdc.cmd_req$* u_cmd_cdc.status_ack$* u_cmd_cdc.status_receiver_ready$*}]
set clk_toggles [get_cells {u_cmd_cdc.cmd_ack$* u_cmd_cdc.cmd_receiver_ready$* u_cmd_cdc.status_req$*}]
set command_hold [get_cells {u_cmd_cdc.clk_cmd_data[*]*}]
set command_capture [get_pins {u_seq.queue_slot_0[*]*/D u_seq.queue_slot_1[*]*/D}]
set status_hold [get_cells {u_cmd_cdc.status_hold[*]*}]
set status_capture [get_pins {u_cmd_cdc.cfg_status[*]*/D}]

# cfg_clk to clk
# The toggles go into g2d_sync first stages and, since the synchronizers are bypassed in shift, also into the clk logic behind them. No chain crosses between the clocks and the tester runs them without a fixed phase, so these paths keep a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from $cfg_toggles -to [get_clocks clk]
set_false_path -hold -from $cfg_toggles -to [get_clocks clk]
# The held command into the queue slots, with the same bound
set_max_delay 10000 -ignore_clock_latency -from $command_hold -to $command_capture
set_false_path -hold -from $command_hold -to $command_capture

# clk to cfg_clk
# The toggles back to cfg_clk, into the first stages and through the bypass as above
set_max_delay 10000 -ignore_clock_latency -from $clk_toggles -to [get_clocks cfg_clk]
set_false_path -hold -from $clk_toggles -to [get_clocks cfg_clk]
# The held status word into cfg_status
set_max_delay 10000 -ignore_clock_latency -from $status_hold -to $status_capture
set_false_path -hold -from $status_hold -to $status_capture
