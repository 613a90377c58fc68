# Gibbon-SKE

Gibbon-SKE is the transmit/receive I/Q skew estimator of a coherent optical
DSP. It frames a transmit loopback tap and a receive tap into 512-point
overlap-save frames, transforms both with one shared radix-2 FFT, accumulates
the 2x2 widely linear cross-spectra of every mirror bin pair over a programmed
number of frame pairs, solves each pair for the real-lane path responses and
fits their phase slopes, leaving out the pairs whose transmit power lies under
a programmable floor (`BAND`). Software reads the four lane delays and a fit
residual over AHB-Lite. Both taps also pass unchanged to the performance
monitor, exactly 3 cycles later. The block is flat (`gibbon_ske`), in ASAP7
at 1.125 GHz, with 21 SRAM macros and about 45,000 standard cells at
`LANES` = 2.

![layout](runs/eco2_layout.png)

Release 1.3: the routed block with the 3,701 cells that the recovery ECO
resized or swapped to regular Vt, and the 338 hold buffers that it removed,
in red. Macros are grey. The pictures of releases 1.2 and 1.1 are
runs/eco_layout.png and runs/layout.png.

Release 1.3 is release 1.2's routed layout after a recovery ECO
(`doc/eco.rst`, Recovery ECO 2): cells with slack take a smaller or
regular-Vt cell in their own sites, and hold buffers that their paths no
longer need are removed, with no change of function and no cell moved.
Release 1.2 added the `BAND` floor as a functional ECO on release 1.1's
routed database. The scripts of each earlier release are locked, and `make`
still builds every earlier database exactly.

What is signed off:

- **Release 1.3 is not signed off in full.** Every sign-off check and every
  project check passes on it but one goal of its configuration: power is
  57.097 mW at TT against the plan's 57.09 mW. That goal stands in
  `signoff/pending`, so `signoff/gibbon_ske_eco2.toml` gives SIGNOFF OPEN,
  and `--release` fails on it (run records 212 and 213).
- **Release 1.2 is not signed off in full** either: the sign-off command gives
  SIGNOFF PASS on it, but the project's floorplan check fails (utilization
  55.1% against the band of 50 to 55%), so its clean-clone `make signoff`
  ended with 18 steps passed and 1 failed (run record 211). Release 1.3
  brings the utilization to 54.85% at its cause.
- **Release 1.1 is signed off** (commit 4903f47, runs 207 and 208), and the
  locked scripts still rebuild it with the same figures.

The release notes are in `doc/release.rst`.

## Targets and results

Release 1.3's figures come from the whole sign-off of run record 212 on the
layout of the recovery scripts of commit 19dae67, repeated by the clean-clone
run of run record 213 on commit 0748931; release 1.2's from run record 210
and release 1.1's from run 207, unless another source is named.

| target | specification | release 1.3 | release 1.2 | release 1.1 | source |
|---|---|---|---|---|---|
| lane error on pulse-shaped lines, F = 8, SNR 20 dB, 50 to 90% of the band | at most 13/256 sample | 4/256 on the band cases | 4/256 | up to 1,253/256 | sign-off bench (`FIGURE band_error`), `model/band_trial.py` |
| main clock, setup at SS with OCV and uncertainty | 888.9 ps, slack >= 0 | +28.8 ps | +27.7 ps | +41.8 ps | sign-off, func |
| hold at FF | slack >= 0 | +9.0 ps | +8.8 ps | +18.7 ps | sign-off, func and shift |
| scan shift | 100 MHz | +7.42 ns | +7.54 ns | +7.38 ns | sign-off, shift |
| frame-pair interval, pass-through | 5,632 cycles, at most 4 cycles | 5,632, 3 | 5,632, 3 | 5,632, 3 | sign-off bench |
| clock-pin slew at TT | at most 60 ps | 42.9 ps | 42.9 ps | 40.4 ps | sign-off clocks |
| slew at every pin of the clock tree at TT | 60 ps (no clock-path limit in the SDC) | 106.4 ps at 4 buffer inputs of one net: open | 107.6 ps | 103.7 ps | `make clock_tree_slew` (run record 212) |
| port-register skew | within 5% of the period (44.4 ps at SS) | 14.6 ps on `clk`, 31.2 ps on `hclk` (limit 100 ps) | 15.0, 31.1 ps | 18.5 ps | sign-off clocks |
| clock skew | | 90.6 ps | 91.7 ps | 31.5 ps | sign-off clocks |
| ECO size | no start cell moved | 0 moved, 0 added, 338 removed, 3,701 resized, 6,460 nets routed again | 0 moved, 1,665 added, 84 removed, 5,687 nets | | sign-off frozen, goals |
| standard cells | about 50,000 (bar 100,050) | 45,324 synthesized, 57,222 placed | 45,324, 57,560 | 44,226, 55,979 | sign-off size, placement |
| utilization | floorplan band 50 to 55% | 54.85% | 55.12% (open) | 54.3% | sign-off placement, `make eco2-check-floorplan` |
| outline, pins, pin order | unchanged | unchanged (die 30,716.2 um2) | unchanged | | sign-off frozen |
| static IR drop | at most 3% per rail | 0.18% (1.25 mV) | 0.18% | 0.18% | sign-off ir |
| power, sustained workload at TT | recovery goal at most 57.09 mW | 57.097 mW (open) | 57.114 mW | 57.0 mW | sign-off power |
| power with no run active, TT | | 42.42 mW | 42.42 mW | 42.4 mW | `make eco2-idle-power`, `eco-idle-power`, `idle_power` |
| DRC, LVS | clean | no violation on the 68 of 336 windows that the deck ran on, 124,291 markers in 13 rules left unjudged; LVS traced, macros as black boxes | same deck, 123,986 markers | 121,087 markers | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.4% | 99.6%, 98.4% | 99.6%, 98.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | 86.7%, 75.0% | 86.7%, 70.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF and models in `views/`, equal to `make eco2-views`; pin table unchanged | `views/release_1_2/` | `views/release_1_1/` | sign-off rebuilt |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed:

