# Gibbon-SKE

Gibbon-SKE is the transmit/receive I/Q skew estimator of a coherent optical
DSP. It frames a transmit loopback tap and a receive tap into 512-point
overlap-save frames, transforms both with one shared radix-2 FFT, accumulates
the 2x2 widely linear cross-spectra of every mirror bin pair over a programmed
number of frame pairs, solves each pair for the real-lane path responses and
fits their phase slopes, leaving out the pairs whose transmit power lies under
a programmable floor (`BAND`). Software reads the four lane delays and a fit
residual over AHB-Lite, and gets an interrupt when a run ends or, from
release 2.1, when the main reset aborts it. Both taps also pass unchanged to the performance
monitor, exactly 3 cycles later. The block is flat (`gibbon_ske`), in ASAP7
at 1.125 GHz, with 21 SRAM macros and about 45,000 standard cells at
`LANES` = 2.

![layout](runs/release_2_1_layout.png)

Release 2.1, routed (run record 219). Macros are green, each red square
marks one of the 38 groups of spare cells, and the 11 spare cells that the
metal fix of release 2.1 uses are yellow.

Release 2.1 adds an interrupt for a run that the main reset aborts
(`IRQ[1]`, `CONTROL[2]`, revision 0x03). It is a metal-only fix on release
2.0's routed layout: 11 spare cells joined on M1 to M4, with no cell added,
removed, resized or moved (ECO document, section Release 2.1 metal fix).

Release 2.0 is a new layout from the RTL, on the outline, macros, pins and
pin order of the earlier releases. The `BAND` floor, which releases 1.2 and
1.3 carried as ECOs on release 1.1's routed database, is now in the RTL, and
the layout has a clock tree built to a clock-path slew limit at SS, macro
clocks placed ahead of the registers, a skew target and spare cells
(specification, section Release 2.0 layout).

RTL freeze for release 2.0 is commit 163db9b, where the folded RTL met
placed timing at SS by 72.7 ps (run record 214). The RTL has not changed
since.

What is signed off:

- **Release 2.1 is signed off.** `make signoff` in a clean clone of commit
  605f578 with an empty build folder built release 2.0 and release 2.1,
  gave SIGNOFF PASS on both configurations (29 checks each there, `lock`
  being N/A outside the workspace) and passed all 24 steps, every project
  check on both layouts and their failing runs included, in 122 minutes;
  `signoff run signoff/gibbon_ske_metal_eco.toml --release` on that build
  passed in 20.5 minutes (run record 221). The figures equal the working
  build's whole sign-off with `--record` (SIGNOFF PASS, 30 checks, run
  record 219). DRC draws with three seeds cover every window with new wire
  (run record 220). Later commits change documents only.
- **Release 2.0 is signed off**, and again in run record 221. `make signoff` in a clean clone of commit
  cee1e7f with an empty build folder gave SIGNOFF PASS (29 checks) and
  passed all 12 steps, the project's checks and their failing runs
  included, in 73.5 minutes; `signoff run --release` on that build passed in
  20.5 minutes (run record 218). Later commits change documents only.
- **Release 1.3 is not signed off in full** (its power goal, 57.097 mW
  against 57.09, stayed open), and neither is **release 1.2** (utilization
  55.1% over the floorplan band); **release 1.1 is signed off** (commit
  4903f47, runs 207 and 208). Run record 213 is their last clean-clone run.

Releases 1.1 to 1.3 are no longer built by `make` here. Commit dd8cdcf
rebuilds and signs off all three from a clean clone:

```sh
git clone <this repository> gibbon && cd gibbon && git checkout dd8cdcf
make signoff    # releases 1.1, 1.2 and 1.3: layouts, views, sign-off, checks
make release    # the release bars on release 1.3's configuration
```

Release 1.1 alone builds from its own commit 4903f47 the same way. The
release notes are in `doc/release.rst`.

## Targets and results

Release 2.1's figures come from its whole sign-off with `--record` in the
working build on the layout of commit cae629f's flow (run record 219), which
the clean clone of commit 605f578 repeated exactly (run record 221).
Where release 2.1 and 2.0 show the same figure they agree to the digits
shown. Release 2.0's figures come from its whole sign-off with `--record` on the
layout of commit a6b344e in the working build (run record 217), unless
another source is named; the clean-clone run of run record 218 on commit
cee1e7f repeated them exactly. Release 1.3's come from run record
212 (repeated by run record 213 on commit 0748931) and release 1.1's from
run 207 (commit 677b0a5).

