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
SRAM macros. One RTL gives two parts through its sizing parameter `LANES`:
the four-lane part (release 4.0, about 55,400 synthesized cells, a frame
pair every 5,120 cycles) and the two-lane part (release 3.0, about 44,500
cells, 5,632 cycles). Each part has one layout that serves two speed grades:
1.25 GHz (160 GBd / 128) and 1.125 GHz (144 GBd / 128).

![layout](runs/release_4_0_first_pass.png)

Release 4.0, the four-lane part, on its first full pass routed at 800 ps
(run record 225). Macros are green, and each red square marks one of the 48
groups of spare cells kept for metal-only fixes.

## Status

Figures of release 4.0 come from the working build of commit 0900916's
sources (run record 225). Later commits change documents, checks, CI and one
make variable's place, and no input of the layout.

- **Release 4.0 (four lanes) has had its first full pass and is not signed
  off.** The RTL at `LANES` = 4 passes the locked testbench at both periods
  with 5,120 cycles a frame pair (244,141 frame pairs a second at 1.25 GHz,
  219,727 at 1.125 GHz). The frozen RTL (commit d5708b6) on its own outline
  of 440 rows (die 295.488 x 123.120 um) was taken through scan, the clock
  tree, routing and GDS. Both four-lane configurations pass 27 checks
  and miss `mutants` (25 of 30 caught over the whole design, 26 needed),
  which stands in `signoff/pending`. The 1.125 GHz run with `--record`,
  made before the list held the miss, gave SIGNOFF FAIL on it alone, and
  the 1.25 GHz run with `--record` gave SIGNOFF OPEN. Setup at SS is +32.7 ps at 1.25 GHz and +121.6 ps
  at 1.125 GHz, and hold at FF is +12.7 ps. Every timing, layout, power and
  deck check passes. The outline's
  die-area goal is not yet among the locked limits, so closure and the
  release follow.
- **Release 3.0 (two lanes) is signed off at both grades** from commit
  45bd890 (run records 223 and 224). Its function at `LANES` = 1 and 2 is
  unchanged here. The equivalence tool proved the two-lane synthesized
  netlist equal to release 3.0's RTL (commit 118eb1f), EQUIVALENT in 28 s
  (`make PART=lanes2 equiv-release3`, verdict in `tools/logs/`). The
  synthesized netlist, placed and routed DEF, routed netlist and GDS that
  `make PART=lanes2 gds` builds here are byte for byte those that commit
  45bd890 builds (run record 225). On the RTL of this commit the two-lane
  configurations' default mutant draw takes one more line, the four-lane
  schedule's condition in the FFT, and catches 25 of 30, so release 3.0's
  sign-off stands on commit 45bd890, not on this one.
- **Release 2.1 and release 2.0 are signed off** from commit 605f578:
  `make signoff` in a clean clone gave SIGNOFF PASS on both and passed all
  24 steps in 122 minutes, and `--release` on release 2.1 passed (run record
  221).
- **Release 1.3 is not signed off in full** (its power goal, 57.097 mW
  against 57.09, stayed open), and neither is **release 1.2** (utilization
  55.1% over the floorplan band); **release 1.1 is signed off** (commit
  4903f47, runs 207 and 208). Run record 213 is their last clean-clone run.

`make` builds the four-lane part by default (`PART=lanes4`, in
`build/lanes4/`) and the two-lane part with `PART=lanes2` (in `build/`).
Release 3.0 as signed off rebuilds from its own commit:

```sh
git clone <this repository> gibbon && cd gibbon && git checkout 45bd890
make signoff    # release 3.0: layout, views, sign-off at both grades, checks (96.4 minutes, run record 224)
make release    # the release bars at 1.25 GHz
```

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

Release 4.0's figures come from its first full pass: the whole sign-off of
both four-lane configurations on one layout in the working build, the
1.125 GHz run with `--record`, and the project's checks on that build (run
record 225). Release 3.0's come from its sign-off with `--record` (run
record 223), which the clean clone of commit 45bd890 repeated exactly (run
record 224). "Open" marks a figure that misses its target.

