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

![layout](runs/eco_layout.png)

Release 1.2: the routed block of release 1.1 with the 1,665 cells of the
functional ECO in red, beside the accumulator and solver (middle) and the
slave (south-east). Macros are grey. The plain picture of release 1.1 is
runs/layout.png.

Release 1.2 adds the `BAND` floor as a functional ECO on release 1.1's routed
database (`doc/eco.rst`): release 1.1's RTL, constraints and scripts are
locked and `make` still builds its database, and the ECO is a scripted stage
on it with its patches in `eco/`. **Release 1.2 is signed off**: the whole
sign-off of `signoff/gibbon_ske_eco1.toml` on the layout of commit 8eda43c
gives SIGNOFF PASS with 30 checks (run record 210, working build), and
`make signoff` in a clean clone of commit 860a7a7 built both databases,
gave SIGNOFF PASS on release 1.1 with run 207's figures and on the ECO
configuration with the same figures, and `signoff run --release` on the ECO
configuration gave SIGNOFF PASS too (run record 211). The project's floorplan check still finds the utilization at
55.1%, over its band of 50 to 55%, which stands in `signoff/pending`.
Release 1.1 stays signed off as commit 4903f47 (runs 207 and 208), and the
locked scripts still rebuild its database. The release notes are in
`doc/release.rst`.

## Targets and results

Release 1.2's figures come from the whole sign-off of run record 210 on the
ECO layout of commit 8eda43c, repeated to the digit by the clean-clone run
of run record 211 on commit 860a7a7, and release 1.1's from run 207,
unless another source is named.

| target | specification | release 1.2 (ECO) | release 1.1 | source |
|---|---|---|---|---|
| lane error on pulse-shaped lines, F = 8, SNR 20 dB, 50 to 90% of the band | at most 13/256 sample (derived bound of the ECO) | 4/256 on the band cases; at most 11/256 over 20 lines a fill in the model | up to 1,253/256 | sign-off bench (`FIGURE band_error`), `model/band_trial.py` |
| main clock, setup at SS with OCV and uncertainty | 888.9 ps, slack >= 0 | +27.7 ps | +41.8 ps | sign-off, func |
| hold at FF | slack >= 0 | +8.8 ps | +18.7 ps | sign-off, func and shift |
| scan shift | 100 MHz | +7.54 ns | +7.38 ns | sign-off, shift |
| frame-pair interval, pass-through | 5,632 cycles, at most 4 cycles | 5,632, 3 | 5,632, 3 | sign-off bench |
| clock-pin slew at TT | at most 60 ps | 42.9 ps | 40.4 ps | sign-off clocks |
| port-register skew | within 5% of the period (44.4 ps at SS) | 15.0 ps on `clk`, 31.1 ps on `hclk` (limit 100 ps) | 18.5 ps | sign-off clocks |
| clock skew | | 91.7 ps | 31.5 ps | sign-off clocks |
| clock gating | every register gated but a listed few | 8,311 of 9,071 `clk`, 253 of 281 `hclk` | 8,057 of 8,817, 245 of 273 | `make clock_gating` |
| ECO size | no start cell moved, at most 5% of 55,979 cells added | 0 moved, 1,665 added, 84 removed, 0 resized, 5,687 nets routed again | | sign-off frozen, goals |
| standard cells | about 50,000 (bar 100,050) | 45,324 synthesized, 57,560 placed | 44,226, 55,979 | sign-off size, placement |
| utilization | 52% at freeze | 55.1% (floorplan band 50 to 55%: open) | 54.3% | sign-off placement, `make eco-check-floorplan` |
| outline, pins, pin order | unchanged | unchanged (die 30,716.2 um2) | | sign-off frozen |
| static IR drop | at most 3% per rail | 0.18% (1.25 mV) | 0.18% | sign-off ir |
| power, sustained workload at TT | | 57.1 mW | 57.0 mW | sign-off power |
| DRC, LVS | clean | no violation on the 68 of 336 windows that the deck ran on, 123,986 markers in 13 rules left unjudged; LVS traced, macros as black boxes | same deck, 121,087 markers | sign-off drc, lvs |
| coverage | 90% of lines and branches | 99.6%, 98.4% | 99.6%, 98.3% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | 86.7%, 70.0% | sign-off mutants |
| hand-off views | equal to a fresh build | LEF and models in `views/`, equal to `make eco-views`; pin table unchanged | `views/release_1_1/` | sign-off rebuilt |

