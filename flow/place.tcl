# Placement repair

set start_db $::env(FLOW_OUT)/4_global.odb
source flow/setup.tcl
read_constraints constraints/pwe_flow.sdc
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Require every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/4_place.odb
