# Detailed routing

set start_db $::env(FLOW_OUT)/5_1_grt.odb
source flow/setup.tcl
if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal M2-$top_signal_layer -clock M5-$top_signal_layer

# Route on twelve threads
# Detailed routing is the longest stage and nothing runs beside it, so it takes more threads than the others. The count is
# fixed, because the router's result depends on it.
set_thread_count 12

# Route in detail
# The router's own checker reports what is left after its last pass. The repair on the routed design (flow/eco.tcl) works on
# these wires, and the design is routed again after it only when the repair changed a net (flow/eco_route.tcl).
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -output_maze $out/5_2_maze.log \
  -droute_end_iter 64 \
  -verbose 1
write_db $out/5_2_route.odb