| target | specification | release 2.1 | release 2.0 | release 1.3 | release 1.1 | source |
|---|---|---|---|---|---|---|
| lane error on pulse-shaped lines, F = 8, SNR 20 dB, 50 to 90% of the band | at most 13/256 sample | 4/256 | 4/256 on the band cases | 4/256 | up to 1,253/256 | sign-off bench (`FIGURE band_error`), goal |
| main clock, setup at SS with OCV and uncertainty | 888.9 ps, slack >= 0 | +45.8 ps | +45.8 ps | +28.8 ps | +41.8 ps | sign-off, func |
| hold at FF | slack >= 0 | +9.0 ps (+28.2 ps at SS); new paths +17.6 ps | +9.0 ps (+28.2 ps at SS) | +9.0 ps | +18.7 ps | sign-off, func and shift |
| scan shift | 100 MHz | +7.27 ns | +7.39 ns | +7.42 ns | +7.38 ns | sign-off, shift |
| frame-pair interval, pass-through | 5,632 cycles, at most 4 cycles | 5,632, 3 | 5,632, 3 | 5,632, 3 | 5,632, 3 | sign-off bench, goals |
| clock-pin slew at TT | at most 60 ps | 31.8 ps | 31.8 ps | 42.9 ps | 40.4 ps | sign-off clocks |
| slew at every pin of the clock tree | 75 ps at SS, TT and FF in both modes (SDC), 60 ps at TT | 52.9 ps at SS, 36.2 ps at TT | 52.9 ps at SS, 36.2 ps at TT | 106.4 ps at TT, no limit in the SDC | 103.7 ps at TT | `make clock_tree_slew` (run records 219, 216, 212) |
| clock skew over all `clk` registers at SS | at most 44.4 ps (plan) | 33.6 ps | 33.6 ps | | | `make clock_skew` |
| clock skew, sign-off's reading | | 30.5 ps | 30.5 ps | 90.6 ps | 31.5 ps | sign-off clocks |
| port-register skew | within 5% of the period | 12.0 ps | 12.0 ps | 14.6 ps on `clk`, 31.2 ps on `hclk` | 18.5 ps | sign-off clocks |
| standard cells | about 50,000 (bar 100,050) | as 2.0 (0 added, removed, resized or moved) | 45,324 synthesized, 53,207 placed (59,725 with the well taps) | 45,324, 57,222 | 44,226, 55,979 | sign-off size, placement |
| spare cells | about 1% of the cells | 11 used (groups 4, 5, 11, 12), 445 free | 38 groups, 494 cells, 64.3 um2 | none | none | `make check_floorplan` |
| utilization | floorplan band 50 to 55% | 53.9% | 53.9% | 54.85% | 54.3% | sign-off goal, `make check_floorplan` |
| outline, pins, pin order | fixed at RTL freeze | unchanged, pin table equal to release 2.0's | unchanged (die 30,716.2 um2), pin table equal to release 1.3's | unchanged | | sign-off rebuilt, `make pin-table-check` |
| static IR drop | at most 3% per rail | 0.18% | 0.18% (1.25 mV) | 0.18% | 0.18% | sign-off ir |
| power, sustained workload at TT | | 57.66 mW | 57.66 mW (48.34 in the macros, 3.53 in the clock network) | 57.10 mW | 57.0 mW | sign-off power |
| power with no run active, TT | | 42.94 mW | 42.95 mW | 42.42 mW | 42.4 mW | `make idle_power` |
| DRC, LVS | clean | no violation on the 140 windows of three draws, every window with new wire among them; LVS traced | no violation on the 68 of 336 windows that the deck ran on, 122,047 markers in 14 rules left unjudged; LVS traced, macros as black boxes | 124,291 markers | 121,087 markers | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.4% | 99.6%, 98.4% | 99.6%, 98.4% | 99.6%, 98.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | 86.7%, 75.0% | 86.7%, 75.0% | 86.7%, 70.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF and models in `views/release_2_1/` | LEF and models in `views/` | at commit dd8cdcf | at commit 4903f47 | sign-off rebuilt |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed in release 2.1:

- Review row S30: an aborted run now raises `irq` when `CONTROL[1]` and
  `CONTROL[2]` are set, and sets `IRQ[1]` in any case; every order of the
  abort in the interface document has a bench check (`+test=abort`), which
  also passes on the fixed netlist (sign-off gatesim).
- The fix is metal-only: 0 cells added, removed, resized or moved, 32 nets
  routed again on M1 to M4, M5 to M7 and their vias unchanged (sign-off
  frozen and goals).
- Review row S31: DRC draws with seeds 0, 32 and 40 cover all 15 windows
  that hold new wire (run record 220). Row S32: the routed clock-tree tables
  of releases 2.0 and 2.1 are in `runs/clock_tree/`.
- The plan's review rows M1 to M5 and the testbench writer's M6 have their
  answers.

Closed in release 2.0:

- The `BAND` floor is in the RTL, bench and constraints; the ECO line is
  gone from `make`. The band error is 4/256 on the band cases against the
  bound of 13/256.
