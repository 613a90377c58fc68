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
the four-lane part (release 4.0, about 55,500 synthesized cells, a frame
pair every 5,120 cycles) and the two-lane part (release 3.1, about 44,600
cells, 5,632 cycles). Each part has one layout that serves two speed grades:
1.25 GHz (160 GBd / 128) and 1.125 GHz (144 GBd / 128).

![layout](runs/release_4_0_layout.png)

Release 4.0, the four-lane part, routed at 800 ps (run record 226). Macros
are green, and each red square marks one of the 48 groups of spare cells
kept for metal-only fixes.

## Status

Figures of both parts come from one working build (run record 226). Its
layouts are those of commit 6cf8f84's sources, and the four sign-off runs
with `--record` and the project's checks ran at commits cf6558f to
a791303. The commits between change documents, the corner bench, the
committed views and the sign-off record, and no input of a layout.

- **Release 4.0 (four lanes) and release 3.1 (two lanes) are laid out from
  the mended RTL and are not signed off.** Both faults in block acceptance
  are mended at their cause (commit 6cf8f84): a start after an `hresetn`
  abort is accepted only once the aborted run's frame pair, solve or fit
  has finished, and capture takes no block once the run's last block pair
  is complete. The corner bench's `abort_start` and `last_pair` runs failed
  on the RTL before the mend and pass on it at both parts and periods. All
  four sign-off runs give SIGNOFF OPEN: 28 checks pass, the committed views
  of both parts included, and `mutants` (25 of 30 over the whole design, 26
  needed) stands in `signoff/pending`. Release 4.0 keeps its fixed outline,
  now a locked goal (die 36,380.5 um2, met), and release 3.1 release 3.0's
  outline, pins and pin table. Setup at SS is +25.0 ps (four lanes) and
  +27.3 ps (two lanes) at 1.25 GHz, +113.9 and +116.2 ps at 1.125 GHz, and
  hold at FF +12.6 and +12.7 ps.
- **Release 3.0 (two lanes) is signed off at both grades** from commit
  45bd890 (run records 223 and 224), and carries both faults. The mend
  changes the two-lane function, so the two-lane netlist no longer equals
  release 3.0's RTL: `make PART=lanes2 equiv-release3` proved that equality
  up to commit 6644e73 (EQUIVALENT in 28 s, verdict in `tools/logs/`), and
  stays in the tree for that commit.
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

The figures of releases 4.0 and 3.1 come from the whole sign-off of all
four configurations with `--record` on the two layouts in the working build
and the project's checks on them (run record 226); release 3.0's from its
sign-off with `--record` (run record 223), which the clean clone of commit
45bd890 repeated exactly (run record 224). "Open" marks a figure that misses
its target.

