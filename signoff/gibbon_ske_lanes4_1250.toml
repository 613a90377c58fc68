# The four-lane part at 1.25 GHz, on the release 4.0 layout
include = ["signoff/gibbon_ske_lanes4_1250.limits.toml", "signoff/gibbon_ske_common.toml", "signoff/gibbon_ske_lanes4_layout.toml"]
design = "design_lanes4_1250.json"

[[mode]]
name = "func"
sdc = ["constraints/gibbon_ske_func1250.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gibbon_ske_shift.sdc"]
