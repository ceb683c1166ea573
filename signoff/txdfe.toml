include = ["signoff/txdfe.limits.toml", "signoff/txdfe.common.toml"]
design = "design.json"

# A flat 52,000-cell block: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The bench run whose activity gives the power and IR figures; the rest of
# [power] is shared
[power]
workload = "test=workload"
