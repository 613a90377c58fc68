# Release 1.3: recovery ECO 2 on the routed database of release 1.2. The
# function is ECO 1's, so the design, bench and constraints are ECO 1's
# patched copy, and its synthesized netlist is the reference.
include = "signoff/gibbon_ske.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/gibbon_ske.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# Only sizes, flavours and hold buffers change. The exceptions are the hold
# buffers that the ECO removes, as its report eco2_final_changes.txt lists
# them (make eco2-except prints the list).
[frozen]
start = "build/eco/flow/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a recovery ECO on the signed-off layout of release 1.2: cells with slack take a smaller or regular-Vt cell in their own sites, and hold buffers that their paths no longer need are removed"
except = [
  "hold6662", "hold6665", "hold6670", "hold6684", "hold6686", "hold6689", "hold6692", "hold6697",
  "hold6703", "hold6712", "hold6713", "hold6720", "hold6726", "hold6735", "hold6745", "hold6773",
  "hold6794", "hold6814", "hold6822", "hold6844", "hold6845", "hold6848", "hold6882", "hold6894",
  "hold6924", "hold6927", "hold6940", "hold6941", "hold6945", "hold6946", "hold6949", "hold6970",
  "hold6975", "hold6977", "hold6982", "hold6983", "hold6984", "hold6985", "hold6988", "hold6989",
  "hold7038", "hold7051", "hold7060", "hold7061", "hold7062", "hold7068", "hold7076", "hold7079",
  "hold7082", "hold7085", "hold7091", "hold7103", "hold7109", "hold7115", "hold7121", "hold7124",
  "hold7149", "hold7163", "hold7170", "hold7212", "hold7264", "hold7269", "hold7276", "hold7285",
  "hold7304", "hold7305", "hold7306", "hold7309", "hold7310", "hold7311", "hold7315", "hold7320",
  "hold7321", "hold7324", "hold7325", "hold7326", "hold7331", "hold7334", "hold7335", "hold7336",
  "hold7339", "hold7340", "hold7341", "hold7344", "hold7345", "hold7346", "hold7350", "hold7351",
  "hold7354", "hold7355", "hold7359", "hold7360", "hold7365", "hold7366", "hold7371", "hold7374",
  "hold7375", "hold7376", "hold7378", "hold7379", "hold7380", "hold7381", "hold7385", "hold7386",
  "hold7390", "hold7391", "hold7393", "hold7394", "hold7395", "hold7396", "hold7399", "hold7400",
  "hold7401", "hold7403", "hold7404", "hold7405", "hold7406", "hold7408", "hold7409", "hold7410",
  "hold7411", "hold7413", "hold7414", "hold7415", "hold7416", "hold7418", "hold7419", "hold7420",
  "hold7421", "hold7425", "hold7426", "hold7429", "hold7430", "hold7431", "hold7434", "hold7435",
  "hold7436", "hold7439", "hold7440", "hold7441", "hold7443", "hold7444", "hold7445", "hold7446",
  "hold7450", "hold7454", "hold7455", "hold7456", "hold7460", "hold7465", "hold7468", "hold7469",
  "hold7470", "hold7473", "hold7474", "hold7475", "hold7477", "hold7478", "hold7479", "hold7480",
  "hold7489", "hold7490", "hold7491", "hold7494", "hold7495", "hold7496", "hold7499", "hold7500",
  "hold7501", "hold7504", "hold7505", "hold7506", "hold7509", "hold7510", "hold7513", "hold7514",
  "hold7516", "hold7517", "hold7518", "hold7519", "hold7526", "hold7527", "hold7530", "hold7531",
  "hold7533", "hold7534", "hold7535", "hold7541", "hold7542", "hold7548", "hold7549", "hold7724",
  "hold7731", "hold7732", "hold7733", "hold7734", "hold7746", "hold7747", "hold7751", "hold7752",
  "hold7825", "hold7897", "hold7910", "hold7916", "hold7940", "hold7955", "hold7960", "hold7979",
  "hold7985", "hold7990", "hold7997", "hold8019", "hold8025", "hold8033", "hold8038", "hold8043",
  "hold8048", "hold8061", "hold8074", "hold8083", "hold8087", "hold8088", "hold8089", "hold8090",
  "hold8096", "hold8101", "hold8106", "hold8114", "hold8123", "hold8129", "hold8132", "hold8150",
  "hold8153", "hold8165", "hold8170", "hold8174", "hold8180", "hold8185", "hold8188", "hold8206",
  "hold8207", "hold8209", "hold8253", "hold8716", "hold8742", "hold8752", "hold8853", "hold8857",
  "hold8989", "hold10522", "hold11373", "hold11626", "hold11684", "hold12105", "hold13028", "hold13033",
  "hold13034", "hold13035", "hold13102", "hold13107", "hold13112", "hold13115", "hold13119", "hold13128",
  "hold13129", "hold13139", "hold13142", "hold13144", "hold13148", "hold13152", "hold13154", "hold13221",
  "hold13222", "hold13225", "hold13231", "hold13255", "hold13266", "hold13273", "hold13587", "hold13588",
  "hold13589", "hold13590", "hold13591", "hold13592", "hold13593", "hold13596", "hold13598", "hold13599",
  "hold13600", "hold13603", "hold13614", "hold13618", "hold13619", "hold13620", "hold13623", "hold13632",
  "hold13633", "hold13640", "hold13651", "hold13654", "hold13664", "hold13665", "hold13785", "hold13786",
  "hold13787", "hold13789", "hold13791", "hold13792", "hold13793", "hold13794", "hold13796", "hold13797",
  "hold13798", "hold13799", "hold13800", "hold13801", "hold13803", "hold13805", "hold13806", "hold13807",
  "hold13808", "hold13810", "hold13811", "hold13812", "hold13813", "hold13814", "hold13815", "hold13817",
  "hold13818", "hold13821", "hold13823", "hold13825", "hold13829", "hold13831", "hold13839", "hold13850",
  "hold13853", "hold13861",
]

# The band floor's error bound on the band-limited cases (specification,
# "Out-of-band pairs"), in 1/256 sample
[[goal]]
figure = "bench_band_error"
max = 13

# The recovery moves and adds nothing
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# Utilization within the floorplan's band of 50 to 55%
[[goal]]
figure = "utilisation_pct"
min = 50
max = 55

# Power at TT on the sign-off workload: release 1.2's 57.114 mW less the
# 0.027 mW that the plan expects the changes to save (ECO document, Recovery
# ECO 2), rounded up to the hundredth
[[goal]]
figure = "power_mw"
max = 57.09

# Worst slacks no lower than release 1.2's
[[goal]]
figure = "setup_slack_ns"
min = 0.0276

[[goal]]
figure = "hold_slack_ns"
min = 0.0087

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

# Committed hand-off views of release 1.3 and the pin table, as make
# eco2-views writes them from the recovery ECO's layout; the pins do not change
[[rebuilt]]
committed = "views/gibbon_ske.lef"
built = "build/eco2/views/gibbon_ske.lef"

[[rebuilt]]
committed = "views/gibbon_ske_*.lib"
built = "build/eco2/views/gibbon_ske_*.lib"

[[rebuilt]]
committed = "doc/pin_table.rst"
built = "build/eco2/views/pin_table.rst"
