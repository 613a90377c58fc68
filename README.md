# Gibbon-SKE

Gibbon-SKE is the transmit/receive I/Q skew estimator of a coherent optical
DSP. It frames a transmit loopback tap and a receive tap into 512-point
overlap-save frames, transforms both with one shared radix-2 FFT, accumulates
the 2x2 widely linear cross-spectra of every mirror bin pair over a programmed
number of frame pairs, solves each pair for the real-lane path responses and
fits their phase slopes. Software reads the four lane delays and a fit
residual over AHB-Lite. Both taps also pass unchanged to the performance
monitor, exactly 3 cycles later. The block is flat (`gibbon_ske`), in ASAP7
at 1.125 GHz, with 21 SRAM macros and about 44,000 standard cells at
`LANES` = 2. `LANES` may be 1 or 2, and elaboration stops for any other value.

![layout](runs/layout.png)

The routed block of release 1.1 (run 207): the bank field on the west with
the raw banks in its west half, the datapath in the middle, the two
accumulator sets north and south, and the phase macro at the north of the
east strip. Nets and fill are hidden. The cell placement is in
runs/placement.png.

Release 1.1 is signed off. It gates the clock of every register but a listed
few, derives the macro derates from the kit, hands off an SDC that stands
alone and answers review rows S11 to S18. Its figures come from commit
677b0a5: the whole sign-off of run 207 (SIGNOFF PASS, 29 checks), repeated
by `make signoff` from a clean clone (SIGNOFF PASS, 30 checks, `record` and
`rebuilt` among them), and the release run 208 (`signoff run --release`,
SIGNOFF PASS, nothing open). The release notes are in `doc/release.rst`. Release 1.0 is commit
3b5c214 (runs 205 and 206), and it still builds from that commit.

## Targets and results

Figures come from the whole sign-off run of run record 207 on commit 677b0a5,
unless another source is named.

| target | specification | measured | source |
|---|---|---|---|
| main clock, setup at SS with OCV and uncertainty | 888.9 ps, slack >= 0 | +41.8 ps | sign-off, func |
| hold at FF | slack >= 0 | +18.7 ps | sign-off, func and shift |
| fabric clock | 2.0 ns | met, +478.6 ps at the worst hclk path | sign-off; `make paths_record` |
| scan shift | 100 MHz | +7.38 ns setup at SS | sign-off, shift |
| frame-pair interval | 4,608 + 2,048/L = 5,632 cycles | 5,632; 6,656 at L = 1 | sign-off bench; `make bench_lanes1` |
| pass-through latency | constant, at most 4 cycles | 3 for every beat | sign-off bench; checker in `make latency` |
| bank read latency | constant, at most 3 cycles | 3 for every bank and word | checker in `make latency`, bank array unit bench |
| clock gating throughout | every register gated but a listed few | 8,057 of 8,817 `clk` and 245 of 273 `hclk` registers behind a gate; the rest listed in the specification | `make clock_gating` |
| standard cells | about 50,000 (bar 100,050) | 44,226 synthesized at L = 2, 55,979 placed | sign-off size and placement |
| SLVT share | at most 25% | 0% | `make cell_share` |
| utilization | 52% at freeze | 54.3% routed (cells, taps and macros) | sign-off placement |
| outline | 2.4:1, long side east-west, die at most 30,716.2 um2 | core 261.144 x 108.810 um, die 271.512 x 113.130 um (30,716.2 um2) | sign-off placement, goals |
| clock skew, port register skew | port registers within 30 ps of the mean | 31.5 ps, 18.5 ps | sign-off clocks |
| signal and supply layers | signals through M7, power on M8 and M9 | as stated | sign-off routing |
| static IR drop | at most 3% per rail | 0.18% (1.25 mV) | sign-off ir |
| power, sustained workload | | 57.0 mW at TT, 48.3 mW of it in macros (70.9 mW in release 1.0) | sign-off power |
| power, no run active | | 42.4 mW at TT, 4.9 mW without the specification's 37.5 mW for the macros (61.6 and 24.1 mW in release 1.0) | `make idle_power` |
| DRC, LVS | clean | no violation on the 68 of 336 windows that the deck ran on, with 121,087 markers in 13 rules that stock blocks also break left unjudged; LVS traced to cell pins, macros as black boxes | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6% and 98.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 70.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF and three models within 5 ps or 1% of the block, area equal to the die; plain SDC per mode and corner, port slacks within 1 ps of the mode SDC's and outputs within 1.62 ps of sign-off's | sign-off rebuilt; `make views`, `make handoff-sdc-check` |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed:

