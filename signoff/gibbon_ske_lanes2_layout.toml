# The two-lane part's layout (release 3.0) and its committed views

[files]
synth = "build/synth/gibbon_ske.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Committed hand-off views and pin table, as make views writes them from the
# routed layout
[[rebuilt]]
committed = "views/gibbon_ske.lef"
built = "build/views/gibbon_ske.lef"

[[rebuilt]]
committed = "views/gibbon_ske_*.lib"
built = "build/views/gibbon_ske_*.lib"

[[rebuilt]]
committed = "views/gibbon_ske_*.sdc"
built = "build/views/gibbon_ske_*.sdc"

[[rebuilt]]
committed = "doc/pin_table.rst"
built = "build/views/pin_table.rst"
