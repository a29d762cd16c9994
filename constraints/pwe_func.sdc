# Functional mode

set clk_period 909
set ring_clk_period 4000

# Hold both test controls low
# In functional operation the scan chains and the reset bypass are off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source constraints/pwe_common.sdc