- Review row S29 (and S27): every clock-tree pin meets 75 ps at SS, TT and
  FF in both modes and 60 ps at TT, and `make signoff` fails where one is
  over; skew over all registers is 33.6 ps against 44.4 ps; hold buffers fell
  from 7,163 to 2,094 with the macro clocks ahead of the registers.
- 38 groups of spare cells, tied, `dont_touch`, out of the chains.
- The plan's review rows L1 to L7 with their fixes and runs.
- Utilization 53.9%, inside the band.

Open:

- Sign-off's DRC report does not name the windows it drew; the coverage of
  the fix's windows rests on the clips that each run leaves behind.
- The two new registers are on no scan chain, so scan does not test them;
  the spare registers have no scan input.
- After `hresetn` with `rst_n` still low, `STATUS[4]` reads 0 for up to two
  `hclk` cycles, and a start then is accepted and aborted (review row M6,
  release 2.0 behaviour, described in the interface document, not tested).
- The unit benches `control_tb` and `top_smoke_tb` run on release 2.0's RTL
  only.
- A probe draw of mutants with seed 5 on release 2.1's RTL left five
  survivors outside the new logic that no row of the test plan answers yet.
- Both mutant bars are met exactly (26 of 30 and 15 of 20), so one more
  survivor fails the draw; the survivors are answered in the test plan.
- Hold at FF is +9.0 ps, on scan shift paths, with the 10 ps margin of the
  flow; the budget gives the margin last.
- `LANES` = 4 is refused at elaboration (the mirror phase would have to
  start one cycle earlier).
- The timing models leave out the crossings' `set_max_delay -to` bounds
  (the integration notes give the SDC lines, `make integration-sdc-check`
  times them).
- The bank and pass-through checkers run in the unit benches and in
  `make latency`, not in sign-off's bench.
- No formal proof shows that a gate closes only when its registers would
  hold.
- The macros have no layout in the kit and typical-only views; sign-off's
  DRC deck runs on a drawn fifth of the die's windows.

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
specification's list of ungated registers, checks the floorplan, spare cells
and scan settings with their failing runs, proves the placed netlist equal
to the RTL and runs `signoff run --early` on the placed DEF. It ends with a
line `N passed, M failed`. A clean clone of 90f6142 passed all 13 steps in
14.3 minutes with an empty HOME.

`make ci` also applies the patches of `eco/` to a copy of the sources and
runs the design, bench, coverage and mutant checks of release 2.1's
configuration.

`make signoff` builds release 2.0 from the sources to GDS, writes its
hand-off views, runs its whole sign-off and the project's own checks with
their failing runs, the clock-tree slew and skew checks included; it then
builds release 2.1 on that layout (`make metal-eco`), writes its views, runs
its whole sign-off with `--record` and the project's checks on it, and lists
every failure. `make release` runs the release bars on release 2.0, and
`make metal-eco-release` on release 2.1. In a clean clone of 605f578 on
8 threads `make signoff` took 122 minutes and `make metal-eco-release-run`
20.5 (run record 221).

Release 2.1's own targets: `make metal-eco-src` (the patched copy),
`make metal-eco-synth`, `make metal-eco` (plan, connect, trim, route,
splice, finish, GDS), `make metal-eco-estimate` and `make metal-eco-timing`
(new paths before and after routing), `make metal-eco-signoff`,
`make metal-eco-function`, `make metal-eco-checks`,
`make metal-eco-clock-tree-slew`, `make metal-eco-check-floorplan`,
`make metal-eco-views`, `make metal-eco-views-commit`,
`make metal-eco-handoff-sdc-check`, `make metal-eco-pin-table-check`,
`make metal-eco-image`.

Other targets: `make synth`, `make place`, `make gds`, `make views`,
`make views-commit` (copies the abstract and models into `views/`),
`make layout_image`, `make check_floorplan`, `make equiv-placed`,
`make early`, `make checks`, `make clock_tree_slew`, `make clock_skew`,
`make pin-table`, `make test-model`, `make cases-check`.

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
| `flow/` | floorplan, pins, power grid, scan, placement, spare cells, clock tree, routing, views, layout picture, the metal fix of release 2.1 |
| `tools/` | synthesis script, tool make include, equivalence job |
| `scripts/` | project checks, pin table, CI step runner |
| `signoff/` | sign-off configuration and the locked limits |
| `views/` | committed LEF abstract and timing models of release 2.0 (generated by `make views`), and of release 2.1 in `views/release_2_1/` (`make metal-eco-views-commit`) |
| `eco/` | patches of release 2.1 to the RTL, testbench and design file, which make applies to a copy |
| `runs/` | run table, records and the sign-off record |
| `doc/` | specification, interface, integration notes, review, test plan, checks, ECO plan, releases |
