# The two parts from one RTL: LANES = 4 (release 4.0, the default) and
# LANES = 2 (release 3.0). Each part has its own build folder, sign-off
# configurations, outline and floorplan regions. The regions are x
# boundaries in um of a core 266.4 um wide, scaled to the real core (bank
# field, datapath, accumulator field, east strip).

PART ?= lanes4

ifeq ($(PART),lanes2)
LANES := 2
BUILD_DIR := build
SIGNOFF_CONFIG := signoff/gibbon_ske.toml
SIGNOFF_1250_CONFIG := signoff/gibbon_ske_1250.toml
PART_DESIGN := design.json
PART_DESIGN_1250 := design_1250.json

# Outline fixed at RTL freeze: 52% of the placed cell area of run 007 (7,927 um2)
# and the macros (6,882 um2) gives 28,479 um2 of core, 403 rows at 2.4:1
FLOW_CORE_ROWS := 403
FLOW_REGIONS := 15.0 65.0 130.0 205.0
FLOW_PLACE_MARGIN_PCT := 5
SPARE_GROUPS := 38

else ifeq ($(PART),lanes4)
LANES := 4
BUILD_DIR := build/lanes4
SIGNOFF_CONFIG := signoff/gibbon_ske_lanes4.toml
SIGNOFF_1250_CONFIG := signoff/gibbon_ske_lanes4_1250.toml
PART_DESIGN := design_lanes4.json
PART_DESIGN_1250 := design_lanes4_1250.json

# Outline fixed at RTL freeze: 52% of the placed cells at RTL freeze
# (10,085 um2), the clock tree, setup and hold repairs (632 um2) and the
# macros (6,882 um2) gives 33,844 um2 of core, 440 rows at 2.4:1
# (specification, section Release 4.0 four-lane part)
FLOW_CORE_ROWS := 440
FLOW_REGIONS := 15.0 65.0 145.0 215.0
FLOW_PLACE_MARGIN_PCT := 8
SPARE_GROUPS := 46

# Hand-off views and pin table, kept apart from release 3.0's
VIEWS_COMMIT_DIR := views/lanes4
PIN_TABLE := doc/pin_table_lanes4.rst

else
$(error PART is lanes2 or lanes4, not $(PART))
endif

# Layout folder of the part, named here because the tool include reads it
# before the flow include
FLOW_DIR := $(BUILD_DIR)/flow
