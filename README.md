# Gibbon-SKE

Gibbon-SKE is the transmit/receive I/Q skew estimator of a coherent optical
DSP. It frames a transmit loopback tap and a receive tap into 512-point
overlap-save frames, transforms both with one shared radix-2 FFT, accumulates
the 2x2 widely linear cross-spectra of every mirror bin pair over a programmed
number of frame pairs, solves each pair for the real-lane path responses and
fits their phase slopes, leaving out the pairs whose transmit power lies under
a programmable floor (`BAND`). Software reads the four lane delays and a fit
residual over AHB-Lite, and gets an interrupt when a run ends or when the main
reset aborts it. Both taps also pass unchanged to the performance monitor,
exactly 3 cycles later. The block is flat (`gibbon_ske`), in ASAP7, with 21
SRAM macros and about 44,500 synthesized cells at `LANES` = 2. One layout
serves two speed grades: 1.25 GHz (160 GBd / 128) and 1.125 GHz
(144 GBd / 128).

![layout](runs/release_3_0_layout.png)

Release 3.0, routed at 800 ps (run record 223). Macros are green, and each
red square marks one of the 38 groups of spare cells kept for metal-only
fixes.

Release 3.0 is a new layout from the RTL, on the outline, macros, pins and
pin order of release 2.1, built for the 1.25 GHz grade and signed off at both
grades on the same layout (specification, section Release 3.0 speed grade).
Release 2.1's abort interrupt (`IRQ[1]`, `CONTROL[2]`, revision 0x03) is now
in the RTL as ordinary slave registers, reset by `hresetn`, gated and in the
scan chain. The register map and revision are release 2.1's, so both grades
are one software target.

RTL freeze for release 3.0 is commit 118eb1f, where the folded RTL met placed
timing at SS at 800 ps by 66.1 ps (run record 222). The RTL has not changed
since.

What is signed off:

