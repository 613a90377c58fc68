# The four-lane part's layout (release 4.0). Its hand-off views are not
# committed yet, so nothing is held to a committed copy

[files]
synth = "build/lanes4/synth/gibbon_ske.v"
def = "build/lanes4/flow/final.def"
gds = "build/lanes4/flow/final.gds"

