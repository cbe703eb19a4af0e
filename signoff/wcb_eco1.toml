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
# Release 1.0's final database. The ECO adds three registers, new sinks of
# their clock tree leaves, and removes the 50 gates of the replaced cones
# that the rewiring left without a load. scripts/eco/cone_patch.py lists
# them in build/eco1/edit.txt.
[frozen]
start = "build/flow/results/asap7/wcb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "cfg_ports_closed_reg", "u_apb_regs.idle_armed_reg", "u_apb_regs.idle_fresh_reg",
  "_067052_", "_067054_", "_067066_", "_067076_", "_067088_", "_067099_",
  "_067110_", "_067120_", "_067132_", "_067142_", "_067152_", "_067163_",
  "_067174_", "_067185_", "_067196_", "_067207_", "_084103_", "_084104_",
  "_084105_", "_084106_", "_084107_", "_084108_", "_084109_", "_084110_",
  "_084111_", "_084112_", "_084113_", "_084114_", "_084115_", "_084116_",
  "_084117_", "_084118_", "_084119_", "_084120_", "_100907_", "_100908_",
  "_101868_", "_101869_", "_101870_", "_101871_", "_101873_", "_101874_",
  "_101875_", "_101876_", "_101877_", "_101878_", "_101880_", "_101885_",
  "_102012_", "place10426",
]
reason = "cfg_ports_closed_reg, idle_armed_reg and idle_fresh_reg are the ECO's new registers and clock sinks; the other names are the dead gates of the replaced cones, removed by the edit"

# SIZE OF THE CHANGE
# The edit adds 74 cells and removes 50. The rerouted nets are the 198 nets
# whose pins changed, the 349 scan enable nets that the route needed again,
# and the nets that the router moved aside, at most 2% of the block's 62,998.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1260
