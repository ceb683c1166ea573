include = ["signoff/txdfe.limits.toml", "signoff/txdfe.common.toml", "signoff/txdfe_eco.except.toml"]
design = "eco/design.json"

# A flat 52,000-cell block: every tool gets three times its usual time.
patience = 3

# The rounding change on the signed-off database. equiv compares the final
# netlist with the changed RTL's synthesis.
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the rounding change replaces the logic of stages 5 to 7 in each of the six predistortion lanes: the old cones are swept and the stage 5 to 7 registers may be resized, moved or added; signoff/txdfe_eco.except.toml names them"

# The ECO's bench runs carry the rounding cases in their names
[power]
workload = "test=workload,cases=rounding"
