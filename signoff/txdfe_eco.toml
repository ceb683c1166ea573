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
reason = "the rounding change reaches the port registers of the six predistortion lanes and adds the stage 5 and 6 register bits that the rounding needs: the cones of the port registers and of the new registers are copied in, the old port cones are swept, and the registers that gain bits join the clock tree; signoff/txdfe_eco.except.toml names them"

# The ECO's bench runs carry the rounding cases in their names
[power]
workload = "test=workload,cases=rounding"
