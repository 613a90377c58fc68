# Four-state simulator for the project's own checks. The script fills in
# {filelist}, {top} and {out}.

SIM_TOOL ?= poppy
FOUR_STATE_SIM ?= $(SIM_TOOL) sim -f {filelist} --top {top} --seed 1 --threads 1

# Gate-level run that writes SAIF over a window, for the power measurement. The
# script fills in {filelist}, {top}, {design}, {seed}, {threads}, {saif}, {scope}
# (dot-separated) and {from_ps}, and adds the plusargs. The design starts from
# random register and memory contents, because from X most registers without a
# reset would stay unknown through the idle window.
GATE_POWER_SIM ?= $(SIM_TOOL) sim -f {filelist} --top {top} --seed {seed} --threads {threads} --build-threads {threads} \
  -nospecify --two-state=random:{seed} --two-state-module {design} \
  --activity {saif} --activity-scope {scope} --activity-from {from_ps}
