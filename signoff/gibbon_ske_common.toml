# Settings of both parts and both speed grades: the project's goals, the
# corner bench, the macros' models, the allowed structure and the crossings

# The band floor's error bound on the band-limited cases (specification,
# "Out-of-band pairs"), in 1/256 sample
[[goal]]
figure = "bench_band_error"
max = 13

# Floorplan band of the placed cells and macros over the core
[[goal]]
figure = "utilisation_pct"
min = 50
max = 55

# Cases that the testbench's twelve runs have no room for: the reset window
# after hresetn, the abort flag's clears, a start request across a short
# rst_n, a fit cut by rst_n, a line too weak to fit, a run from random
# start values through both resets at their minimum lengths, a start right
# after hresetn in a frame pair and in the solve while block pairs keep
# coming, and marks after a run's last block pair while it waits for stage 1
# (test plan, Corner bench)
[[extra_bench]]
top = "gibbon_ske_corner_tb"
files = ["tb/gibbon_ske_ahb_checker.sv", "tb/gibbon_ske_monitor_checker.sv", "tests/bench/gibbon_ske_corner_tb.sv"]
plusargs = ["+test=window", "+test=flags", "+test=request", "+test=fit_abort", "+test=weak_line", "+test=random_start +verilator+rand+reset+2 +verilator+seed+7", "+test=abort_start", "+test=last_pair"]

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
