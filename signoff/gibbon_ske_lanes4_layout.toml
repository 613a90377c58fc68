# The four-lane part's layout (release 4.0) and its committed views

[files]
synth = "build/lanes4/synth/gibbon_ske.v"
def = "build/lanes4/flow/final.def"
gds = "build/lanes4/flow/final.gds"

# Committed hand-off views and pin table, as make PART=lanes4 views writes
# them from the routed layout
[[rebuilt]]
committed = "views/lanes4/gibbon_ske.lef"
built = "build/lanes4/views/gibbon_ske.lef"

[[rebuilt]]
committed = "views/lanes4/gibbon_ske_*.lib"
built = "build/lanes4/views/gibbon_ske_*.lib"

[[rebuilt]]
committed = "views/lanes4/gibbon_ske_*.sdc"
built = "build/lanes4/views/gibbon_ske_*.sdc"

[[rebuilt]]
committed = "doc/pin_table_lanes4.rst"
built = "build/lanes4/views/pin_table.rst"
