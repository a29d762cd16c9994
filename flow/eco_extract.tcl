# Extraction of the first route for the routed repair

# Extract in a session of its own
# extract_parasitics drops the router's patches (the short M2 pads between stacked V1 and V2 among them) from the database
# in memory, so the repair (flow/eco.tcl) reads this SPEF into a fresh copy of the routed database, whose wires stay whole
# for the incremental reroute.
set start_db $::env(FLOW_OUT)/5_2_route.odb
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_3_eco_start.spef
