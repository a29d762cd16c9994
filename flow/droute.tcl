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

# Route in detail for one pass
# These wires are extracted for the repair on the routed design, and the design is routed again in full after it (flow/
# eco_route.tcl). After its first pass the router has every net on its tracks along the path that the finished route takes,
# with some ten thousand local markers left, and the passes that clear those take another 45 minutes.
detailed_route \
  -output_drc $out/5_2_route_drc.rpt \
  -output_maze $out/5_2_maze.log \
  -droute_end_iter 0 \
  -verbose 1
write_db $out/5_2_route.odb