| target | specification | release 4.0 at 1.25 GHz (1.125 GHz) | release 3.1 at 1.25 GHz (1.125 GHz) | release 3.0 at 1.25 GHz | source |
|---|---|---|---|---|---|
| main clock, setup at SS with OCV and uncertainty | 800 ps or 888.9 ps, slack >= 0 | +25.0 ps (+113.9 ps) | +27.3 ps (+116.2 ps) | +31.9 ps (+120.8 ps at 1.125 GHz) | sign-off, func |
| hold at FF (SS) | slack >= 0 | +12.6 ps (+31.2 ps) | +12.7 ps (+29.4 ps) | +13.1 ps (+27.8 ps) | sign-off, func and shift |
| scan shift | 100 MHz | +7.41 ns | +7.35 ns | +7.38 ns | sign-off, shift |
| tap input and monitor output budgets | 45.0% and 39.94% of the period | 360 ps, 319.5 ps, met (400 ps, 355 ps) | the same | 360 ps, 319.5 ps, met | sign-off slack, constraints |
| frame-pair interval, pass-through | 4,608 + 2,048/L cycles, at most 4 cycles | 5,120, 3 | 5,632, 3 | 5,632, 3 | sign-off bench, goals |
| frame pairs a second | | 244,141 (219,727) | 221,946 (199,751) | 221,946 | the interval at the clock |
| lane error on pulse-shaped lines, F = 8, SNR 20 dB | at most 13/256 sample | 4/256 | 4/256 | 4/256 | sign-off bench, goal |
| dropped pairs after an `hresetn` abort and after a run's last block pair | none while the DSP keeps its pace (interface document) | 0 | 0 | not met: 1 to 3 | corner bench `abort_start`, `last_pair` |
| bank read, access cycle at SS | 3 cycles, every bank | +242.0 ps (`u_bank3`) at 800 ps | +284.4 ps (`u_bank0`) | +275.0 ps (`u_bank0`) | `make bank_read` |
| clock skew over all `clk` registers at SS | at most 40.0 ps (5% of 800 ps) | 35.2 ps | 35.3 ps | 35.9 ps | `make clock_skew` |
| clock skew, sign-off's reading; port-register skew | within 5% of the period | 29.8 ps; 13.1 ps | 31.3 ps; 11.7 ps | 34.2 ps; 11.5 ps | sign-off clocks |
| slew at every clock-tree pin | 75 ps at SS, TT, FF in every mode (SDC), 60 ps at TT | 57.1 ps at SS, 43.6 ps at TT, 37.2 ps at FF | 53.2 ps at SS, 34.3 ps at TT, 31.2 ps at FF | 55.9 ps at SS, 42.8 ps at TT, 38.2 ps at FF | `make clock_tree_slew` |
| clock-pin slew at TT | at most 60 ps | 42.2 ps | 32.8 ps | 35.6 ps | sign-off clocks |
| mean `clk` arrival at SS (insertion) | at most 420 ps at four lanes (plan) | 365.4 ps | 378.5 ps | 350.6 ps | sign-off clocks |
| SLVT, LVT, RVT | SLVT at most 25% | 1.2%, 34.4%, 64.4% | 1.6%, 30.0%, 68.4% | 1.4%, 28.2%, 70.4% | `make cell_share`, every stage |
| standard cells | 73,600 at four lanes (bar 110,400); about 50,000 at two (bar 100,050) | 55,496 synthesized, 66,125 placed | 44,585, 53,997 | 44,529, 54,686 | sign-off size, placement |
| hold buffers | | 3,111 | 2,756 | 2,683 | final DEF |
| utilization | floorplan band 50 to 55% | 51.71% routed, 50.1% placed | 54.07% routed, 52.6% placed | 54.4% | sign-off goal, `make check_floorplan` |
| die area | at most 36,380.5 um2 at four lanes (goal) | 36,380.5 um2, met | 30,716.2 um2 | 30,716.2 um2 | sign-off goals |
| spare cells | about 1% of the cells | 48 groups, 624 cells, 576 free | 38 groups, 494 cells, 456 free | 38 groups, 456 cells free | `make check_floorplan` |
| outline, pins, pin order | fixed at RTL freeze; release 3.0's pin order | 440 rows, die 295.488 x 123.120 um; every edge in release 3.0's order | release 3.0's outline and pin table | release 2.1's outline and pin table | specification, `make pin_order`, `pin-table-check` |
| static IR drop | at most 3% per rail | 0.19% (0.18%) | 0.19% (0.18%) | 0.22% | sign-off ir |
| power, sustained workload at TT | | 61.23 mW (59.14 mW); macros 49.97, clock network 4.31, leakage 2.75 | 59.62 mW (57.69 mW); macros 49.24, clock network 3.90, leakage 2.74 | 59.94 mW | sign-off power |
| power with no run active, TT | | 43.52 mW (43.21 mW) | 43.25 mW (42.96 mW) | 43.25 mW | `make idle_power`, `idle_power_1250` |
| DRC, LVS | clean | no violation on the 78 of 390 windows drawn, 148,491 markers in 14 stock rules left unjudged; LVS traced, macros as black boxes | no violation on 68 of 336 windows, 122,246 markers | 68 of 336 windows, 121,920 markers | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | 99.6%, 98.4% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (open), 75.0% | 83.3% (open), 75.0% | 86.7%, 75.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF, models and SDC in `views/lanes4/`, model check 33 of 33, hand-off SDC check passed | in `views/`, model check 33 of 33, hand-off SDC check passed | LEF and models at commit 45bd890 | sign-off rebuilt, `make views`, `handoff-sdc-check` |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed:

