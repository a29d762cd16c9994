# Clocks, ports and crossings

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# Add uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as hard
# Their Liberty is a typical view only, so 10% stands in for the missing slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drive inputs and load outputs
# The neighbouring blocks drive their ports with a 4x buffer, and 4 fF is about 20 um of wire into a neighbour's input buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Compressor streams
set cmp_inputs [get_ports -filter "direction == input" cmp_*]
set cmp_outputs [get_ports -filter "direction == output" cmp_*]
set_input_delay {*}$core_outside -max 364 $cmp_inputs
set_input_delay {*}$core_outside -min 0 $cmp_inputs
set_output_delay {*}$core_outside -max 364 $cmp_outputs
set_output_delay {*}$core_outside -min 0 $cmp_outputs

# AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 455 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 455 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Fence handshake
set_input_delay {*}$core_outside -max 409 [get_ports fence_req]
set_input_delay {*}$core_outside -min 0 [get_ports fence_req]
set_output_delay {*}$core_outside -max 409 [get_ports fence_ack]
set_output_delay {*}$core_outside -min 0 [get_ports fence_ack]

# Register ring
set_input_delay {*}$ring_outside -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Scan chains
# Chains 0 to 14 run on clk and chain 15 on ring_clk. Each end gets the budget of the functional ports of its clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 364 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 364 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Reset pins
# rst_n and ring_rst_n clear the reset synchronizers without a clock and are released through them, and rst_n also enters a ring
# synchronizer. Bound each pin to one core period, ignoring the tree.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Drop the reset pins' hold check
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core to ring crossings
# Every path from clk to ring_clk ends at a two-flop synchronizer or at data held stable under a synchronized handshake.
# Bound it to one core period, ignoring the tree, so the handshake sees the data settled.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Drop the core to ring hold check
# The clocks are asynchronous, so the synchronizer, not a hold check, protects the capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core crossings
# Every path from ring_clk to clk ends at a two-flop synchronizer or at the held snapshot, bounded like the other direction.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Drop the ring to core hold check
# The clocks are asynchronous, so the synchronizer, not a hold check, protects the capture.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