- The recovery ECO of release 1.3 (`make eco2`), planned in the ECO document
  before its first run: 3,701 cells smaller or regular-Vt and 338 hold
  buffers removed where a cell's paths keep 55 ps of setup and 25 ps of hold
  slack, no cell moved or added, 76.2 um2 given back. Utilization is 54.85%,
  inside the floorplan band, and the project's floorplan check passes on the
  release 1.3 layout. Worst setup and hold rose to +28.8 and +9.0 ps
  (run record 212).
- Review row S26: README and release notes say that release 1.2 passes the
  sign-off command but not the project's floorplan check, and so is not
  signed off in full.
- Review row S27: the clock-slew check judges every input pin of the clock
  tree again, its failing run must show a buffer input over, and
  `make clock_tree_slew` names every tree pin over 60 ps at TT and SS on
  each release with its net, driver, fanout and routed length
  (`runs/clock_tree/`, run record 212).
- The idle power check runs on the ECO layouts (release 1.2 and 1.3, 42.42 mW).
- `make signoff` builds and signs off releases 1.1, 1.2 and 1.3 and runs the
  project's checks on each layout (run record 213).
- Release 1.2's closure (rows S19 to S25), its clock step, case `band_strong`
  and its mutant draw, and release 1.1, as recorded in run records 207 to 211.

Open:

- Release 1.3's power goal: 57.097 mW against 57.09 (`signoff/pending`). The
  plan counted a resized cell's switching power as recoverable, but that
  power belongs to the net it drives, whose load stays. Two attempts with
  more changes were estimated at about the same saving and lost worst slack
  where the router moved the wires of untouched neighbouring nets, so
  release 1.3 is the first build (run record 212).
- Release 1.2's utilization, 55.1% (`signoff/pending`); release 1.3 is inside
  the band.
- The clock tree's own slew (S27). On every release the top net of the
  ungated `clk` tree, a BUFx8 driving four buffers over 211 um, is over 60 ps
  at TT at those four inputs (106.4 ps worst on release 1.3), and 79 ICGx1
  gates drive their registers at 60 to 69 ps at SS. The drivers cannot grow
  in place, and the constraints set no clock-path limit, so the project's
  check passes. The next full layout needs `set_max_transition -clock_path`
  and a tree built to it at SS.
- ECO 1 moved the clock arrival of 1,334 of release 1.1's registers by more
  than 5 ps at SS (at most 19.3 ps), and clock skew is 90.6 ps against 31.5
  in release 1.1. Every path is timed in sign-off; hold is +9.0 ps at FF.
- Both mutant bars are met exactly, so one more survivor fails the draw.
- `LANES` = 4 is refused at elaboration (the mirror phase would have to
  start one cycle earlier).
- The timing models leave out the crossings' `set_max_delay -to` bounds
  (integration notes give the SDC lines, `make integration-sdc-check` times
  them).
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
applies the ECO's patches and runs the same four checks of
`signoff/gibbon_ske_eco1.toml` on the patched copy, synthesizes, places (stopping on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), checks that
every register of the placed netlist is behind a clock gate or on the
specification's list of ungated registers, checks the floorplan and scan
settings, proves the placed netlist equal to the RTL and
runs `signoff run --early` on the placed DEF. It ends with a line
`N passed, M failed`. A clean clone took 15 minutes.

`make signoff` builds release 1.1 from the sources to GDS, writes its
hand-off views, runs its whole sign-off and the project's own checks with
their failing runs, then builds ECO 1 (`make eco`) and the recovery ECO 2
(`make eco2`) on it, and for each writes the views, runs its configuration's
whole sign-off with `--record` and the project's checks on its layout, the
clock-tree slew tables of all three layouts included, and lists every
failure. It took 150 minutes in a clean clone of 0748931 on 8 threads
(run record 213). `make release` runs the release bars on release 1.3's
configuration (19 minutes there; they fail on the open power goal).

`make eco2` runs the recovery's steps, `make eco2-views` writes release
1.3's hand-off set into `build/eco2/views` and `make eco2-views-commit`
copies its abstract and models into `views/`; `make eco2-survey` writes the
before-and-after tables of power, area, flavours and slacks, and
`make eco2-except` the removed buffers for the configuration's `[frozen]`
table. `make eco` and `make eco-views` do the same for release 1.2, whose
views are kept in `views/release_1_2/` (ECO 1's own commit target would
write into `views/`, so it is no longer used), and `make views` and
`make views-commit` for release 1.1 (`views/release_1_1/`). `make pin-table`
writes `doc/pin_table.rst`. Other targets: `make synth`, `make place`,
`make gds`, `make check_floorplan`, `make equiv-placed`, `make early`,
`make checks`, `make clock_tree_slew`, `make test-model`, `make cases-check`.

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
| `views/` | committed LEF abstract and timing models of release 1.3 (generated by `make eco2-views`), release 1.2's in `views/release_1_2/` (`make eco-views`) and release 1.1's in `views/release_1_1/` (`make views`) |
| `eco/` | ECO 1's patches against release 1.1's RTL, testbench, design file and constraints |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, test plan |
