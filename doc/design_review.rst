=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the statement of work and the plan alone. One followed normal
operation cycle by cycle, one the limits, errors, resets and mode changes, and
one the area, timing and power budgets. A second reading of the plan and the
statement of work later added rows S1 to S5, a reading of the
repository after the first sign-off added S6 to S10, and a reading of release
1.0 as a chip integrator would read it added S11 to S18. The clock gating plan
of S11 was reviewed before its RTL by one reader who had no part in it and
worked from the statement of work and the plan alone, which added G1 to G11. A
reading of release 1.1 as a block owner's reviewer would read it added S19 to
S22, a reading of the first ECO layout added S23 to S25, a reading of
release 1.2's closure added S26 and S27, and the change of
release 1.2 (the ``BAND`` floor, made as a functional ECO) was reviewed before its patch by one reader who had no part in it and
worked from the statement of work, the specification's change and the ECO
plan, which added E1 to E14. A reading of release 1.3 added S28 and S29,
and the plan of the release 2.0 layout (specification, section Release 2.0
layout) was reviewed before its routed closure by one reader who had no part
in it and worked from the statement of work and that plan, which added L1 to
L7. A reading of release 2.0 as a block owner's reviewer would read it added
S30 to S32. The change of release 2.1 (an interrupt for an aborted run, made
on metal from spare cells) was reviewed before its layout was signed off by
one reader who had no part in it and worked from the statement of work, the
specification's and interface document's change and the ECO plan, which
added M1 to M5, and the testbench's writer added M6. A reading of release 2.1
added S33 to S36. The plan of the 1.25 GHz speed grade (specification,
section Release 3.0 speed grade) was reviewed by one reader who had no part
in it and worked from the statement of work, the faster grade's limits and
that section, and who also timed the first layout routed at 800 ps, which
added T1 to T8. The plan of the four-lane part (specification, section
Release 4.0 four-lane part) was reviewed by one reader who had no part in it
and worked from the statement of work, the four-lane limits (a cell goal of
73,600 and a bar of 110,400, with no outline goal yet) and that section, and
who also read the first layout routed at four lanes at 800 ps, which added
D1 to D6. Their figures are at SS and 800 ps, from the four-lane part's
first full pass (run record 225). A reading of release 3.0 added S37 and
S38. Rows that name ECO targets (``make eco``, ``eco2-...``) refer to commit
dd8cdcf, where the ECO line still stands. Each row gives the failing case,
its severity, the change made and the test or run that covers it. Bench runs
are named by their ``+test`` plusarg (see the test plan), and run records by
their file under ``runs/``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Spectrum bank chosen by address bit 0: stage 2's first transmit
       butterfly reads points 0 and 128 from bank 0 in one cycle, so 8 of 9
       stages collide and the FFT doubles to about 8,700 cycles.
     - blocking
     - Bank is the XOR of all nine address bits, word is bits 8 to 1.
     - Bank-conflict checker bound to the bank array in the unit benches and
       in the latency check's nine top-level runs; FFT unit bench over full
       frame pairs against the model.
   * - R2
     - Stage 1 reads old and new sample ``i`` from one bank (word 0 of both
       slots in bank 4), so every stage-1 butterfly collides.
     - blocking
     - The two slots map words to banks the opposite way.
     - Same checker during stage 1; bench results equal the model.
   * - R3
     - Stage-9 writes land in banks 0 to 3 for ``D`` cycles after the last
       read while the mirror reads need them; holding the lanes stretches
       ``P`` beyond 5,632 at ``L`` = 2.
     - serious
     - The mirror phase starts after the last stage-9 write request, and the
       next stage 1, which reads banks 4 to 7 only, overlaps it by ``D``
       cycles (specification, Throughput).
     - ``workload``: ``FIGURE frame_pair_cycles`` at most ``4608 + 2048/L``
       with no drop; the latency check repeats the run with the bank
       checkers bound.
   * - R4
     - A block pair still being written when stage 1 of its frame pair reads
       banks 4 to 7.
     - serious
     - Stage 1 starts only once its block pair is complete; the interface
       document states the latest block end for ``P`` to hold.
     - ``drops``: a late block pair gives no drop, the model's result and a
       longer ``RUN_CYCLES``.
   * - R5
     - With a toggle start, a reset of one domain alone makes the other side
       see a toggle and start a run; a start written during ``rst_n`` is lost
       half the time; ``hresetn`` mid-run clears the frame count under a
       running sequencer.
     - blocking
     - Four-phase level request held until acknowledged; frame count copied
       into ``clk`` at acceptance; each reset returns its half of the
       handshake to idle.
     - ``resets``: each reset alone mid-run and in every cycle of the start
       handshake, then an access in the first cycle after it; no spurious
       run and no lost start.
   * - R6
     - The first transfer after ``hresetn`` is sampled while a synchronized
       reset still holds the slave, so a write vanishes with OKAY.
     - serious
     - ``hresetn`` is released on ``hclk`` and used directly; start and
       configuration writes answer ERROR while ``clk`` is in reset.
     - ``resets``: write and read back in the first cycle after each reset;
       start during ``rst_n`` gets ERROR.
   * - R7
     - A status read right after a start write returns the previous run's
       done = 1, busy = 0, and a configuration write in that window is
       taken.
     - serious
     - Busy is set and done cleared in the data phase of the start write;
       configuration writes are refused while busy; only status tagged with
       the current run is taken.
     - ``regs``: start followed by back-to-back status polls; configuration
       write while busy gets ERROR.
   * - R8
     - With one frame ``S_uu`` is singular in every pair, pair 0 is singular
       for any steady DC, all-zero input gives ``S_uu = 0``: garbage delays
       with done set.
     - blocking
     - Frame count 3 to 256; pair 0 and pairs with ``256 det <= trace^2``
       get weight 0; ``no_fit`` status bit.
     - ``regs`` (frame count range), ``results`` with cases ``frames_min``,
       ``zero`` and ``tone``; the model agrees on weights and ``no_fit``.
   * - R9
     - The twelve sums lack ``S_yy``, so a noisy bin weighs like a clean one.
     - serious
     - Lanes form ``|R(k)|^2`` and ``|R(m)|^2`` in their spare cycle, summed in
       the phase macro; the coherence uses them.
     - ``results`` with case ``band_noise``, bit-exact against the model.
   * - R10
     - 32-bit sums overflow: a full-scale increment is about ``2^31`` and 256
       frame pairs need ``2^39``; block exponents differ between frame pairs.
     - serious
     - Run exponent per class; increments shifted right by 9 plus the
       exponent difference; stored words shifted on read when it rises.
     - ``results`` with cases ``full_scale``, ``frames_max`` and
       ``level_step``, bit-exact against the model.
   * - R11
     - The datapath strip of 50 x 110 um takes about 25,000 cells (77%)
       while the west strip is at 14% and the accumulator field at 10%.
     - serious
     - West strip 15 um, channels 8 um, datapath 65 to 130 um, solver in the
       accumulator field, planned density per region.
     - Density by region and the routing estimate after global placement,
       run record 007_full_rtl.
   * - R12
     - The macro Liberty charges 1.345 pJ per clock edge, about 125 mW with
       free-running macro clocks, against the 3% drop limit.
     - serious
     - Every macro clock pin is gated by its access enable; the grid is sized
       for the sum.
     - Power (71.1 mW, 48.3 mW in macros) and drop (0.21%) from the
       whole sign-off, run record 204_signoff_pass; grid design note in the
       clock and grid plan.
   * - R13
     - About 1,370 macro inputs each need 20 to 30 ps more hold at FF,
       about 5,000 buffers that the cell budget lacked.
     - serious
     - Hold buffers budgeted; bank-side registers at the band end of their
       channels.
     - Hold at FF after the clock tree and the cell count by class, run
       record 203_review_rows (2,261 hold buffers).
   * - R14
     - The access cycle's 30 ps allowance for setup and select is short.
     - minor
     - About 130 ps allowed; about 490 ps remain for 110 um of wire.
     - Bank read path at SS per bank, farthest bank (bank 2) named, run
       record 203_review_rows.
   * - R15
     - A core of 265 x 110 um is 52.8%, not 52%.
     - minor
     - Core derived as 29,580 um2 and fixed from the trial synthesis at RTL
       freeze.
     - Floorplan check and the utilization check on the frozen outline,
       and the sign-off figure of 53.1%.
   * - R16
     - A 10-cycle ``rst_n`` blanks about 12 monitor beats.
     - minor
     - The pass-through has no reset.
     - Monitor checker in every run; ``resets`` asserts ``rst_n`` mid-block.
   * - S1
     - The four fitted phases are path responses, each slope the sum of one
       transmit and one receive delay, and a common shift between the sides
       changes no slope. Without carrier rotation the cross paths are noise
       but would keep the pair's full weight.
     - serious
     - The solver forms the four real-lane path responses, each with its own
       weight (coherence times its share of the response power). The fit
       combines the four path delays with the reference that the two
       transmit delays sum to zero, and sets ``no_sep`` when a cross path
       cannot be fitted.
     - ``results`` with case ``no_rotation`` (``no_sep`` = 1) and
       ``workload`` (rotated line, injected delays recovered by the model).
   * - S2
     - Separate frame marks let transmit and receive blocks pair one block
       apart, a 256-sample offset accumulated as valid.
     - serious
     - Both marks of a pair come in the same beat; a lone mark drops the
       pair; both streams are armed, accepted, dropped and restarted
       together.
     - ``drops``: lone mark and abandoned pair, results against the model.
   * - S3
     - Unwrapping through a zero-weight pair shifts every later pair by a
       turn and moves the fitted delay by about 2.9 samples.
     - serious
     - Zero-weight pairs are left out of the unwrapping state (specification,
       Fit); the limit on gaps is stated.
     - Fit unit bench with a wild-phase zero-weight pair between valid ones;
       model test of the same case.
   * - S4
     - After ``hresetn`` alone the old run continues and can consume the next
       run's blocks, or deliver its answer as the new one.
     - serious
     - ``hresetn`` is synchronized into ``clk``, where it aborts the run and
       clears the result handshake; its minimum length covers that.
     - ``resets``: ``hresetn`` alone mid-run, then a run of 3 frame pairs
       with the right result.
   * - S5
     - A five-cycle ``rst_n`` can end before ``hclk`` withdraws a pending
       start, which then launches a run that ``hclk`` shows as idle.
     - serious
     - After its reset the main side accepts a start only once it has seen
       the synchronized request low; ``rst_n`` lasts 10 ``clk`` and 4 ``hclk``
       cycles.
     - ``resets``: start pending when ``rst_n`` falls; no run after it.
   * - S6
     - The test-mode reset bypass is inferred, and synthesis merges it into
       AO222 cells whose consensus term ANDs raw ``rst_n`` with the
       synchronized reset, so raw ``rst_n`` reaches logic in front of ``clk``
       registers in ``func`` and only a redundant term keeps it from
       glitching them.
     - medium
     - ``ske_reset_mux`` instantiates an inverter and an ``AO22x2``, kept
       through synthesis and placed beside the synchronizer, and the
       synchronized reset fans out from that cell through a buffered tree.
       The waiver of that crossing in the sign-off configuration is gone.
     - ``crossings`` in run 205 without the waiver; equivalence of the
       synthesized and placed netlists; the flow's reset tree reports.
   * - S7
     - The bank array's read-latency and one-request-per-bank assertions
       have never been seen to fire: the failing runs match a message that
       the bench's own comparison also prints, and the ``+conflict`` run is
       run by no target.
     - medium
     - Each checker has its own message, and ``latency_fails`` requires it
       for a bank read back at two and at four cycles, a double request on
       one bank and a pass-through one stage short and long.
     - ``latency_fails`` in ``make signoff``; test plan, section Unit
       checkers.
   * - S8
     - Verification logic sits in ``rtl/``: a shadow of the banks with its
       expect pipes, a pass-through ``rst_n`` port used only by a check,
       XOR sinks of unread inputs and history registers of assertions, all
       counted by coverage and mutants as design.
     - low to medium
     - The shadow, request counter and pass-through check are checker
       modules under ``tb/`` bound to the units, the port and the sinks are
       gone, and the history registers became ``$past``. Sign-off's own
       testbench accepts no bind, so the checkers run in the unit benches
       and in the latency check's nine top-level runs.
     - Equivalence of the netlists before and after; coverage 99.6% of
       lines and 98.4% of branches, mutants 90.0% and 80.0% (test plan,
       section Mutants).
   * - S9
     - ``LANES`` is accepted from 1 to 4, but 4 collides at the bank array,
       and nothing stops a user from building it.
     - medium
     - Elaboration stops with ``LANES must be 1 or 2`` for any other value
       in synthesis and every simulator. The specification, the interface
       document, the integration notes and the README state the supported
       values.
     - ``bench_lanes1`` (``frame_pair_cycles`` 6656, ``lanes`` 1) and
       ``lanes_guard_fails``.
   * - S10
     - The sign-off record names no path: run 204 gives slacks but not the
       paths behind them.
     - low
     - The run record of the closing sign-off lists the worst setup and hold
       paths of each clock and mode with their cell and wire delay, what they
       compute, what would buy margin, and the scan chain lengths.
     - ``paths_record``; run record 205.
   * - S11
     - Release 1.0 gates only the 33 macro clocks. All 9,077 scan registers
       sit on free branches, 4,841 of them reload their own value through a
       hold multiplexer at every edge, and every unit is clocked outside its
       phase of the frame pair and between runs, against the statement of
       work's clock gating throughout.
     - high
     - Gates of four kinds (specification, Clock gating): a unit gate in
       front of each of six units, open only on its triggers, while busy and
       until its pulses are back at rest; group gates in the sequencer and
       the AHB-Lite slave; a gate that synthesis infers for each register
       enable, its test enable moved to ``scan_en`` by the scan stage; and
       the macro gates. The specification lists every ungated register with
       its reason. Gates sit at the centroid of their loads, and the tree is
       built through them.
     - ``clock_gating`` and ``clock_gating_fails`` (final netlist in ``make
       signoff``, placed netlist in ``make ci``); ``gate_trace`` and
       ``gate_trace_fails``; the locked testbench, gate-level simulation,
       coverage and mutants; ``scan_shift``, ``four_state``; run record 207
       (gated share, power before and after, idle power).
   * - S12
     - The macros are derated by 10% on cell delay only, so their 50 ps setup
       and hold checks take no margin, although every worst hold path of
       release 1.0 ends at a macro pin, and 10% is below the kit's own spread
       from TT to SS.
     - medium-high
     - Derates derived from the kit's registers (clock and grid notes, Macro
       derates): SS 1.60 on late delays and on both checks, FF 0.67 on early
       delays, 1.10 elsewhere, applied to delays and checks. Integration notes
       corrected.
     - ``macro_derates`` and ``macro_derates_fails``; ``bank_read`` (the
       bank-read access cycle at SS and its farthest bank); run record 207.
   * - S13
     - The hand-off SDC sources the sign-off installation's Tcl file, so an
       integrator's timer stops there, and a stub moves every port budget to
       the ideal clock edge.
     - medium-high
     - ``make views`` writes each mode's SDC at each corner in plain SDC, with the port
       budgets' reference resolved to the register clock pin at the mean
       arrival.
     - ``handoff-sdc-check`` and ``handoff-sdc-check_fails`` in ``make
       signoff``.
   * - S14
     - Two crossing exceptions cover all of ``hclk`` to all of ``clk`` and
       back, so any other path between the clocks is timed at one period with
       its hold cut and nothing reports it.
     - medium
     - The bound and the hold cut start only at the held start words
       (``u_regs.frames``, ``u_regs.run_tag``) and the held results
       (``u_sequencer.result_*``), beside the synchronizer first stages. A
       pattern that matches nothing stops the constraints.
     - ``crossing_paths`` and ``crossing_paths_fails``; sign-off's
       ``crossings``, ``exceptions`` and ``constrained``.
   * - S15
     - The flow times ``scan_en`` and ``test_mode`` at the functional clock,
       so repair could build full-speed trees for signals that are held in
       ``func`` and change at 10 ns in ``shift``.
     - medium
     - Both are bounded by the shift period less 20% in the flow
       constraints, and the stitch stage keeps the scan enable tree that it
       builds for the electrical limits. The tree went from 421 cells in 9
       levels to 406 in 7. The finding's premise held only in part: the
       stitch stage, not repair, had built most of the tree.
     - ``scripts/test_control_trees.tcl``; sign-off's ``electrical`` and
       shift-mode ``slack``; clock and grid notes, Scan enable tree.
   * - S16
     - The README and the release notes say "0 violations" for DRC, where the
       deck ran on part of the die and markers of rules that stock blocks also
       break were left unjudged.
     - low-medium
     - The README and the run records say what the deck ran on, on how much
       of the die, and what it left unjudged.
     - Run record 207; README.
   * - S17
     - Figures with no run behind them: ``clk`` arrivals at TT and FF quoted
       as run 205, whose record gives only SS, and old skew, slew and port
       skew figures in the clock and grid notes.
     - low
     - Every figure in the documents names its run, and run record 207 gives
       the arrivals at each corner.
     - Run record 207; clock and grid notes; integration notes.
   * - S18
     - The timing models give the cells' area (14,802.7 um2), so an area
       roll-up from them comes out at half the block's footprint.
     - low
     - ``make views`` writes the die area of the routed layout into each
       model.
     - The model check in ``make views`` compares the area, and
       ``views_fails`` shows it failing on a model 1 um2 short.
   * - G1
     - A unit gate that closes at ``done`` freezes a pulse or valid that is
       set on that edge, so it never returns to 0.
     - high
     - Every unit enable holds the gate open while any pulse, valid or request
       register of the unit is away from its rest value.
     - ``gate_trace``: each unit bench as designed and with its gate forced
       open gives identical traces; ``gate_trace_fails`` drops enable terms.
   * - G2
     - Units that run once per frame pair could stay closed for the next one
       if only the run start opens them.
     - high
     - Each enable names every trigger of its unit (``fft_start``, the
       stage-1 pulses, ``mirror_start``, ``solver_start``, ``fit_start``,
       ``capture_arm``).
     - ``gate_trace`` with several frame pairs and back-to-back starts; the
       locked testbench's multi-pair runs.
   * - G3
     - A bank array gate would take a combinational enable from requesters
       across the macro field.
     - high
     - The bank array has no unit gate. Its request registers stay ungated
       and listed; its read pipeline loads under registered valids, which
       synthesis gates.
     - ``clock_gating``; ``bank_read``; sign-off's ``slack``.
   * - G4
     - Handshake registers behind a closed gate would miss a late
       acknowledge.
     - medium
     - Registers that take a synchronizer output are in the sequencer and
       the slave, whose gates open on the synchronized request and whose
       acceptance registers stay ungated.
     - ``control_tb`` aborts during solve and fit; the locked testbench's
       reset runs.
   * - G5
     - A gate enable from another clock could make a runt clock pulse.
     - medium
     - Synthesis keeps the multiplexer of an enable on a path with a timing
       exception, and no RTL gate takes an enable from another clock.
     - Sign-off's ``crossings``; ``crossing_paths``.
   * - G6
     - Test enables connected after synthesis could be missed.
     - medium
     - The scan stage stops on a gate whose test enable is neither tied low
       nor ``scan_en``, and the clock-gating check fails on any gate whose
       test enable is not driven by ``scan_en``.
     - ``clock_gating_fails`` (one test enable tied low); ``scan_shift``.
   * - G7
     - Enable timing at the gate's early clock, nested gates and skew between
       gated and free branches.
     - medium
     - Gates are placed at the centroid of their loads, enables start at
       registers, and the tree is built through the gates with the 30 ps
       skew bound.
     - Sign-off's ``slack`` (gating checks at every corner) and ``clocks``;
       run record 207.
   * - G8
     - The capture's tap registers would be port registers behind a gate.
     - medium
     - The capture samples the pass-through's registers, which stay ungated,
       so no gated register is on a port path of the taps.
     - Sign-off's ``clocks`` (port skew).
   * - G9
     - The plan's counts did not add up, and an approximate list cannot feed
       a check.
     - medium
     - The specification lists exact name patterns, which the check reads.
     - ``clock_gating``.
   * - G10
     - Idle and sustained power by different methods cannot show the gain.
     - medium
     - The sustained figure is sign-off's power check before and after, and
       the idle figure is the project's own method applied to both layouts,
       with its method written down.
     - Run record 207; ``idle_power``.
   * - G11
     - Equivalence against the gated RTL proves a wrong gate equal to
       itself.
     - low
     - Each unit gate is compared with the same unit with its gate forced
       open, in its unit bench. No formal proof was made, which stays a
       listed weakness.
     - ``gate_trace``.
   * - S19
     - Both mutant bars of release 1.1 are met exactly (26 of 30 and 14 of
       20), so one more survivor fails the release.
     - medium
     - The ECO's patched RTL has a draw of its own, run with its testbench.
       Survivors that an input sequence at the ports can show get a test;
       the others are answered in the test plan.
     - ``mutants`` of the ECO configuration (run record 210: 26 of 30 and
       15 of 20, the bar met exactly, as in release 1.1); test plan, mutant
       table.
   * - S20
     - ``top_smoke_tb +case=drops`` fails on release 1.0 and 1.1 and was not
       listed.
     - low-medium
     - The smoke bench read no ``drops.hex`` and sent five block pairs
       without drops; it now sends the twelve with a lone mark in each listed
       pair and checks the dropped count.
     - ``top_smoke_tb +case=drops``; test plan, smoke bench.
   * - S21
     - ``FFT_LATENCY`` and ``READ_LATENCY`` in ``ske_pkg`` are read by nothing.
     - low
     - The RTL is frozen; the release notes list both as unused, to go with
       the next RTL release.
     - Release notes.
   * - S22
     - The README said that run 207 was repeated by ``make signoff`` from a
       clean clone, where that repeat was of 7e5a071 and one of its steps
       failed, and gave about an hour for a run that took 93 minutes.
     - low
     - The README and the release notes give each run's commit and result,
       and the time of the clean-clone run.
     - README, release notes.
   * - S23
     - The ECO chose each new register's and gate's clock at the cells'
       starting places, before the placer spread them: 44 clock pins at
       134.0 ps at TT against 60, one port register 67.9 ps from the mean at
       SS, clock skew 140.1 ps and 885 hold buffers.
     - high
     - A clock step of its own after placement and before routing
       (``make eco``, ``flow/eco_clock.tcl``): registers grouped by place,
       at most ten within 30 um (derived in the ECO method document), one
       gate, copy or new leaf buffer per group, tapped by arrival up to two
       buffers above a leaf and placed beside the node, new clock nets on the
       tree's layers. The pins over the limit were on leaves that had taken
       far ECO loads, not on the copied gates. The hold buffers came from the
       repair padding ends that met the margin; it now takes the router's
       option for failing ends only.
     - Run record 210: SIGNOFF PASS of the ECO configuration, clock-pin
       slew 42.9 ps, port skew 15.0 ps, 37 hold buffers, per-driver tables
       before and after.
   * - S24
     - The pending reason for the ECO draw's survivors said that no input
       sequence could show any of them, while the test plan said a case
       with a weak pair off the ramp could show bit 27 of ``num``.
     - medium
     - Each survivor read again. The carry between the parts of the high
       total is shown by a new case, ``band_strong``, in the band run. Bit
       27 of ``num`` flips on every edge in the draw's netlist and is read
       41 edges after its load, so no case can show it, and a fixed
       inversion of it is caught by four cases. The other three stay
       unobservable for the reasons in the test plan. The pending row is
       gone.
     - ``mutants`` of the ECO configuration: 26 of 30 and 15 of 20 (run
       record 210); test plan, Mutants.
   * - S25
     - Utilization of the ECO layout is 55.3%, over the floorplan band of
       50 to 55%.
     - low
     - The band stays. After S23 it is 55.1%: the ECO's own logic and
       registers take 194 um2 and the repair of its adder chains 33 um2 of
       the 242 um2 added.
     - ``make eco-check-floorplan``; ``signoff/pending``.
   * - S26
     - README and release notes called release 1.2 signed off, while the
       clean-clone ``make signoff`` of run record 211 ended with 18 steps
       passed and 1 failed (the floorplan check at 55.1%). By the project's
       rule a release is signed off when one such run gives SIGNOFF PASS and
       every project check passes.
     - medium
     - README and release notes now say that the sign-off command passes on
       release 1.2 and that its floorplan check fails, so release 1.2 is not
       signed off in full. Release 1.3's recovery ECO brings the utilization
       into the band at its cause (54.85%).
     - README and release notes against run records 211 and 213;
       ``make eco-check-floorplan`` and ``make eco2-check-floorplan``.
   * - S27
     - The clock-slew check judged only the clock pins of registers, gates
       and macros, while the statement of work reads the slew at every pin
       of the clock tree. The constraints set no clock-path limit, so on the
       design it judged nothing, and the tree buffer inputs of release 1.1
       at about 105 ps at TT were recorded nowhere.
     - medium
     - The check judges every input pin of the tree again, counted by kind,
       and its failing run (a 60 ps limit on the final layout at TT) must
       show a buffer input over. ``make clock_tree_slew`` names every tree
       pin over 60 ps at TT and SS with its net, driver, fanout and length.
       One net is over at TT on releases 1.1 to 1.3, the top of the
       ungated ``clk`` tree, where a BUFx8 drives four buffers over 211 um
       (worst 103.7, 107.6 and 106.4 ps), and ICGx1 gates reach 60 to 69 ps
       at SS. The root drivers cannot grow in place and the wire is the
       cause; the gates meet the limit at TT, and growing them would move
       their registers' clock. So the fix belongs to the next full layout:
       a clock-path limit in the constraints and a tree built to it at SS.
       The README lists it as open.
     - ``clock_slew`` and ``clock_slew_fails``; ``make clock_tree_slew``,
       ``eco-clock-tree-slew`` and ``eco2-clock-tree-slew``; run record 212.
       Answered in release 2.0 by the tree built to a 75 ps clock-path limit
       at SS (S29).
   * - S28
     - The recovery's power goal scaled a resized cell's whole power by
       area, so it counted the output net's switching power, whose load
       stays.
     - low
     - None: listed with its cause after three attempts. Release 2.0 sets no
       such goal.
     - Run record 212.
   * - S29
     - The ECO line ended with clock skew 90.6 ps at SS, hold +9.0 ps at FF,
       the top ``clk`` net at 106.4 ps at TT and about 500 tree pins over
       60 ps at SS, which no further ECO can mend.
     - high
     - Release 2.0 is a new layout from the RTL with the floor folded in: a
       75 ps clock-path limit in both modes' constraints, buffers at most
       40 um apart, gates sized to their loads, a buffer on each macro clock
       pin, macro clocks ahead of the registers, a skew target of 44.4 ps
       and 38 spare groups for metal-only fixes.
     - ``clock_tree_slew``, ``clock_skew`` and the whole sign-off of release
       2.0 (run records 215 to 217).
   * - S30
     - An aborted run raises no interrupt. A driver that starts a run with
       ``CONTROL[1]`` set and waits for ``irq`` is never woken when ``rst_n``
       is asserted during the run, since busy clears but ``IRQ[0]`` is set
       only by done.
     - serious
     - Release 2.1 adds ``IRQ[1]`` (abort pending, set at the edge at which
       busy clears because the main side is in reset) and ``CONTROL[2]``
       (its interrupt enable), with ``irq`` = ``CONTROL[1]`` AND
       (``IRQ[0]`` OR (``IRQ[1]`` AND ``CONTROL[2]``)) and revision 0x03
       (interface document, Registers and Run control). It is made on metal
       from spare cells of release 2.0 (ECO document, Release 2.1 metal fix).
     - ``+test=abort`` on the patched RTL; ``gatesim`` and ``equiv`` of the
       fixed netlist in the sign-off of release 2.1 (run record 219).
   * - S31
     - Sign-off's DRC deck ran on 68 of the die's 336 windows, so a metal-only
       change may lie outside that draw. At the default seed 8 of the 15
       windows that hold the fix's wire are not drawn.
     - medium
     - Two more ``--only drc`` runs on the fixed layout with seeds 32 and 40,
       each with its own folder. The report names no window, so
       ``scripts/drc_windows.py`` reads each drawn window from the clip that
       the run streamed and sets it on the die's grid. Seeds 0, 32 and 40
       together draw all 15 windows, with no judged violation.
     - Run record 220; ``drc_windows`` on the three runs, and its failing
       run on the default seed alone.
   * - S32
     - The routed clock-tree tables of release 2.0 were not committed. Only
       the tree stage's estimate was in ``runs/clock_tree/``, while the README
       quoted routed figures.
     - low
     - ``make clock_tree_slew CLOCK_SLEW_OVER=0`` lists every judged pin.
       Its tables for the routed layouts of releases 2.0 and 2.1 (functional
       mode, SS, TT and FF) are committed.
     - ``runs/clock_tree/release_2_0_routed_*`` and
       ``release_2_1_routed_*`` (run record 219).
   * - L1
     - The plan sized each macro gate up to ``ICGx5``, which cannot drive a
       25 fF macro clock pin under 75 ps at SS: the 33 gate outputs read
       84.4 to 86.3 ps. The project's slew check judged input pins only and
       read the macro pin in the macro library's 20 to 80% thresholds
       (65 ps).
     - high
     - A ``BUFx12f`` beside each macro clock pin, inserted before the tree
       so that the builder balances it. The slew check also judges the
       output that drives each tree net, in its own library's thresholds.
     - ``clock_tree_slew`` (it finds the 33 gate outputs on the layout
       before the fix); run records 215 and 217.
   * - L2
     - Taking out the macro delay chains left 33 buffers that the builder
       had put on them, with their inputs on no net.
     - medium
     - Every buffer between the gate and the macro's driver goes with the
       chain, and the clock tree stage fails on any input left on no net.
     - ``structure`` of sign-off (it failed on the layout before the fix);
       run record 217.
   * - L3
     - The derivation of 75 ps at SS does not bound the wire's share of a
       pin's slew, so it does not give 60 ps at TT at every pin: one gate
       input read 69.2 ps at SS and 61.3 ps at TT on the placement estimate.
     - low
     - The plan says so, and the 60 ps at TT is judged on its own at every
       tree pin in both modes.
     - ``clock_tree_slew`` at TT.
   * - L4
     - The plan gave the macro hold check at FF as 80 ps. The derate makes it
       55 ps at FF and 80 ps at SS, and the flow never reported hold at SS.
     - low
     - Text corrected. The final timing report of the flow adds hold at SS.
     - ``13_final_timing.txt``; ``slack`` of sign-off at SS.
   * - L5
     - The flow reads hold within 3 ps of sign-off on register paths, but a
       port path (``rx_tap_data[61]`` to ``u_passthrough.west_q[127]``)
       reads 6.0 ps in a session with the fast corner alone against the
       flow's 10.1 ps, since the port reference register is chosen over
       both corners. A smaller hold margin would leave it near 1 ps.
     - low
     - The hold margin is the last item to give in the budget, and the plan
       says so.
     - ``slack`` of sign-off (hold at FF in each mode).
   * - L6
     - The budget's cell total was wrong (about 62,000 against 59,006 in its
       rows), and five hold buffers end as ``BUFx4`` after a later repair.
     - low
     - Text corrected from the routed layout.
     - Run record 216.
   * - L7
     - The spare registers were missing from the specification's table of
       ungated registers, while the clock-gating check passed them by a
       pattern of its own, wider than their names.
     - low
     - A row for ``spare_*_flop0`` and ``spare_*_flop1`` in the table, which
       the check reads; its own pattern is gone.
     - ``clock_gating`` and ``clock_gating_fails``.
   * - M1
     - The testbench was not patched. The revision 0x02 is written into the
       testbench, its bus checker and the idle bench, so every run would stop
       at its first ``ID`` read, and no run set ``CONTROL[2]`` or read
       ``IRQ[1]``. The plan's table of checks had no row for the bench,
       coverage or mutants.
     - blocking
     - A testbench patch (``eco/tb.patch``) checks revision 0x03,
       ``CONTROL`` and ``IRQ`` in all bits, and adds ``+test=abort`` for
       every order of the interface document that involves the abort, the
       revision and an access in the first cycle after each reset. The idle
       bench has its own patch. The plan gains the rows. The unit benches
       ``control_tb`` and ``top_smoke_tb`` ran on release 2.0's RTL alone
       and kept 0x02 until release 3.0 (S36).
     - ``+test=abort``, ``+test=regs``; ``bench``, ``coverage``,
       ``mutants`` and ``gatesim`` of release 2.1; ``idle_power`` on the
       fixed layout.
   * - M2
     - The DRC deck's default draw misses most of the fix (S31).
     - serious
     - As S31.
     - Run record 220.
   * - M3
     - The plan's hold fallback, a spare buffer in series with
       ``hresetn_n``, adds a 33rd changed net against the goal of 32.
     - minor
     - The plan says that the fallback would raise the goal to 33 with its
       reason. It was not needed: hold into ``spare_4_flop0`` is +17.6 ps at
       FF on the routed layout, and sign-off's worst hold is +9.0 ps on a
       path of release 2.0.
     - ``goals`` and ``slack`` of release 2.1 (run record 219).
   * - M4
     - Software written for revision 0x02 that writes ``CONTROL`` with all
       bits set, or waits for ``IRQ`` to equal 1, sees ``irq`` or ``IRQ``
       change after an abort, although the 0x02 interface never said that
       the other bits were reserved.
     - minor
     - The interface document states the condition, as E4 did for ``FRAMES``:
       such software writes 0 to ``CONTROL[31:2]`` and tests ``IRQ[0]``
       alone.
     - ``+test=abort`` (an abort with ``CONTROL[2]`` at 0 sets ``IRQ[1]``
       and raises no ``irq``).
   * - M5
     - The specification said that ``data_irq`` and ``data_control`` equal
       the decode of ``data_addr`` at all times, which holds only after the
       first ``hresetn``.
     - minor
     - Text corrected. Equivalence is unaffected, because the patched RTL
       selects the read bits by the same two registers.
     - ``equiv`` of release 2.1.
   * - M6
     - While ``hresetn`` is low the ``STATUS[4]`` synchronizer resets to
       out of reset. With ``rst_n`` still low after ``hresetn`` is released,
       ``STATUS[4]`` reads 0 for up to two ``hclk`` cycles, and a start
       written then is accepted and aborted, which now sets ``IRQ[1]``. The
       interface document also left the edge of the abort, the read timing
       and the cycle in which a ``CONTROL`` write is checked to inference.
     - low
     - The behaviour is that of release 2.0 and outside a metal fix. The
       interface document now describes the window and how software avoids
       it, and gives the abort's edge, the read timing and the cycle of the
       check. The window is listed as open and untested.
     - ``+test=window`` of the corner bench, from release 3.0 (S34).
   * - E1
     - One strong tone sets a floor taken from the strongest pair: 16-QAM at
       full band with a tone 8 dB under it left one pair and ``no_fit`` in 8
       of 8 lines; at 65% a fit from 2 to 4 pairs, off by up to 16/256.
     - high
     - The floor counts from the mean power over the 256 pairs
       (``total >> (8 + BAND)``). With the tone, lane errors are 1 to 5/256
       at 65% and full band.
     - ``band_pilot`` (65% with a tone 8 dB under it); model test
       ``test_band_rule``.
   * - E2
     - "Results on full-band signals do not change once F >= 3" was false:
       95 of 200 runs changed at F = 3 with a floor from the strongest pair.
     - medium
     - With the mean, 0 of 100 full-band lines change at F = 8 and 1 of 100
       at F = 3; the specification says so.
     - Model trial (specification, "Out-of-band pairs").
   * - E3
     - The bound does not hold below eight frame pairs: unwrap slips at
       F = 3 (39 of 2,000 full-band lines over ``e(1, 3)``, the worst
       386/256, with or without the floor). The derivation used the
       full-band SNR at 50% fill and reused a symbol of the Arithmetic
       section.
     - medium
     - The bound is stated for F >= 8 only, with the slips named; the
       derivation says that the full-band SNR makes it conservative and
       uses ``s`` for the SNR.
     - Model trial, 400 lines at F = 8 and 50% fill (largest 11/256).
   * - E4
     - Revision 0x01 ignored bits 31:9 of ``FRAMES``, so old software that
       wrote junk there (0x00010008) now sets ``BAND``.
     - low
     - ``BAND`` stays in ``FRAMES``, since it is start data held with ``F``
       under the same rules; the interface document says that results are
       unchanged for software that writes 0 outside ``F``.
     - ``+test=band`` (other bits read 0).
   * - E5
     - The accumulator cannot know the last frame pair, so a floor register
       cleared only at the run's start would sum every frame pair.
     - low
     - The total is cleared when each frame pair starts, so after the last it
       holds the final sums' total; the specification says so.
     - ``band_floor`` (F = 4), ``band_50`` to ``band_90``.
   * - E6
     - One entry of the trial table (F = 64, 50%) did not reproduce.
     - low
     - The table was made again from ``model/band_trial.py`` with the mean
       floor.
     - Specification table.
   * - E7
     - The ``[frozen]`` table kept ``clock_tree`` and ``placement`` while the
       plan adds sinks to leaf clock nets, removes dead cells and takes out
       fill.
     - high
     - The configuration keeps all six items and lists, with the reason, the
       84 removed cells of the replaced cones and the ECO's registers and
       gates on the clock tree; no start cell moves.
     - ``frozen`` of the ECO configuration (run record 209).
   * - E8
     - A clock gate that synthesis infers for a new register has its test
       enable tied low, so shift stops behind it.
     - medium
     - The placement step connects the test enable of every new gate to the
       scan enable net of the nearest existing gate.
     - ``clock_gating`` (test enables from ``scan_en``) and ``scan_shift``
       on the ECO layout.
   * - E9
     - Joining each new register to the chain of its nearest neighbour puts
       the 32-bit registers on one chain and breaks the balance.
     - medium
     - Each new register joins the shortest chain of its clock, after that
       chain's register nearest to it.
     - ``eco_cells`` report (chain lengths); floorplan and scan check;
       ``scan_shift``.
   * - E10
     - The ECO configuration's qualified crossing lacked ``u_regs.band``.
     - medium
     - Added beside ``u_regs.frames`` and ``u_regs.run_tag``.
     - ``crossings`` of the ECO configuration; ``crossing_paths``.
   * - E11
     - The ECO's timing step times the flow's constraints only, not shift
       mode.
     - low
     - Sign-off times both modes at every corner on the ECO layout.
     - ``slack`` of the ECO configuration.
   * - E12
     - New loads land on frozen drivers (``sum[0]``, ``sum[1]``, the
       solver's held sums), which repair may not touch.
     - low
     - New logic reads register outputs rather than nets behind hold
       buffers; the frozen paths are timed by sign-off as before.
     - ``slack`` of the ECO configuration; run record.
   * - E13
     - The plan's logic list left out the solver's adder, the slave's
       staging bits and the qualifier, and the gate tables were not updated.
     - low
     - The ECO document lists them; the specification's gate table names
       ``band`` under its gates.
     - ``clock_gating`` on the ECO layout.
   * - E14
     - The band cases used only ``BAND = 4`` and F = 8, so ``>> band`` mutated
       to ``>> 4`` survives.
     - low
     - ``band_floor`` runs ``BAND = 1`` at F = 4, with the floor among the band's own pairs; ``band_pilot`` adds a tone.
     - ``+test=results`` band run; mutants of the ECO configuration.
   * - S33
     - A probe draw of mutants with seed 5 on release 2.1's RTL left five
       survivors outside the new logic, and the default draw met both bars
       with no mutant to spare (26 of 30, 15 of 20). On release 3.0's RTL
       the same draw leaves six (one more in the slave: any ``IRQ`` write
       clears ``IRQ[1]``) and catches 25 of 30, under the bar.
     - medium
     - A bench of its own (``gibbon_ske_corner_tb``, listed in both
       configurations) with a case for each survivor that the ports can
       show: ``+test=flags`` (the ``IRQ`` write), ``+test=request`` (the
       start request synchronizer's reset value), ``+test=weak_line`` (bit 4
       of the solver's class shift) and ``+test=fit_abort`` (the fit's sweep
       start). Each fails with its mutant applied by hand at both grades.
       The other two (``fft_valid_1[0]`` stuck at 1 and the reset in the
       fit's clock enable) change no output, for the reasons in the test
       plan.
     - ``mutants`` with seed 5 at both grades: 28 of 30 and 20 of 20; the
       default draw 26 of 30 and 15 of 20 (test plan, Mutants).
   * - S34
     - Review row M6, the window after ``hresetn`` with ``rst_n`` still
       low, had no run.
     - low
     - Kept as specified, with no RTL change, because a fix would hold
       writes off in the first cycles after every ``hresetn``, which the
       interface document promises to take. The corner bench's
       ``+test=window`` releases ``hresetn`` against ``rst_n`` falling at
       eleven times and checks ``STATUS[4]``, the start's response, ``IRQ[1]``
       and ``irq``. It found that a start in the window is accepted only when
       ``rst_n`` falls after the first edge that samples ``hresetn`` high,
       and gets ERROR otherwise, which the interface document's Resets
       section now states.
     - ``+test=window`` at both grades.
   * - S35
     - Hold at FF ended at +9.0 ps on a shift path in release 2.0, under the
       repair's own margin of 10 ps, and chip-level flat timing can read a
       block's inner hold a few ps lower.
     - low
     - Every hold repair keeps 14 ps, and the flow repairs input ports as if
       they arrived 6 ps earlier (T3), so that sign-off keeps 10 ps
       (specification, Hold plan). The integration notes give the block's
       figure with the 4 to 6 ps that flat timing may take.
     - Sign-off hold at FF of both grades (run record 223).
   * - S36
     - The unit benches ``control_tb`` and ``top_smoke_tb`` ran only on
       release 2.0's RTL and expected revision 0x02.
     - low
     - Both check revision 0x03, ``CONTROL[2]``, the set, clear and
       set-wins order of ``IRQ[1]`` and the ``irq`` formula for each pair of
       enables, and fail on copies of the RTL where the clear wins, any
       ``IRQ`` write clears ``IRQ[1]`` or ``irq`` ignores ``CONTROL[2]``.
     - ``make unit-control`` in CI.
   * - S37
     - From fully random start values the FFT's RTL check ``start && busy``
       fired at time 0, before the reset had acted, so a random-start run of
       the corner bench on the RTL stopped on an error that no specified
       state reaches.
     - low
     - Every RTL check waits until its domain's reset has acted once, through
       a flag that only the checks read (commit d5708b6). No logic changes.
     - ``+test=random_start`` of the corner bench (test plan, section Corner
       bench). It failed at time 0 on the RTL before the change (commits
       4aa5ab0 at two lanes and 6d1da49 at four) and passes after, at both
       parts and both grades. Seeds 1 to 60 stopped 15 times before, and all
       60 pass after.
   * - S38
     - One ``make views`` run failed with a Tcl "ambiguous command name"
       error in the extraction step and passed when run again. The timer and
       the layout tool read a script one command at a time, so an edit saved
       over ``flow/views.tcl`` while ``make views`` ran fed them text from
       the old offset. The error (``Ambiguous command name "e"`` after
       extraction) was reproduced exactly that way.
     - low
     - The views script is read whole before it runs (commit 9c92a0f). With
       the change the same edit during a run leaves the SPEF as before. The
       other timer and layout scripts are still read one command at a time,
       so an edit during a run can still disturb them. That exposure stays,
       and the rule is that no script is edited while a build runs.
     - The reproduction (an edit during a run) before and after the change;
       ``make views`` in the release runs (run record 225).
   * - T1
     - The plan asked each long path for +40 ps at placement, from release
       2.0's net loss of 29 ps to sign-off. On the first routed layout at
       800 ps the solver lost 50 ps from its placed slack, the FFT and the
       fit 42 ps and the lanes 35 ps, and the worst path ended at +24.7 ps
       on the flow's extraction against about +37 ps foreseen. A path that
       just met +40 ps would miss.
     - serious
     - The ask is +60 ps at placement, derived from the measured loss
       (specification, Timing budget). The trial's +66.1 ps meets it, so no
       RTL change follows.
     - ``flow/report_units.tcl`` on the trial placement (run record 222);
       sign-off ``slack`` of both grades (run record 223).
   * - T2
     - The plan said the insertion takes nothing from the port budgets. The
       routed tap inputs read +142.6 ps against +245.7 ps placed: 57 ps of
       spread between the reference register and the port register, and
       569 hold buffers on the 132 tap inputs for the minimum delay of 0 ps.
     - low
     - The plan's port paragraph gives both causes and the routed figure.
       Nothing fails, and the slower grade reads about 49 ps more.
     - Sign-off ``slack`` of both grades, port rows in run record 223;
       ``make handoff-sdc-check`` at ``func`` and ``func1250``.
   * - T3
     - The 14 ps hold margin was to keep 10 ps at sign-off, but input ports
       read 5 to 6 ps lower there: ``scan_in[4]`` to
       ``u_solver.power_floor[17]/SI`` read +9.2 ps at sign-off and +7.9 ps
       in a session with FF alone, where the flow read +14.1 ps. Each
       single-corner session picks its own reference register for the
       budgets.
     - serious
     - The flow's constraints repair the inputs as if they arrived 6 ps
       earlier (``input_hold_allowance``); sign-off's minimum input delay
       stays 0 ps.
     - Sign-off hold at FF of both grades (run record 223).
   * - T4
     - The utilization table summed to 8,670 um2 where its rows give 8,620,
       and its hold-buffer count had no traceable basis.
     - low
     - Sum corrected, with the spare groups of T5 added (8,642 um2,
       54.6%), and the basis named; the routed layout holds 2,201 hold cells
       and 54.2% on the first routed layout.
     - Sign-off ``goals`` (``utilisation_pct``); ``make check_floorplan``.
   * - T5
     - The trial placed 25 spare groups, not the 38 that the plan keeps:
       with 44,549 synthesized cells the grid's pitch moved to 22.9 um and
       its points fell inside the macro keep-outs. No check caught it.
     - low
     - The pitch shrinks in 0.1 um steps until the grid holds the groups
       wanted (38 at 22.7 um), and the floorplan check fails on fewer than
       38 groups, with a failing run.
     - ``make check_floorplan`` and ``check_floorplan_spares_fails``.
   * - T6
     - The interface document gave ``clk`` at 888.9 ps, budgets of 400 and
       355 ps and a minimum ``rst_n`` of 8.9 ns only. At 800 ps the minimum
       is 8.0 ns, where 10 ``clk`` and 4 ``hclk`` cycles take the same time.
       The integration notes' chip-level check is timed at 888.9 ps only.
     - serious
     - The interface document gives both grades' period, budgets and reset
       length; the integration check runs at both periods.
     - The bench's reset runs at ``+period_ns=0.8`` in the 1.25 GHz
       configuration; ``make integration-sdc-check``.
   * - T7
     - The access-cycle table of section Latencies still summed to 889 ps,
       and the plan said a run takes 0.889 of the time, where 800/888.9 is
       0.9.
     - low
     - Both corrected: the table gives both periods (294 ps for wire and
       skew at 800 ps).
     - None beyond this reading.
   * - T8
     - The clock plan said a write into a macro gives no setup away. The
       accumulator's read address fans out to six macros from one register
       and reads +144.1 ps on the routed layout at 800 ps, against +298.6 ps
       placed.
     - low
     - The sentence is corrected. Nothing fails, so the register stays.
     - Sign-off ``slack`` (run record 223).
   * - D1
     - The frozen RTL's placement reads 50.2% (10,131.8 um2), only 77 um2
       above the floorplan check's floor of 50% (10,054 um2). Both of the
       plan's fallbacks, the spare count and then the placement repair's
       margin, lower the area and would break the floor. At the 5% margin
       the same RTL placed at 50.0% (10,061.8 um2, +64.3 ps), 8 um2 above
       it.
     - serious
     - The plan gives the band at placement and on the routed layout, and
       takes the fallbacks only for a routed layout over 55%, never below
       50%. Only the outline could answer a placement under the floor, and
       it is fixed, so nothing that lowers the area is taken for it.
     - ``make check_floorplan`` on the placement and sign-off's
       utilization goal on the routed layout (51.99% on the first pass, run
       record 225).
   * - D2
     - The plan expected a mean ``clk`` arrival of about 375 ps at SS, from
       one buffer level of about 25 ps more, against a bar of 420 ps. The
       first routed layout reads 418.7 ps at sign-off, at the bar, and its worst
       register latency is 480 ps on a branch of 17 levels. Its skew of
       38.7 ps leaves 1.3 ps under the 40.0 ps target.
     - serious
     - The clock plan gives the measured mean and its cause (the longer die
       and the added registers add more than one level on the longest
       branches) and both skew figures. The bar stays 420 ps, and the
       closure must shorten the tree, with fewer levels on the longest
       branches, before sign-off, whose figure judges it. The layout of the
       mended RTL, with the same flow, reads a mean of 365.4 ps and a
       spread of 35.2 ps (run record 226).
     - Sign-off's ``clocks`` (the tree and its skew) and the project's
       ``clock_skew`` check on the routed layouts (run records 225 and 226).
   * - D3
     - The plan said the tap inputs keep +290.6 ps. On the routed layout they
       read +86.3 ps, and each of the 130 tap inputs runs through 6 to 8
       buffers in series (980 in all, the input buffer and the hold
       repair's).
     - minor
     - The port paragraph gives the routed figure and the cause: the clock
       insertion takes the budget, as in release 3.0 (T2).
     - ``flow/report_units.tcl`` on the routed database with propagated
       clocks (run record 225).
   * - D4
     - The plan put the three pass-through stages at the west edge, in the
       middle and at the east edge. The placer put them at a median x of
       7.5, 62.9 and 157.8 um, and release 3.0's stood much the same way
       (8.5, 130.2 and 171.2 um).
     - minor
     - The pass-through paragraph says where the stages are placed and that
       the timing holds there (+365.2 ps stage to stage, +110.4 ps at the
       monitor outputs, at placement). No placement constraint is added.
     - Stage positions in the placed DEF (run record 225).
   * - D5
     - The bank read's terms did not add up: 741 ps less 348.8 and 188 ps
       leaves 204.2 ps, not the +207.1 ps stated. The worst bank read path
       runs from ``u_bank3`` into the FFT's read data at 22.16 fF, neither
       from the farthest bank nor into a lane.
     - minor
     - The paragraph gives about 185 ps for the two select levels and their
       wire, which adds up to the measured +207.1 ps, and names the worst
       path as measured.
     - The project's bank read check on the routed layout (``make
       PART=lanes4 checks``), at least +100 ps at SS.
   * - D6
     - 77% of the FFT's registers are placed in the bank field, while the
       floorplan table named the datapath region for the FFT engine.
     - minor
     - The floorplan table and text say that the regions place the macros
       only, and that the FFT's registers sit at the banks that they read
       and write.
     - None beyond this reading.

The same reader noted smaller errors, which were corrected in the text
without rows of their own:

- The four-lane die is 8.8% wider and 8.8% taller than release 3.0's, not
  9% and 10%.
- The outline table's bases named release 3.0 for the clock tree's 254 um2,
  which is release 2.0's routed figure, and gave the 60 um2 of setup repair
  as a measured figure where it is release 3.0's plan.
- The unit table's second accumulator figure (+314.8 ps) is the read enable
  into the macro, not a write.
- A pair's accumulator word is read again ``P - 5`` cycles after its write,
  not ``P`` (section Accumulator).
- ``hclk`` was missing from the pins on the south edge of the east strip.
- The spare-cell paragraph gave 55,349 synthesized cells where the trial
  table gives 55,350.

Items found sound
=================

The memory contents fit the macros exactly, the twelve sums are ``S_uu`` and
``S_yu``, the accumulator's read-modify-write rate holds at ``L`` = 1, 2 and 4,
the read-after-write distance between stages in natural order is at least
``256 - D`` cycles, the pass-through timing and the pins per edge, the
three-cycle read count, and the scan plan (chains per clock, ``scan_en`` on
the clock-gate test enables, reset bypass by ``test_mode``).

The reader of the release 2.0 layout plan recomputed the utilization budget
(8,448.6 um2 and 53.95%, against 8,438 um2 built) and found it sound, with
the order of what gives first usable once the hold margin goes last (L5).
The clock-path limit lies under 10% of the period, and the worked pins met
it: a wire-dominated gate input read 52.2, 41.6 and 38.1 ps at SS, TT and
FF, and register clock pins at most 54.3 ps at SS. Hold read positive at
every corner and mode, including the macro inputs (+15.7 ps at FF, +56.0 ps
at SS) with the macro clocks ahead, and setup at the macro inputs kept
+176 ps. One spare register and one spare gate, worked through the chains,
ties, equivalence, clock gating and the tree, were found tied, out of the
chains and equivalent. The skew target was found well defined and
measurable.

Deviation on operand banks
==========================

The statement of work expects every product lane to pull its four operands
from all eight banks at once. At four samples per cycle per stream the capture
needs four bank ports in every beat and the FFT four in every cycle, so the
spectra sit in banks 0 to 3 and the raw blocks in banks 4 to 7. A bin and its
mirror can share a bank, so a lane reads its operands over two cycles from
the spectra banks. The read network still reaches all eight banks with one
constant three-cycle latency, because stage 1 reads the raw banks through it.