- Specification, interface document, integration notes, review table (R1 to
  R16, S1 to S18, and G1 to G11 from the review of the clock gating plan),
  clock and grid plan, test plan, project checks and release notes in
  `doc/`, with the pin table that `make pin-table` writes.
- Bit-exact reference model (`model/`) and its generated cases
  (`tests/cases/`, made by `model/make_cases.py`, checked in CI).
- Full RTL at `LANES` = 2, bit-exact against the model on every case, and
  the testbench's workload at `LANES` = 1.
- Clock gating throughout: unit gates, group gates and a gate for each
  register enable, every test enable on `scan_en`, the ungated registers
  listed with their reasons, and a check that fails on any other; each gate
  compared in its unit bench with the same unit with the gate forced open.
- Testbench of nine runs, coverage and mutants, checkers bound to the
  bank array and the pass-through, and an idle testbench for the idle power.
- Constraints for `func` and `shift` with macro derates from the kit and
  crossing exceptions on the held registers only, synthesis, floorplan,
  macro and pin placement, power grid, scan, placement, reset tree, clock
  gates placed with their registers, clock trees, routing, hold repair on
  the extracted routes, fill and the GDS merge, with `make signoff` running
  everything from the sources.
- Hand-off views from the routed layout: the LEF abstract and the three
  timing models committed under `views/` and held equal to a fresh build,
  a plain SDC per mode and corner, SPEF extracted as sign-off extracts, and a check of
  the chip-level reset lines of the integration notes.
- Release 1.1: SIGNOFF PASS in the whole run (run 207), again from a clean
  clone, and with the release bars (run 208), and the project's own checks
  pass on that layout. In the clean clone the hand-off SDC check failed
  once, with one file per mode for all three corners; the files are now per
  mode and corner, and that step, rerun in the same clone on the fixed
  commit, passes (run record 208).

Open:

- The timing models leave out the crossings' `set_max_delay -to` bounds,
  which the model writer cannot carry. The integration notes give the SDC
  lines that the chip adds for `rst_n` and `hresetn`, and
  `make integration-sdc-check` times them on the models.
- `LANES` = 4 is refused at elaboration: the last lane read of a mirror
  phase would fall in the cycle of the next frame pair's first spectra
  write, and the mirror phase would have to start one cycle earlier.
- Sign-off's own testbench accepts no bind, so the bank and pass-through
  checkers run in the unit benches and in `make latency`, not in the
  sign-off bench, gate-level or mutant runs.
- No formal proof shows that a gate closes only when its registers would
  hold. The unit benches' comparisons with each gate forced open stand for
  it, and they see only what their stimulus reaches.
- Mutant survivors that no test at the ports can reach are listed with their
  reasons in the test plan, section Mutants. The control mutants are at the
  bar (14 of 20).
- The weighting of the specification leaves out-of-band pairs of a
  pulse-shaped transmit tap with small non-zero weights, which moved the
  model's estimate by up to 58/256 sample in a trial with 80% of the band
  filled. The cases use a full-band signal.
- The macros have no layout in the kit, so DRC and LVS see them as black
  boxes, and their timing and power are estimates. Sign-off's DRC deck runs
  on a drawn fifth of the die's windows.

The design is flat, so no flat-timing script across levels is needed.

## Use

The test command, which `.ci/run` calls:

```sh
make ci
```

It runs the model tests, regenerates the cases and compares them, runs
`signoff run signoff/gibbon_ske.toml --only lock,design,bench,coverage,mutants`,
synthesizes, places (stopping on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), checks that
every register of the placed netlist is behind a clock gate or on the
specification's list of ungated registers, checks the floorplan and scan
settings, proves the placed netlist equal to the RTL and
runs `signoff run --early` on the placed DEF. It ends with a line
`N passed, M failed`. A clean clone takes about 10 minutes.

`make signoff` builds everything from the sources to GDS, writes the
hand-off views, runs the whole sign-off and the project's own checks with
their failing runs, and lists every failure. It takes about an hour and 30 GB. `make release` then runs the release bars on the same layout
(`signoff run --release`, about 20 minutes).

`make views` writes the hand-off set into `build/views`, `make views-commit`
copies the abstract and the models into `views/`, and `make pin-table`
writes `doc/pin_table.rst`. Other targets: `make synth`, `make place`,
`make gds`, `make check_floorplan`, `make equiv-placed`, `make early`,
`make checks`, `make test-model`, `make cases-check`.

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
| `tests/` | model tests, generated cases, unit benches, check inputs |
| `model/` | reference model and case generator |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, views |
| `tools/` | synthesis script, tool make include, equivalence job |
| `scripts/` | project checks, pin table, CI step runner |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | committed LEF abstract and timing models (generated by `make views`) |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, test plan |