| target | specification | release 4.0 at 1.25 GHz | release 4.0 at 1.125 GHz | release 3.0 at 1.25 GHz | source |
|---|---|---|---|---|---|
| main clock, setup at SS with OCV and uncertainty | 800 ps or 888.9 ps, slack >= 0 | +32.7 ps | +121.6 ps | +31.9 ps (+120.8 ps at 1.125 GHz) | sign-off, func |
| hold at FF (SS) | slack >= 0 | +12.7 ps (+28.1 ps) | +12.7 ps (+28.1 ps) | +13.1 ps (+27.8 ps) | sign-off, func and shift |
| scan shift | 100 MHz | +7.39 ns | +7.39 ns | +7.38 ns | sign-off, shift |
| tap input and monitor output budgets | 45.0% and 39.94% of the period | 360 ps, 319.5 ps, met | 400 ps, 355 ps, met | 360 ps, 319.5 ps, met | sign-off slack, constraints |
| frame-pair interval, pass-through | 4,608 + 2,048/L cycles, at most 4 cycles | 5,120, 3 | 5,120, 3 | 5,632, 3 | sign-off bench, goals |
| frame pairs a second | | 244,141 | 219,727 | 221,946 | the interval at the clock |
| lane error on pulse-shaped lines, F = 8, SNR 20 dB | at most 13/256 sample | 4/256 | 4/256 | 4/256 | sign-off bench, goal |
| bank read, access cycle at SS | 3 cycles, every bank | +255.7 ps (`u_bank3`) at 800 ps | | +275.0 ps (`u_bank0`) | `make bank_read` |
| clock skew over all `clk` registers at SS | at most 40.0 ps (5% of 800 ps) | 38.7 ps | 38.7 ps | 35.9 ps | `make clock_skew` |
| clock skew, sign-off's reading; port-register skew | within 5% of the period | 35.5 ps; 17.5 ps | 35.5 ps; 17.5 ps | 34.2 ps; 11.5 ps | sign-off clocks |
| slew at every clock-tree pin | 75 ps at SS, TT, FF in every mode (SDC), 60 ps at TT | 58.7 ps at SS, 40.3 ps at TT, 33.9 ps at FF | the same | 55.9 ps at SS, 42.8 ps at TT, 38.2 ps at FF | `make clock_tree_slew` |
| clock-pin slew at TT | at most 60 ps | 39.5 ps | 39.5 ps | 35.6 ps | sign-off clocks |
| mean `clk` arrival at SS (insertion) | at most 420 ps (plan) | 418.7 ps | 418.7 ps | 350.6 ps | sign-off clocks |
| SLVT, LVT, RVT | SLVT at most 25% | 1.0%, 33.4%, 65.6% | the same | 1.4%, 28.2%, 70.4% | `make cell_share`, every stage |
| standard cells | 73,600 at four lanes (bar 110,400); about 50,000 at two (bar 100,050) | 55,329 synthesized, 67,142 placed | the same | 44,529, 54,686 | sign-off size, placement |
| hold buffers | | 3,503 | the same | 2,683 | final DEF |
| utilization | floorplan band 50 to 55% | 51.99% routed, 50.2% placed | the same | 54.4% | sign-off goal, `make check_floorplan` |
| spare cells | about 1% of the cells | 48 groups, 624 cells, 576 free | the same | 38 groups, 456 cells free | `make check_floorplan` |
| outline, pins, pin order | fixed at RTL freeze; release 3.0's pin order | 440 rows, die 295.488 x 123.120 um; every edge in release 3.0's order | the same | release 2.1's outline and pin table | specification, `make pin_order` |
| static IR drop | at most 3% per rail | 0.19% | 0.18% | 0.22% | sign-off ir |
| power, sustained workload at TT | | 61.53 mW (macros 49.96, clock network 4.62, leakage 2.75) | 59.41 mW | 59.94 mW | sign-off power |
| power with no run active, TT | | 43.88 mW | 43.53 mW | 43.25 mW | `make idle_power`, `idle_power_1250` |
| DRC, LVS | clean | no violation on the 78 of 390 windows drawn, 146,775 markers in 17 stock rules left unjudged; LVS traced, macros as black boxes | the same | 68 of 336 windows, 121,920 markers | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | 99.6%, 98.4% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (open), 75.0% | 83.3% (open), 75.0% | 86.7%, 75.0% | sign-off mutants |
| hand-off views | equal to a fresh build | built in the working build, model check 33 of 33 within tolerance; not committed | | LEF and models in `views/` | sign-off rebuilt |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed in release 4.0's first half:

- Four lanes: at `LANES` = 4 the FFT raises `mirror_go` one cycle earlier,
  so the last lane read of a frame pair stays a cycle ahead of the next
  frame pair's first spectra write and a frame pair takes 5,120 cycles
  (specification, sections Throughput and Mirror phase boundary). The
  elaboration accepts 1, 2 or 4 lanes, and refuses 3. The locked testbench
  passes its runs at both periods at four lanes, the latency check holds
  both latencies constant for every bank and word, and the corner bench and
  the unit benches run at four lanes.
