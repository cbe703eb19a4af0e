# CLOCK TREE
# The tree is built from the clock pin at the southwest corner with SLVT
# BUFx12 only. With LVT buffers no tree came under the 350 ps insertion
# limit at the slow corner. Sinks are clustered in twenties within 50 um,
# where the builder's own choice of ten gave a deeper tree. Its repair waits
# for POST_CTS_TCL, which reads the flow SDC again with the tree in place.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 50
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_pre.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export WCB_FLOW_SDC           = $(SDC_FILE)

# HOLD MARGIN
# The fast corner is repaired together with the slow one, and sign-off reads
# extracted parasitics afterwards, so hold is repaired with a margin. At 20 ps
# nearly every one of the 12,556 scan input paths needed a buffer, and repair
# stopped at its buffer limit with input port paths still missing hold.
export HOLD_SLACK_MARGIN = 10