- Run control: a start after an `hresetn` abort waits for the aborted run's
  frame pair, solve or fit, and capture disarms once the run's last block
  pair is complete, so neither case counts a drop (specification, Capture
  and Control; interface document, Capture and block acceptance and Run
  control). Each has a corner-bench run that failed before the mend (run
  record 226).
- Both parts laid out from the mended RTL with the flow unchanged, and all
  four configurations signed off as far as the pending list allows, with
  the project's checks and their failing runs at both parts (run record
  226). The four-lane outline is a locked goal and is met.
- Both parts' hand-off views and pin tables are committed and held equal to
  a fresh build by sign-off's `rebuilt`.
- Four lanes (release 4.0's first half): at `LANES` = 4 the FFT raises
  `mirror_go` one cycle earlier and a frame pair takes 5,120 cycles
  (specification, sections Throughput and Mirror phase boundary), with the
  plan's section Release 4.0 four-lane part and its review rows D1 to D6
  (run record 225).
- The mean `clk` arrival at four lanes is 365.4 ps at SS, under the plan's
  420 ps, and the skew over all `clk` registers 35.2 ps (review row D2).
- The interface document and the integration notes name both parts and the
  outcomes of the orders that a driver has to know.

Open:

- `mutants` over the whole design catches 25 of 30 at both parts and both
  grades (26 needed). None of the five survivors changes an output at the
  ports: each was made by hand on the mended RTL and run in all 20 runs of
  both benches at two and four lanes with every port recorded, equal to the
  design's (run record 226). All four configurations list it in
  `signoff/pending`, so none is signed off. The control draw meets its bar
  (15 of 20).
- The tap inputs' unit slack (+86.3 ps on the first pass, review row D3)
  was not measured again on the new layout; sign-off's port budgets pass.
- `make PART=lanes4 integration-sdc-check` does not run: the notes' SDC
  lines carry the two-lane insertion and give the four-lane one in their
  text.
- Two survivors of the seed-5 draw (`fft_valid_1[0]` stuck at 1, and the
  reset in the fit's clock enable) have no catching case, because no port
  shows them (test plan).
- `+test=request` of the corner bench uses a 50 ps `rst_n` pulse, far under
  the minimum length, to reach the start request's reset value.
- Sign-off's DRC deck runs on 78 of the four-lane die's 390 windows and 68
  of the two-lane die's 336.
- The timing models leave out the crossings' `set_max_delay -to` bounds
  (the integration notes give the SDC lines, `make integration-sdc-check`
  times them at both grades).
- The bank and pass-through checkers run in the unit benches and in
  `make latency`, not in sign-off's bench.
- No formal proof shows that a gate closes only when its registers would
  hold.
- Other flow scripts than the views script are read a command at a time,
  so no script may be edited while a build runs (review row S38).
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
A clean clone of d445a05 passed all 17 steps in 13.1 minutes with an empty
HOME (run record 226).
The `mutants` miss (Closed and open) is on the pending list, so those runs
end open, not failed.

`make signoff` builds the part from the sources to GDS (`PART=lanes4` by
default), writes its hand-off views, runs the whole sign-off of the 1.25 GHz
grade and then of the 1.125 GHz grade on the same layout, and the project's
own checks with their failing runs, the clock-tree slew and skew checks
included, and lists every failure. `make release` runs the release bars on
the 1.25 GHz configuration. `make PART=lanes2 ...` does the same for the
two-lane part. In a clean clone of 45bd890, release 3.0's `make signoff`
took 96.4 minutes and `make release-run` 19.1 (run record 224).

Other targets: `make synth`, `make place`, `make gds`, `make views`,
`make views-commit` (copies the abstract, models and hand-off SDC into `views/` or `views/lanes4/`),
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
| `views/` | committed LEF abstract, timing models and hand-off SDC of the two-lane part, and of the four-lane part in `views/lanes4/` (generated by `make views`) |
| `runs/` | run table, records and the sign-off record |
| `doc/` | specification, interface, integration notes, review, test plan, checks, ECO plan, releases |
