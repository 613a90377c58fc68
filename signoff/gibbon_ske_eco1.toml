# Release 1.2: functional ECO 1 on the routed database of release 1.1. The
# design, bench and constraints are the patched copy that make writes into
# build/eco/src.
include = "signoff/gibbon_ske.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/gibbon_ske.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The ECO keeps release 1.1's ports, pins, outline, placement and clock tree.
# The exceptions: the 84 cells of the old cones of u_solver.gamma_zero,
# u_solver.pair_valid and hrdata[8], [9] and [16] to [19], which drive
# nothing once the ECO's cones replace them and are removed (the ECO's
# report eco_changes.txt lists them); and on the clock tree the ECO's new clock gates, leaf buffers and registers, and
# u_solver.pair_valid, which synthesis of the patched RTL gates together with
# the new in-band registers. No start cell moves.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the signed-off layout of release 1.1: cells are added in free sites, the replaced cones are removed, and the new registers hang on leaves of the existing tree"
except = [
  "_047682_", "_047683_", "_047684_", "_047685_", "_047686_", "_047687_", "_047688_", "_047689_",
  "_047690_", "_047692_", "_047762_", "_047763_", "_047764_", "_047765_", "_047766_", "_047767_",
  "_047768_", "_047769_", "_047770_", "_047771_", "_047772_", "_066049_", "_066050_", "_066051_",
  "_066052_", "_066053_", "_066054_", "_066055_", "_066056_", "_066057_", "_066058_", "_066059_",
  "_066060_", "_066061_", "_066062_", "_066063_", "_066064_", "_066065_", "_066066_", "_066067_",
  "_066068_", "_066069_", "_066070_", "_066218_", "_066221_", "_066224_", "_066227_", "_066230_",
  "_066233_", "_066236_", "_066239_", "_066242_", "_066245_", "_066248_", "_066251_", "_066254_",
  "_066255_", "_066256_", "_066257_", "_066258_", "_066259_", "_066260_", "_066261_", "_066262_",
  "_066263_", "_066264_", "_066265_", "_066266_", "_066267_", "_066268_", "_066269_", "_066270_",
  "_066271_", "_066272_", "_066273_", "_066274_", "_066275_", "_066276_", "_066277_", "_066278_",
  "_066279_", "_066280_", "remap4596", "remap4597",
  "eco_clockgate__*", "eco_clockbuf_*", "u_accumulate.pair_*", "u_accumulate.power_*", "u_regs.band*", "u_regs.config_band*",
  "u_sequencer.band*", "u_solver.floor_*", "u_solver.high_total*", "u_solver.in_band*", "u_solver.join_low*",
  "u_solver.low_total*", "u_solver.pair_power_*", "u_solver.pair_valid*", "u_solver.power_floor*",
  "u_solver.transmit_total*",
]

# The band floor's error bound on the band-limited cases (specification,
# "Out-of-band pairs"), in 1/256 sample
[[goal]]
figure = "bench_band_error"
max = 13

# Size of the ECO: no start cell moves, and the cells added, hold and setup
# buffers included, stay within 5% of release 1.1's 55,979 placed cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2798

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/gibbon_ske_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/gibbon_ske_shift.sdc"]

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

# Committed hand-off views of release 1.2 and the pin table, as make eco-views
# writes them from the ECO layout; the pins do not change
[[rebuilt]]
committed = "views/release_1_2/gibbon_ske.lef"
built = "build/eco/views/gibbon_ske.lef"

[[rebuilt]]
committed = "views/release_1_2/gibbon_ske_*.lib"
built = "build/eco/views/gibbon_ske_*.lib"

[[rebuilt]]
committed = "doc/pin_table.rst"
built = "build/eco/views/pin_table.rst"
