# GLOBAL ROUTE
# Signals route on M2 to M7, with M1 for pin access only. M8 and M9 carry the
# power mesh. The layer limits are the platform's, which the floorplan check
# compares with the specification's.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/route_post_grt.tcl

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64
