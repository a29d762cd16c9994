# Scan shift mode

set clk_period 10000
set ring_clk_period 10000

# Hold both test controls high
# Shift runs with every flop in its chain and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/pwe_common.sdc