- The two-lane part keeps its function, proved equal to release 3.0's RTL.
- The plan's section Release 4.0 four-lane part with its trial, outline of
  440 rows, floorplan, budget, threshold, hold, clock and spare plans, and
  its review rows D1 to D6, each with its fix and run. RTL freeze is commit
  d5708b6.
- The first full pass to GDS with both four-lane sign-off runs and the
  project's checks at four lanes (run record 225).
- S37: the RTL checks wait for their domain's first reset, and the corner
  bench passes from random start values with both resets at their minimum
  length. S38: the views script is read whole before it runs, since the
  tools read a script a command at a time and an edit during a run caused
  the error (reproduced). Other flow scripts are still read that way, so no
  script may be edited while a build runs.

Open:

- `mutants` over the whole design catches 25 of 30 at both parts and both
  grades on this RTL (26 needed). None of the five survivors changes an
  output at the ports, as the test plan shows for each, so no port test can
  close the gap. All four configurations list it in `signoff/pending`.
  The control draw meets its bar exactly (15 of 20).
- Release 4.0 is a first pass: the outline's die-area goal is not yet among
  the locked limits, the mean `clk` arrival (418.7 ps) is at the plan's bar
  of 420 ps and skew (38.7 ps) 1.3 ps under its target (review row D2), the
  tap inputs keep +86.3 ps at 800 ps (D3), and release 4.0's hand-off views
  are built but not committed or checked against a fresh build.
- Two survivors of the seed-5 draw (`fft_valid_1[0]` stuck at 1, and the
  reset in the fit's clock enable) have no catching case, because no port
  shows them (test plan).
- `+test=request` of the corner bench uses a 50 ps `rst_n` pulse, far under
  the minimum length, to reach the start request's reset value.
- Sign-off's DRC deck runs on 78 of the four-lane die's 390 windows.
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

It runs the model tests, regenerates the cases and compares them, and then,
side by side, `signoff run --only lock,design,bench,coverage,mutants` on both
four-lane configurations (`signoff/gibbon_ske_lanes4.toml` and
`signoff/gibbon_ske_lanes4_1250.toml`), `--only design,bench` on both
two-lane configurations (`signoff/gibbon_ske.toml` and
`signoff/gibbon_ske_1250.toml`), the unit benches of the control path and
synthesis at four lanes. It then places (stopping on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), checks that every register of the placed netlist is
behind a clock gate or on the specification's list of ungated registers,
checks the floorplan, spare cells and scan settings with their failing runs,
proves the placed netlist equal to the RTL and runs `signoff run --early` on
the placed DEF for both grades. It ends with a line `N passed, M failed`.
A clean clone of 05a78ad passed all 17 steps in 17.5 minutes with an empty
HOME.
The four-lane `mutants` miss (Closed and open) is on the pending list, so
those runs end open, not failed.

`make signoff` builds the part from the sources to GDS (`PART=lanes4` by
default), writes its hand-off views, runs the whole sign-off of the 1.25 GHz
grade and then of the 1.125 GHz grade on the same layout, and the project's
own checks with their failing runs, the clock-tree slew and skew checks
included, and lists every failure. `make release` runs the release bars on
the 1.25 GHz configuration. `make PART=lanes2 ...` does the same for the
two-lane part. In a clean clone of 45bd890, release 3.0's `make signoff`
took 96.4 minutes and `make release-run` 19.1 (run record 224).

Other targets: `make synth`, `make place`, `make gds`, `make views`,
`make views-commit` (copies the abstract and models into `views/`),
`make layout_image`, `make check_floorplan`, `make equiv-placed`,
`make early`, `make early-1250`, `make checks`, `make checks_fails`,
`make clock_tree_slew`, `make clock_skew`, `make pin-table`, `make pin_order`,
`make test-model`, `make cases-check`, `make unit-control`,
`make PART=lanes2 equiv-release3`.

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
| `flow/` | the parts' outlines and regions (`parts.mk`), floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, views, layout picture, the unit report |
| `tools/` | synthesis script, tool make include, equivalence job |
| `scripts/` | project checks, pin table, CI step runner |
| `signoff/` | sign-off configurations of both parts and grades, their shared settings and layouts, the locked limits and the pending list |
| `views/` | committed LEF abstract and timing models of release 3.0 (generated by `make views`) |
| `runs/` | run table, records and the sign-off record |
| `doc/` | specification, interface, integration notes, review, test plan, checks, ECO plan, releases |
