# Implementation constraints

set clk_period 909
set ring_clk_period 4000

# Hold the reset bypass off
# scan_mode only switches the reset synchronizers to the reset pin, a path that exists in shift alone, at 10 ns.
set_case_analysis 0 [get_ports scan_mode]

source constraints/pwe_common.sdc

# Time the scan enable at the core clock
# scan_en is left free, so that the flow repairs hold on shift paths and setup on capture paths in one pass. Its own tree is
# timed as if a register on clk drove it, which is stricter than the 10 ns shift clock needs.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Drop the scan enable's hold check
# scan_en changes only between shift and capture, never at an active edge, so hold buffers on its tree would serve nothing.
set_false_path -hold -from [get_ports scan_en]

# Split large fanouts into trees
# Repair otherwise chains buffers in series on the scan enable and the resets.
set_max_fanout 24 [current_design]