Figures that rest on the macros' typical-only timing views, scaled to each
corner by the kit's register spread, and on their stated power are
estimates, as the sign-off notes say.

## Closed and open

Closed:

- Release 1.2, signed off: the whole sign-off of the ECO configuration on
  commit 8eda43c's layout gives SIGNOFF PASS with 30 checks (run record
  210). A clean clone of 860a7a7 repeats it with `make signoff` (18 of 19
  steps pass, the floorplan check being the one open item) and the release
  bars pass there with `--release` (run record 211). The README's figures
  come from those runs; commits after 860a7a7 change only documents and the
  tool notes.
- The ECO's clock connection (review row S23): a step of its own after
  placement groups the new registers by place behind gates, copies or new
  leaf buffers, each tapped on the tree by arrival. Clock-pin slew 42.9 ps
  at TT and port skew 15.0 ps at SS, against 134.0 and 67.9 ps on the first
  ECO layout, with 37 hold buffers instead of 885 (run record 210).
- The ECO's mutant draw (S24): 26 of 30 and 15 of 20. Case `band_strong`
  catches the carry between the parts of the high total, and the test plan
  gives the reason why each of the four other survivors cannot show at the
  ports.
- The weighting of out-of-band pairs: the failing case reproduced in the
  model at 50 to 100% of the band, the cause found (noise-only pairs keep a
  coherence of about 2/F and random phases at the ends of the range), the
  `BAND` floor specified with the rule it replaces and a derived error bound
  of 13/256 sample (specification, section Out-of-band pairs), and the
  register field in the interface document.
- Review of the change and the ECO plan by a reader who had no part in it
  (rows E1 to E14), and rows S19 to S25, each answered in
  `doc/design_review.rst`.
- The ECO as scripted steps on release 1.1's database: synthesis of the
  patched copy with the frozen script, the logic difference, cells added in
  free sites with no start cell moved, the clock step, the touched nets
  routed again, repair on the ECO's cells alone, fill, views and GDS.
- The project's checks on the ECO layout (`make eco-checks`): scan shift
  through all eight chains (9,350 flops, chains of 1,295 or 1,296 and 281),
  four-state reset, latency, clock gating, crossing paths, bank read
  (+291.3 ps at `u_bank6`), and the hand-off SDC and pin table checks.
- Release 1.1, signed off (runs 207 and 208), and rebuilt unchanged from the
  locked files as the ECO's start: the clean-clone run of run record 211
  gives SIGNOFF PASS with `record` and `rebuilt` and run 207's figures.
- The smoke bench's `drops` case, which now runs as the case intends.

Open:

- Utilization of the ECO layout is 55.1% against the floorplan check's band
  of 50 to 55% (`signoff/pending`, review row S25). The ECO's own logic and
  registers take 194 um2 and the repair of its adder chains 33 um2 of the
  242 um2 that it adds.
- The ECO moves the clock arrival of 1,334 of release 1.1's 9,089 registers
  on their own leaves by more than 5 ps at SS, at most 19.3 ps, since its
  taps add loads to the tree's nets and those nets are routed again. Every
  path is timed in the whole sign-off; hold is at +8.8 ps at FF.
- Both mutant bars are met exactly on both configurations, so one more
  survivor fails the draw.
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
their failing runs, then builds the ECO (`make eco`), its views, runs the
ECO configuration's whole sign-off with `--record` and the project's checks
on the ECO layout, and lists every failure. It took 106 minutes in a clean
clone of 860a7a7 on 8 threads (run record 211). `make release` runs the
release bars on the ECO configuration (19 minutes there).

`make eco` runs the ECO's steps, `make eco-views` writes release 1.2's
hand-off set into `build/eco/views` and `make eco-views-commit` copies its
abstract and models into `views/`; `make views` and `make views-commit` do
the same for release 1.1 (`views/release_1_1/`), and `make pin-table`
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
| `views/` | committed LEF abstract and timing models of release 1.2 (generated by `make eco-views`), and release 1.1's in `views/release_1_1/` (`make views`) |
| `eco/` | the ECO's patches against release 1.1's RTL, testbench, design file and constraints |
| `runs/` | run table and records |
| `doc/` | specification, interface, review, test plan |
