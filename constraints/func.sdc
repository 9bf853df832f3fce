# lomnica_pucch functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 904.22 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built and reads this file again once the tree
# exists, so latencies and port budgets then come from the built tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The RAMs of either set have a typical view only, so their own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test pins
# Scan shift is off in this mode, so only the functional data inputs of the scan flops are timed
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and the clock gate enables are in the path
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# RE stream from the fronthaul block across the die
set re_inputs [get_ports {re_tdata[*] re_tuser[*] re_tvalid re_tlast}]
set_input_delay {*}$core_outside -max 450 $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max 450 [get_ports re_tready]
set_output_delay {*}$core_outside -min 0 [get_ports re_tready]

# Channel estimates from the adjacent estimator
set ce_inputs [get_ports {ce_tdata[*] ce_tuser[*] ce_tvalid ce_tlast}]
set_input_delay {*}$core_outside -max 360 $ce_inputs
set_input_delay {*}$core_outside -min 0 $ce_inputs
set_output_delay {*}$core_outside -max 360 [get_ports ce_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ce_tready]

# Output stream to the UCI decoder
set out_outputs [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast}]
set_output_delay {*}$core_outside -max 410 $out_outputs
set_output_delay {*}$core_outside -min 0 $out_outputs
set_input_delay {*}$core_outside -max 410 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# Register ring
set ring_inputs [get_ports {ring_i_valid ring_i_data[*] ring_o_ready}]
set ring_outputs [get_ports {ring_i_ready ring_o_valid ring_o_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test pins, chain 7 on ring_clk and the others on core_clk
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 450 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 410 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 410 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous inputs
# Each reset pin reaches only the first flop of its reset synchronizer here,
# since the test-mode bypass is off. The bound names that flop so that
# synthesis, which does not follow the case analysis through the bypass, does
# not time the pin to every register. Hold means nothing on an asynchronous pin.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [get_cells {u_core_reset.meta* u_ring_reset.meta*}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The ring address strap never changes while the ring runs, so it gets the
# same bound as an asynchronous input and no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Crossings between core_clk and ring_clk
# Settings travel from the ring as a held bus into core_mask and core_floor,
# qualified by a request through a two-flop synchronizer, and status comes back
# the same way into ring_status. Each path is bounded below one core cycle so
# that a bus settles before the synchronized request can take it, and hold is
# not checked between the unrelated edges of the two clocks.
set ring_to_core [get_cells {u_cfg_sync.u_settings_request_sync.meta* u_cfg_sync.core_mask* u_cfg_sync.core_floor* u_cfg_sync.u_status_ack_sync.meta*}]
set core_to_ring [get_cells {u_cfg_sync.u_status_request_sync.meta* u_cfg_sync.ring_status* u_cfg_sync.u_settings_ack_sync.meta*}]
# Settings bus and its request, ring to core, within one core cycle
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# No hold between the unrelated edges of the two clocks
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core
# Status bus and its request, core to ring, within one core cycle
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
# No hold between the unrelated edges of the two clocks
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
