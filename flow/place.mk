# GLOBAL PLACEMENT
# About 58,000 cells at 54% starting utilization. The target density sits a
# few points above the cell density of the free rows, so the placer keeps
# related logic together without packing the macro channels.
export PLACE_DENSITY          = 0.65
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# HOOKS
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
