include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]
design = "eco/eco1/design.json"
patience = 3

# The ECO's database and the resynthesized netlist of the patched RTL, which
# equivalence is proved against.
[files]
synth = "build/eco1/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/wcb/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/wcb/base/6_final.gds"

# FROZEN DATABASE
# Release 1.0's final database. The ECO adds one register and the cells of the
# changed cones, and removes the gates that the rewiring left without a load.
[frozen]
start = "build/flow/results/asap7/wcb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["cfg_ports_closed_reg"]
reason = "cfg_ports_closed_reg is the ECO's new register, a new sink of its clock tree leaf; the removed cells are the dead gates of the replaced cones"

# SIZE OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
