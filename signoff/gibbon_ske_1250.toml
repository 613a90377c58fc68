# The 1.25 GHz speed grade on the release 3.0 layout
include = ["signoff/gibbon_ske_1250.limits.toml", "signoff/gibbon_ske_common.toml", "signoff/gibbon_ske_lanes2_layout.toml"]
design = "design_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/gibbon_ske_func1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gibbon_ske_shift.sdc"]
