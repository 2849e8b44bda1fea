# Entry to detailed routing

# Timing
# The router starts only on a global route that fits the tracks, which the global router has already
# refused otherwise, and on a design whose setup slack lies within ROUTE_SETUP_FLOOR.
estimate_parasitics -global_routing
set worst [sta::worst_slack -max]
puts [format "Route entry: worst setup slack %.3f ns at global routing" $worst]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    utl::error FLW 951 [format "setup slack %.3f ns is below %.3f ns; the design is not routed" $worst $::env(ROUTE_SETUP_FLOOR)]
}

# Fill
# Fill cells placed before the wires leave no spacing faults. They are plain fill, because the kit's decap
# cells break M1.b.
filler_placement $::env(CLUSTER_FILL_CELLS)
check_placement
