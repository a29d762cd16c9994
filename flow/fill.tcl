# Filler cells

set start_db $::env(FLOW_OUT)/5_3_close.odb
source flow/setup.tcl

# Fill every empty site
# The drc deck wants every row filled. Fill cells carry only the rails, so they go in after routing without touching a wire;
# decap cells, whose M1 could meet the routed wires, are left out. The placer fills each gap with the threshold flavour of
# its neighbours, so every flavour's fillers are offered.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $out/5_4_fill.odb
