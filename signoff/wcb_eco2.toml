include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]
design = "eco/eco2/design.json"
patience = 3

# The spare-cell database and the resynthesized netlist of release 1.1's
# patched RTL, which equivalence is proved against.
[files]
synth = "build/eco1/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/eco2/flow/results/asap7/wcb/base/6_final.odb"
gds = "build/eco2/flow/results/asap7/wcb/base/6_final.gds"

# FROZEN DATABASE
# Release 1.1's final database. The ECO only adds cells, all named spare_*.
[frozen]
start = "build/eco1/flow/results/asap7/wcb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare_* are the spare gates, flops, clock gates and their tie cells, placed into filler sites and tied off; they drive nothing"

# SIZE OF THE CHANGE
# 60 groups of 13 cells, with 10% over for a later change of the plan. The
# rerouted nets are the 120 tie nets, the scan enable nets that the route
# needs again, and the nets that the router moves aside, at most 2% of the
# 63,118 nets.
[[goal]]
figure = "cells_added"
max = 858

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1262
