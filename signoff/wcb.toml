include = ["signoff/wcb.limits.toml", "signoff/wcb.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wcb/base/6_final.odb"
gds = "build/flow/results/asap7/wcb/base/6_final.gds"
