# The 1.125 GHz speed grade on the release 3.0 layout
include = ["signoff/gibbon_ske.limits.toml", "signoff/gibbon_ske_common.toml", "signoff/gibbon_ske_lanes2_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/gibbon_ske_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gibbon_ske_shift.sdc"]
