# Release 2.1: metal-only ECO on the spare cells of release 2.0's routed
# database. The design, bench and constraints are the patched copy that make
# writes into build/metal_eco/src.
include = "signoff/gibbon_ske.limits.toml"
design = "build/metal_eco/src/design.json"

# The band floor's error bound on the band-limited cases (specification,
# "Out-of-band pairs"), in 1/256 sample
[[goal]]
figure = "bench_band_error"
max = 13

# A metal-only change: no cell is added, removed, resized or moved, fill
# included, and only the nets that the plan changes are routed again
# (specification, "Release 2.1 metal fix")
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# Release 2.0's routed layout is the start. Only the masks from M1 to M4 and
# their vias may change, so the wires of M5 to M7 and the vias that touch them
# are held. The two spare flip-flops that become the abort flag and its enable
# leave their clk leaf nets for hclk leaf nets, which changes the clock tree's
# sinks there and nowhere else.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7"]
except = ["spare_4_flop0", "spare_4_flop1"]
reason = "a metal-only fix on release 2.0: spare cells of its 38 groups are joined to the logic on M1 to M4, and two spare flip-flops move from clk to hclk"

[files]
synth = "build/metal_eco/synth/gibbon_ske.v"
def = "build/metal_eco/layout/final.def"
gds = "build/metal_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["build/metal_eco/src/constraints/gibbon_ske_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/metal_eco/src/constraints/gibbon_ske_shift.sdc"]

# Own models: the 1R1W macro's shipped model has other pins, and the
# single-port models OR a write into the old word
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan ports, and every port in shift mode, have no budget in the
# specification; 20% of their clock's period is used
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "hmastlock", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every transfer is a word access, so the size, burst, protection, lock, the low address bits and the write data of FRAMES and CONTROL outside their fields are not used"

# Clock-domain crossings and asynchronous inputs

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer in shift mode, so scan controls every register"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.sync"]
modes = ["func"]
reason = "the main reset is asserted asynchronously into its two-stage synchronizer and released through it"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync"]
reason = "the synchronized main reset enters the slave's two-stage synchronizer as the main-clock-in-reset flag"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.meta"]
reason = "the fabric reset is synchronized into clk, where it aborts a run"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_req", "u_regs.result_ack", "u_sequencer.start_ack", "u_sequencer.result_req"]
reason = "four-phase start and result handshakes, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.frames", "u_regs.band", "u_regs.run_tag"]
reason = "held by the slave while the start request is high; the sequencer copies them after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_*"]
reason = "held by the sequencer while the result request is high; the slave takes them after its synchronizer has seen the request"

# Committed hand-off views and pin table, as make views writes them from the
# routed layout
[[rebuilt]]
committed = "views/release_2_1/gibbon_ske.lef"
built = "build/metal_eco/views/gibbon_ske.lef"

[[rebuilt]]
committed = "views/release_2_1/gibbon_ske_*.lib"
built = "build/metal_eco/views/gibbon_ske_*.lib"

[[rebuilt]]
committed = "doc/pin_table.rst"
built = "build/metal_eco/views/pin_table.rst"