- **Release 3.0 is signed off at both grades in the working build**: the
  whole sign-off of the layout at 800 ps gave SIGNOFF PASS on
  `signoff/gibbon_ske_1250.toml` (1.25 GHz) and on `signoff/gibbon_ske.toml`
  (1.125 GHz), 29 checks each with `--record`, and every project check and
  its failing run passed (run record 223, layout of commit 2a2bc50's flow).
  `make signoff` in a clean clone of commit 45bd890 with an empty build
  folder rebuilt the same layout byte for byte, gave SIGNOFF PASS on both
  configurations (29 checks each, the record compared 20 of 20, `lock`
  being N/A outside the workspace) and passed all 13 steps, every project
  check and its failing run and the hand-off SDC check of both grades
  included, in 96.4 minutes; `signoff run signoff/gibbon_ske_1250.toml
  --release` on that build passed in 19.1 minutes (run record 224). Later
  commits change documents only.
- **Release 2.1 and release 2.0 are signed off** from commit 605f578:
  `make signoff` in a clean clone gave SIGNOFF PASS on both and passed all
  24 steps in 122 minutes, and `--release` on release 2.1 passed (run record
  221).
- **Release 1.3 is not signed off in full** (its power goal, 57.097 mW
  against 57.09, stayed open), and neither is **release 1.2** (utilization
  55.1% over the floorplan band); **release 1.1 is signed off** (commit
  4903f47, runs 207 and 208). Run record 213 is their last clean-clone run.

Releases 2.0 and 2.1 are no longer built by `make` here. Commit 605f578
rebuilds and signs off both from a clean clone (run record 221 is that run):

```sh
git clone <this repository> gibbon && cd gibbon && git checkout 605f578
make signoff            # release 2.0, then release 2.1's metal fix on it: layouts, views, sign-off, checks
make metal-eco-release  # the release bars on release 2.1's configuration
```

Releases 1.1 to 1.3 build the same way from commit dd8cdcf (`make signoff`,
`make release`), and release 1.1 alone from 4903f47. The release notes are in
`doc/release.rst`.

## Targets and results

Release 3.0's figures come from its whole sign-off runs with `--record` in
the working build on the layout of commit 2a2bc50's flow (run record 223)
and the project's checks on that build; the clean clone of commit 45bd890
repeated them exactly (run record 224). Release 2.1's come from
run record 219 (commit 605f578, repeated by run record 221).

| target | specification | release 3.0 at 1.25 GHz | release 3.0 at 1.125 GHz | release 2.1 | source |
|---|---|---|---|---|---|
| main clock, setup at SS with OCV and uncertainty | 800 ps or 888.9 ps, slack >= 0 | +31.9 ps | +120.8 ps | +45.8 ps at 888.9 ps | sign-off, func |
| hold at FF (SS) | slack >= 0 | +13.1 ps (+27.8 ps) | +13.1 ps (+27.8 ps) | +9.0 ps (+28.2 ps) | sign-off, func and shift |
| scan shift | 100 MHz | +7.38 ns | +7.38 ns | +7.27 ns | sign-off, shift |
| tap input and monitor output budgets | 45.0% and 39.94% of the period | 360 ps, 319.5 ps, met | 400 ps, 355 ps, met | 400 ps, 355 ps | sign-off slack, constraints |
| frame-pair interval, pass-through | 4,608 + 2,048/L cycles, at most 4 cycles | 5,632, 3 | 5,632, 3 | 5,632, 3 | sign-off bench, goals |
| frame pairs a second | | 221,946 | 199,751 | 199,751 | 5,632 cycles at the clock |
| lane error on pulse-shaped lines, F = 8, SNR 20 dB | at most 13/256 sample | 4/256 | 4/256 | 4/256 | sign-off bench, goal |
| bank read, access cycle at SS | 3 cycles, every bank | +275.0 ps (`u_bank0`) at 800 ps | | +367.3 ps at 888.9 ps | `make bank_read` |
| clock skew over all `clk` registers at SS | at most 40.0 ps (5% of 800 ps) | 35.9 ps | 35.9 ps | 33.6 ps (target 44.4 ps) | `make clock_skew` |
| clock skew, sign-off's reading; port-register skew | within 5% of the period | 34.2 ps; 11.5 ps | 34.2 ps; 11.5 ps | 30.5 ps; 12.0 ps | sign-off clocks |
| slew at every clock-tree pin | 75 ps at SS, TT, FF in every mode (SDC), 60 ps at TT | 55.9 ps at SS, 42.8 ps at TT, 38.2 ps at FF | the same | 52.9, 36.2, 32.6 ps | `make clock_tree_slew` |
| clock-pin slew at TT | at most 60 ps | 35.6 ps | 35.6 ps | 31.8 ps | sign-off clocks |
| mean `clk` arrival at SS (insertion) | at most 420 ps (plan) | 350.6 ps (model 363.8 ps) | the same | 391.9 ps (model 403.4 ps) | sign-off clocks, views |
| SLVT, LVT, RVT | SLVT at most 25% | 1.4%, 28.2%, 70.4% | the same | 0%, LVT and RVT | `make cell_share`, every stage |
| standard cells | about 50,000 (bar 100,050) | 44,529 synthesized, 54,686 placed | the same | 45,324, 53,207 | sign-off size, placement |
| hold buffers | | 2,683 | the same | 2,094 | final DEF |
| utilization | floorplan band 50 to 55% | 54.4% | 54.4% | 53.9% | sign-off goal |
| spare cells | about 1% of the cells | 38 groups, 456 cells free | the same | 11 used, 445 free | `make check_floorplan` |
| outline, pins, pin order | fixed at RTL freeze | unchanged, pin table equal to release 2.1's | the same | unchanged | sign-off rebuilt, `make pin-table-check` |
| static IR drop | at most 3% per rail | 0.22% | 0.20% | 0.18% | sign-off ir |
| power, sustained workload at TT | | 59.94 mW (macros 49.25, clock network 4.21, leakage 2.74) | 57.98 mW | 57.66 mW | sign-off power |
| power with no run active, TT | | 43.25 mW | 42.96 mW | 42.94 mW | `make idle_power`, `idle_power_1250` |
| DRC, LVS | clean | no violation on the 68 of 336 windows drawn, 121,920 markers in the stock rules left unjudged; LVS traced, macros as black boxes | the same | the same on three draws | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.4% | 99.6%, 98.4% | 99.6%, 98.4% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | 86.7%, 75.0% | 86.7%, 75.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF and models in `views/` (the hand-off SDC of both grades is built) | the same | at commit 605f578 | sign-off rebuilt |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed in release 3.0:

- The 1.25 GHz grade on one layout with the 1.125 GHz grade, from one
  table of the period and the tap and monitor budgets (`constraints/grades.sdc`).
  No RTL change was needed: every unit kept at least 63.7 ps at placement.
- Release 2.1's abort interrupt is in the RTL as gated, resettable and
  scanned slave registers; the locked testbench passes its 12 runs at both
  periods.
- The plan's section Release 3.0 speed grade and its review rows T1 to T8,
  each with its fix and run.
- Review row S33: a corner bench (`tests/bench`) catches four of the six
  survivors of the seed-5 draw (28 of 30 and 20 of 20 at both grades); the
  other two change no output, as the test plan explains. S34: the reset
  window after `hresetn` is tested at eleven timings and the interface
  document now gives both of its outcomes. S35: hold at FF is +13.1 ps at
  sign-off, over the repair's 10 ps target. S36: the unit benches check
  revision 0x03, `CONTROL[2]` and `IRQ[1]`, in CI.

Open:

- The default mutant draw still meets both bars exactly (26 of 30, 15 of
  20). The corner bench counts for coverage and mutants but not at a
  release, so `--release` judges the testbench alone, which gives the same
  draw and counts.
- Two survivors of the seed-5 draw (`fft_valid_1[0]` stuck at 1, and the
  reset in the fit's clock enable) have no catching case, because no port
  shows them (test plan).
- `+test=request` of the corner bench uses a 50 ps `rst_n` pulse, far under
  the minimum length, to reach the start request's reset value.
- Sign-off's DRC deck runs on 68 of the die's 336 windows.
- With the simulator's fully random start values, an RTL assertion of the
  FFT fires at time 0, before any reset, in the corner bench; sign-off's
  starts (zeros and ones) pass.
- `LANES` = 4 is refused at elaboration (the mirror phase would have to
  start one cycle earlier).
- The timing models leave out the crossings' `set_max_delay -to` bounds
  (the integration notes give the SDC lines, `make integration-sdc-check`
  times them at both grades).
- The bank and pass-through checkers run in the unit benches and in
  `make latency`, not in sign-off's bench.
- No formal proof shows that a gate closes only when its registers would
  hold.
- The macros have no layout in the kit and typical-only views.

The design is flat, so no flat-timing script across levels is needed.

## Use

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs the model tests, regenerates the cases and compares them, runs
`signoff run --only lock,design,bench,coverage,mutants` on both grades'
configurations (`signoff/gibbon_ske.toml` and `signoff/gibbon_ske_1250.toml`),
runs the unit benches of the control path, synthesizes, places (stopping on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), checks that every register of the placed netlist is
behind a clock gate or on the specification's list of ungated registers,
checks the floorplan, spare cells and scan settings with their failing runs,
proves the placed netlist equal to the RTL and runs `signoff run --early` on
the placed DEF for both grades. It ends with a line `N passed, M failed`.
A clean clone of c7723f1 passed all 15 steps in 15.0 minutes with an empty
HOME (and one of 2a2bc50 in 14.6 minutes).

`make signoff` builds release 3.0 from the sources to GDS, writes its
hand-off views, runs the whole sign-off of the 1.25 GHz grade and then of the
1.125 GHz grade on the same layout, and the project's own checks with their
failing runs, the clock-tree slew and skew checks included, and lists every
failure. `make release` runs the release bars on the 1.25 GHz configuration.
In a clean clone of 45bd890 `make signoff` took 96.4 minutes and
`make release-run` 19.1 (run record 224).

Other targets: `make synth`, `make place`, `make gds`, `make views`,
`make views-commit` (copies the abstract and models into `views/`),
`make layout_image`, `make check_floorplan`, `make equiv-placed`,
`make early`, `make early-1250`, `make checks`, `make clock_tree_slew`,
`make clock_skew`, `make pin-table`, `make test-model`, `make cases-check`,
`make unit-control`.

## Tools

The project needs the sign-off command `signoff` (configuration in
`signoff/`); only its SIGNOFF PASS counts as signed off. Synthesis,
place-and-route, simulation and equivalence tools, their versions and
which runs each step are in `tools/README.rst`. OpenROAD, OpenSTA, KLayout,
Verilator and Python 3 with NumPy do the rest. Put `build/` wherever you like
(a link to a cache folder works); every result is rebuilt from the committed
files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, bound checkers, and simulation models of the macros and instantiated cells |
| `tests/` | model tests, generated cases, the corner bench, unit benches, check inputs |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode and speed grade |
| `flow/` | floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, views, layout picture, the speed-grade trial's unit report |
| `tools/` | synthesis script, tool make include, equivalence job |
| `scripts/` | project checks, pin table, CI step runner |
| `signoff/` | sign-off configurations of both grades, their shared settings and the locked limits |
| `views/` | committed LEF abstract and timing models of release 3.0 (generated by `make views`) |
| `runs/` | run table, records and the sign-off record |
| `doc/` | specification, interface, integration notes, review, test plan, checks, ECO plan, releases |
