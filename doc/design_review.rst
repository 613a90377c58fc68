=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it and
worked from the statement of work and the plan alone. One followed normal
operation cycle by cycle, one the limits, errors, resets and mode changes, and
one the area, timing and power budgets. A second reading of the plan and the
statement of work later added rows S1 to S5, and a reading of the
repository after the first sign-off added S6 to S10. Each row gives the failing case,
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

Items found sound
=================

The memory contents fit the macros exactly, the twelve sums are ``S_uu`` and
``S_yu``, the accumulator's read-modify-write rate holds at ``L`` = 1, 2 and 4,
the read-after-write distance between stages in natural order is at least
``256 - D`` cycles, the pass-through timing and the pins per edge, the
three-cycle read count, and the scan plan (chains per clock, ``scan_en`` on
the clock-gate test enables, reset bypass by ``test_mode``).

Deviation on operand banks
==========================

The statement of work expects every product lane to pull its four operands
from all eight banks at once. At four samples per cycle per stream the capture
needs four bank ports in every beat and the FFT four in every cycle, so the
spectra sit in banks 0 to 3 and the raw blocks in banks 4 to 7. A bin and its
mirror can share a bank, so a lane reads its operands over two cycles from
the spectra banks. The read network still reaches all eight banks with one
constant three-cycle latency, because stage 1 reads the raw banks through it.
