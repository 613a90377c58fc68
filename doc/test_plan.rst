=========
Test plan
=========

The top-level testbench ``gibbon_ske_tb`` drives ``gibbon_ske`` at its ports
only. It was written from the interface document and the specification, and
its verdicts rest on those two documents and on the reference model's case
files in ``tests/cases``. It never looks inside the design, never overrides a
parameter and reads ``LANES`` from ``ID``, so ``P = 4608 + 2048/L`` comes from
the design itself.

How the bench works
===================

A run is chosen by ``+test=NAME`` and takes ``+period_ns`` for ``clk``
(0.8889 ns if absent). ``hclk`` runs at 2.0 ns with a phase offset that
differs from run to run. Every input is driven 50 ps after the clock edge of
its domain, so no simulator can race the design's registers at the edge.

Three processes do the port work and the tests post requests to them. The
bus master runs sequences of AHB-Lite transfers with every address phase
right behind the previous one, so a status read can follow a start write in
the next cycle. It can also present address phases that are no transfer
(``hsel`` low, ``htrans`` IDLE or BUSY) and emulate another slave's wait
states by holding ``hready`` low. After the first cycle of an ERROR it either
withdraws the next transfer or keeps it, and the register test tries both.
The tap sender sends one block pair at a time from the loaded case, with both
frame marks in the first beat and, if asked, random valid gaps that differ
between the two streams. Idle beats may carry random data and frame marks
with valid low, which the design must ignore. The third process is the
watchdog, which ends the run with ``BENCH FAIL`` when a step overruns its
bound.

A case is read with ``$readmemh``. A missing file, a beat count that is not
whole blocks, a frame count outside 3 to 256 or an ``expect.hex`` without
exactly eleven values fails the run before anything is driven.

Checks in every run
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - checker
     - rule
   * - monitor
     - all 132 monitor bits equal the tap inputs of exactly 3 ``clk``
       cycles earlier, in every cycle after the first three, through both
       resets
   * - AHB-Lite
     - a write to ``CONTROL`` or ``FRAMES`` takes one wait state and then
       ends OKAY or with the two-cycle ERROR; every other transfer ends OKAY
       in its first data-phase cycle; the slave is ready and OKAY outside
       data phases and during ``hresetn``
   * - pass-through latency
     - a marked beat is timed from the tap ports to the monitor ports and
       printed as ``FIGURE passthrough_cycles``

Unit checkers
=============

Two checkers watch interfaces inside the design, at the bank array and at the
pass-through. They are bound to their units (``bind`` in
``tb/gibbon_ske_binds.sv``) rather than placed by the testbench, because the
sign-off bench must not reach inside the design. The project's latency check
(``make latency``) builds the testbench with these binds and repeats every run
of the table below on it. The bank array and FFT unit benches bind the bank
array checker themselves. Each assertion stops a Verilator run with its own
``$error`` message, which no comparison of the benches prints, and each
checker prints at the end how many reads or beats it judged, so a checker that
saw no traffic is noticed.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - checker
     - rule
     - message begins
   * - bank conflict
     - Out of reset, every bank takes at most one request per cycle. The
       requests are counted from the unit's inputs: capture writes go to banks
       4 to 7, FFT reads to any bank, FFT writes to banks 0 to 3, and a lane
       read of a point with address parity ``p`` to banks ``p`` and ``2 + p``.
     - ``bank conflict:``
   * - bank read latency
     - A shadow of the eight 256 x 32 banks takes every write in the cycle it
       is presented. An FFT or lane read presented in cycle ``t`` must find
       the shadow's word on its operand register in cycle ``t + 3``. Words not
       written since reset are not judged. FFT ports and lanes have their own
       assertions.
     - ``bank read latency: FFT port``, ``bank read latency: lane``
   * - pass-through latency
     - From the third ``clk`` cycle after the main reset is first released,
       every monitor beat equals the tap beat of three cycles earlier, also
       during later resets, since the stages have none.
     - ``pass-through latency:``

``make latency_fails`` shows every assertion firing on a bad input. The faulty
RTL is a copy in the build folder, never a change to ``rtl/``, and each run
passes only if the log holds the message of the table below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - fault
     - run
     - caught by
   * - pass-through one stage short (middle stage loads the taps)
     - top level, ``+test=regs``
     - pass-through latency
   * - pass-through one stage long (an extra stage before the east one)
     - top level, ``+test=regs``
     - pass-through latency
   * - bank 2 accessed a cycle early, so its words return after 2 cycles
     - bank array unit bench
     - bank read latency, lane
   * - bank 5 output through one more register, so its words return after
       4 cycles
     - bank array unit bench
     - bank read latency, FFT port
   * - both FFT read ports on bank 5 in one cycle (``+conflict``)
     - bank array unit bench
     - bank conflict
   * - design at two lanes where one is expected
     - top level, ``+test=workload``
     - ``FIGURE lanes 2, expected 1``

Predicted stage-1 starts
========================

The bench does not see stage 1, but the specification, section Throughput,
fixes it: stage 1 of a frame pair starts a constant latency after its block
pair is complete, or ``P`` cycles after the previous start, whichever is
later. We track these starts less that latency, counted from the cycle in
which the design samples the last beat of each pair, so the latency cancels
and ``RUN_CYCLES`` is predicted exactly. For example, in ``drops`` the last
pair arrives 2,000 cycles after its frame pair was due, and ``RUN_CYCLES``
must read ``3 P`` plus that delay plus the pair's own length.

Unless a run says otherwise, blocks are sent early: a pair starts 1,024
cycles after the predicted stage-1 start of the previous frame pair, so it is
complete well before it is due and waits for stage 1. Valid gaps then cannot
stretch the interval, and ``RUN_CYCLES`` must be exactly ``(F - 1) P``. The
first block pair follows the start write by 64 ``clk`` cycles.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - run
     - what it covers
     - review rows, interface rules
   * - ``+test=workload``
     - Case ``workload`` (``F`` = 8) with one block pair every ``P`` cycles,
       64 beats back to back, as the DSP sends them. Every result register,
       the flags, a dropped count of 0, ``irq``, and ``RUN_CYCLES`` of exactly
       ``7 P``. Prints ``FIGURE frame_pair_cycles``, ``FIGURE lanes`` and
       the pass-through latency. This run gives the activity for power.
     - R1, R2, R3, S1; Tap streams, Throughput
   * - ``+test=results +names=frames_min,zero,tone,no_rotation,band_noise``
     - The listed cases one after another, with random valid gaps and random
       idle beats. Each run checks its results, flags and ``RUN_CYCLES``,
       and while it is busy the orders of the interface document: a
       ``FRAMES`` write and a start get ERROR, ``CONTROL[1]`` and ``IRQ``
       writes are taken, and the previous run's results stay. These checks
       end with the ``IRQ`` clear, and the bus then rests with
       ``hwdata[0]`` at 1 until the results arrive, so ``IRQ[0]`` must not
       be cleared outside a data phase.
     - R8, R9, S1; Run control
   * - ``+test=results +names=level_step,full_scale,low_receive,tone_full``
     - As above, for the cases that move the run exponents. In
       ``low_receive`` the receive exponent is below the transmit one and
       rises in mid-run, so the three classes keep different run exponents.
       In ``tone_full`` every block exponent is 8, so ``E_T + E_R``
       reaches 16.
     - R10
   * - ``+test=results +names=frames_max``
     - ``F`` = 256, about 1.5 million ``clk`` cycles, with held idle beats to
       keep the run short.
     - R10; ``FRAMES`` range
   * - ``+test=drops``
     - Case ``drops``: every listed pair is dropped in one of the ways of the
       interface document (a pair starting during stage 1, one arriving while
       a complete pair waits for stage 1, a lone mark in the middle of a
       pair), and random pairs are dropped after the first listed one,
       where the sequence is already broken, including one cut short by an
       early frame mark. Before the first pair, 65,600 single-beat lone marks
       take the dropped count to its saturation at 65,535. The last pair
       arrives late. Checks the results, the dropped count (one per drop)
       and the longer ``RUN_CYCLES``.
     - R4, S2; Capture and block acceptance
   * - ``+test=resets +reset=main``
     - ``rst_n`` alone at its minimum length (10 ``clk`` and 4 ``hclk``
       cycles): in mid-run while a block arrives, in each of 24 half
       ``hclk`` steps after a start write with random traffic on the taps,
       in each of 12 ``hclk`` cycles around the result return, and at half
       and a twentieth of the time from the last block pair to the result
       (in the solve and in the fit). The result-return sweep alternates
       ``frames_min`` and ``low_receive``, whose results both differ from
       the reset values, so a result register that follows a reset of its
       source shows at whichever cycle meets the crossing. After
       each reset ``STATUS[4]`` must rise within 3 ``hclk`` cycles with busy
       clear, ``FRAMES`` writes are refused until it falls and the first one
       after is taken and reads back. No irq, busy, done or result change
       follows. A start written during ``rst_n`` gets ERROR, and a start
       pending when ``rst_n`` falls launches no run. Runs of 3 frame pairs
       after the sweeps must give the right results. Last, ``test_mode`` is
       held at 1 (``scan_en`` at 0), so ``rst_n`` bypasses its
       synchronizer, and a reset and a run in that mode must behave as in
       functional mode.
     - R5, R6, R16, S5; Resets, Run control
   * - ``+test=resets +reset=fabric``
     - The same for ``hresetn`` alone (4 ``hclk`` cycles), with the start
       sweep in each of 12 ``hclk`` cycles, twice at different clock phases:
       a write and its read back in the first cycle after the release, every
       register at its reset value, and after ``hresetn`` in mid-run a run of 3 frame pairs
       with the right results, which fails if the old run took its blocks.
       After ``hresetn`` in the solve or the fit, the bench writes the next
       start only once the clean run would have returned its result, since
       the main side accepts it only after the aborted solve or fit has
       finished.
     - R5, R6, S4; Resets
   * - ``+test=resets +reset=both``
     - Both resets together for the longer length. The first transfer after
       ``hresetn`` writes ``CONTROL``, and ``FRAMES`` is written as soon as
       ``STATUS[4]`` falls.
     - R5, R6; Resets
   * - ``+test=regs``
     - ``ID``, reset values, unmapped addresses and aliases in the upper
       address bits (read 0, writes ignored), writes to read-only registers,
       byte addresses and random ``hsize``, ``hburst``, ``hprot`` and
       ``hmastlock``, address phases that are no transfer, a transfer held by
       another slave's wait states, the ``FRAMES`` range (0, 1, 2, 257 and
       511 refused, 3, 255 and 256 taken) with both master behaviours after
       ERROR, status reads right behind a start write, interrupt enable and
       clear, and two runs, where the second start clears done and both
       flags and the first run's results stay until the new ones arrive.
     - R7, R8; Registers, Run control

Since release 1.2 the testbench reads a case's ``config.hex`` as the
``FRAMES`` value with ``BAND``, checks every ``FRAMES`` read in all 32 bits
and the revision 0x02 of ``ID``, and adds the runs below. Release 1.2 ran
them on a patched copy of the bench; from release 2.0 they are part of the
testbench itself.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - run
     - what it covers
     - review rows, interface rules
   * - ``+test=results +names=band_50,band_65,band_80,band_90,band_pilot,band_floor,band_edge,band_strong``
     - Pulse-shaped lines at 50 to 90% of the band and one with a pilot tone,
       with ``BAND = 4``, and ``band_floor`` and ``band_edge`` with
       ``BAND = 1`` at ``F`` = 4, the second with band edges 0.5 wide.
       ``band_strong`` is a line at level 100 with ``BAND = 2``, whose
       transmit total (2^25.9) is large enough for the accumulator's high
       total to carry. Every result is checked against the model. The run
       prints ``FIGURE band_error``, the largest lane error against the
       injected delays over the cases inside the bound's conditions, which
       the sign-off configuration holds to 13/256 sample.
     - E1, E3, E14; specification, Out-of-band pairs
   * - ``+test=band``
     - ``FRAMES`` reads 3 after reset, each ``BAND`` bit written and read
       back alone and with every other bit set, refused writes (``F`` out of
       range, busy, main clock in reset) change neither field, ``hresetn``
       returns ``FRAMES`` to 3, and ``band_50`` three times back to back with
       ``BAND`` = 0, 4 and 0, a refused write between the last two, against
       ``expect_off.hex`` and ``expect.hex``.
     - E4; Registers, Run control
   * - ``+test=regs`` (since release 1.2)
     - As above, and a third run of ``low_receive`` whose last block pair
       ends exactly 81,992 cycles after the previous run's last stage-1
       start, the cycle in which a solver that never stopped would repeat
       its done (16,486 cycles of a solve and 65,506 of a wrapped frame
       count). The check depends on those two schedule figures.
     - S19

Release 2.1 (the abort interrupt, a metal fix) runs on a patched copy of the
testbench, as release 1.2 did: the patch checks revision 0x03 of ``ID``,
reads ``CONTROL`` and ``IRQ`` in all bits, and adds the run below. The
register run also checks that ``CONTROL`` keeps bits 2 and 1 and reads 0
elsewhere, that ``CONTROL[2]`` alone raises no ``irq`` and that a write of
bit 1 of ``IRQ`` leaves ``IRQ[0]`` set. The exact cycle of each order is
reached at the ports: ``STATUS`` is read in every cycle while ``rst_n``
falls just after an ``hclk`` edge, and the first read with ``STATUS[4]`` = 1
gives the edge after which busy clears and ``IRQ[1]`` is set (interface
document, Run control). The bench has 12 runs, the most that sign-off takes.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - run
     - what it covers
     - review rows, interface rules
   * - ``+test=abort`` (release 2.1)
     - ``rst_n`` during a run with both enables set: ``irq`` is 0 up to the
       abort edge and 1 from it, ``IRQ`` reads 2, busy and done 0, and every
       result register and ``RUN_CYCLES`` keep the previous run's values; a
       write of 2 to ``IRQ`` drops ``irq``. The same with ``CONTROL[2]`` at
       0: ``IRQ[1]`` is set at the abort edge (read in every cycle) and
       ``irq`` stays 0 until both enables are set. ``IRQ`` clears two edges
       and one edge before the abort edge, on it (the set wins, and a
       second write clears) and one after. An OKAY ``CONTROL`` write with
       the abort in its wait state and in its last cycle, and a start while
       busy, which must get ERROR, with the abort in its wait state or an
       ERROR cycle, ``irq`` checked in every cycle against the enables in
       force. ``hresetn`` first low one edge before, on and after the abort
       edge. ``rst_n`` with no run. An ``ID`` read, a ``CONTROL`` read and a
       ``CONTROL`` write in the first ``hclk`` cycle after each reset. A
       normal run at the end.
     - S30, M1, M4; Registers, Run control, Resets

On release 2.0's RTL every run of the patched bench stops at the ``ID``
read, and with only the revision raised ``+test=abort`` reports eight
errors. With single faults planted in the patched RTL it fails for a clear
that wins over the set, ``IRQ[1]`` set one edge late or early or by any
``rst_n``, either register not cleared by ``hresetn``, ``irq`` not gated by
``CONTROL[1]`` and ``CONTROL[2]`` ignored. One planted fault passes: ``IRQ[1]``
set at the first edge with ``hresetn`` low and cleared at the next, which no
transfer can see, since the slave takes none while ``hresetn`` is low.

The smoke bench ``top_smoke_tb`` in ``tests/unit`` runs the release 1.1 cases
on release 1.1's RTL. Its ``drops`` case failed until the bench read
``drops.hex``; it now sends the twelve block pairs with a lone mark in each
listed one, as the testbench's ``drops`` run does, and checks the dropped
count and the run cycles (S20).

Since release 3.0 ``control_tb`` and ``top_smoke_tb`` check revision 0x03
and the abort interrupt. Each writes ``CONTROL[2]``, aborts a run with
``rst_n`` while ``IRQ[0]`` is pending, so that ``IRQ`` reads 3, clears the
two bits one at a time (a write of 1 or 0 leaves ``IRQ[1]`` set), compares
``irq`` with ``CONTROL[1] & (IRQ[0] | IRQ[1] & CONTROL[2])`` for each pair of
enables, and moves an ``IRQ[1]`` clear over five cycles around the abort
edge. Where the clear meets the abort edge the set must win, and both
benches find that edge inside the slave. ``control_tb`` also expects
``IRQ[1]`` after an ``rst_n`` that drops a returning result, none after an
``rst_n`` with no run, and both new bits cleared by ``hresetn``. Copies of
the RTL in which the clear wins, any ``IRQ`` write clears ``IRQ[1]``, or
``irq`` ignores ``CONTROL[2]`` fail in both benches. Both run in about 30 s
together, built and run with the gates as designed and held open:

.. code-block:: sh

   tests/unit/gate_trace_control.sh control +seed=1
   tests/unit/gate_trace_control.sh top +case=frames_min

Each part is signed off at its own ``LANES``, 2 for the two-lane part and 4
for the four-lane part, which its design file sets through the define
``SKE_LANES``. The runs above are the same for both, and the four-lane build
prints ``FIGURE lanes 4`` and ``FIGURE frame_pair_cycles`` equal to 5,120
(4,608 + 512). ``make bench_lanes1`` builds the testbench, with the unit
checkers, on the RTL with the define ``SKE_LANES`` set to 1, which sets the
top's ``LANES`` default, since the testbench passes no parameter to the
design. Its ``workload`` run must pass and print ``FIGURE
lanes 1`` and ``FIGURE frame_pair_cycles`` equal to 6,656 (4,608 + 2,048,
against 5,632 at two lanes). The bench prints the interval with two decimals,
as ``6656.00``.

Corner bench
============

The testbench already holds the twelve runs that sign-off takes, so the cases
below stand in a bench of their own, ``gibbon_ske_corner_tb`` in
``tests/bench``. It keeps the testbench's rules: it drives ``gibbon_ske`` at
its ports only, 50 ps after the clock edge of each input's domain, reuses the
AHB-Lite and monitor checkers and the cases of ``tests/cases``, has a
watchdog for every step and ends with ``BENCH PASS``. It takes
``+period_ns`` for ``clk`` and runs at both speed grades (0.8889 and 0.8 ns),
with ``hclk`` at 2.0 ns. Like the testbench it reads ``LANES`` from ``ID``
and takes ``P = 4608 + 2048/L`` from it, so the same runs serve both parts
(5,632 cycles at two lanes, 5,120 at four). It accepts 1, 2 and 4 lanes and
fails on any other value. Sign-off counts it for coverage and mutants as an
extra bench, which the release bars leave out. Its eight runs take about
3 s together.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - run
     - what it covers
     - review rows, interface rules
   * - ``+test=window``
     - Both resets low, then ``hresetn`` released with ``rst_n`` falling at
       one of eleven times, from 20 ns before the release to 6 ns after it.
       Each timing runs twice from the same ``hclk`` phase, once with
       ``STATUS`` read in every cycle from the first cycle after the
       release, and once with a start (``CONTROL`` 7, then 3) in that first
       cycle and ``IRQ`` read in every cycle after it. ``STATUS[4]`` must
       read 0 until its synchronizer can have seen ``rst_n`` low, in at most
       two transfers when ``rst_n`` was already low, and then rise and stay.
       The start must get ERROR if the reads showed ``STATUS[4]`` at 1 in the
       cycle after its wait state, and otherwise be taken and aborted:
       ``IRQ[1]`` set at the edge after ``STATUS[4]`` rises, ``irq`` high
       from then on with both enables and low with ``CONTROL[2]`` at 0,
       busy and done 0 and every result at its reset value. No run may start
       after ``rst_n``.
     - M6; Resets, Run control
   * - ``+test=flags``
     - ``frames_min`` twice, leaving ``IRQ[0]`` pending, then a third run
       aborted by ``rst_n`` with both enables. ``IRQ`` reads 3, a write of 1
       leaves ``IRQ[1]`` set and ``irq`` high, a write of 0 clears nothing,
       ``irq`` follows each pair of enables, a write of 2 clears the rest,
       and the results of the second run stay.
     - Registers
   * - ``+test=request``
     - A start, then an ``rst_n`` pulse of 50 ps in the ``hclk`` cycle in
       which the start request rises, so that the main side is reset with the
       request high and ``hclk`` never samples the reset. The case's block
       pairs follow, and no result may arrive within 40,000 cycles of the
       last one. A full ``rst_n`` then ends the stalled run and a normal run
       follows.
     - Run control
   * - ``+test=fit_abort``
     - ``tone_full``, then twice a run of it cut by ``rst_n`` 100 and 150
       ``clk`` cycles before the clean run's ``irq``, each followed by a
       clean run that must give the model's results. Both resets land in the
       error sweep of the QQ path, with the sweep counter near 213 and 161.
     - Resets
   * - ``+test=weak_line``
     - A line that the bench makes itself (below), ``F`` = 8, which must give
       every result 0, ``PATHS`` 0 and both flags set, as the reference model
       does.
     - specification, Solver
   * - ``+test=random_start``
     - Every register and memory of the design starts at a random value.
       ``rst_n`` is low from time 0 for its minimum length (8.9 ns at
       1.125 GHz, 8.0 ns at 1.25 GHz) and ``hresetn`` for four ``hclk``
       edges. Once ``STATUS[4]`` can have cleared, every register must read
       its reset value (``FRAMES`` 3, the rest 0 but ``ID``) with ``irq``
       low, and a run of ``frames_min`` must give the model's results. The
       monitor outputs at time 0 must be neither all 0 nor all 1, or the run
       fails, because the start was then not random.
     - S37; Resets
   * - ``+test=abort_start``
     - ``frames_min`` cut twice by ``hresetn`` (4 ``hclk`` cycles), each time
       followed by ``FRAMES``, ``CONTROL`` 2 and a start from the first cycle
       after the release. The first ``hresetn`` comes 64 cycles after the
       run's second block pair is complete, once its first frame pair's stage
       1 has started, and a block pair follows 32 cycles after the start,
       while that stage 1 reads the raw blocks. The case is sent ``P`` + 1,024
       cycles after that stage-1 start. For the second, the DSP sends a block
       pair every ``P`` cycles without a break, and ``hresetn`` comes ``P`` +
       2,000 cycles after the run's last block pair, in the solve. The new run
       is then accepted when that solve ends, so the bench sends the case from
       the first pair that starts after it. Each new run must report 0 dropped
       pairs, ``RUN_CYCLES`` of exactly ``(F - 1) P`` and the model's results,
       and the second must give its ``irq`` with the latency of the first,
       counted from the block pair it should end with.
     - Run control; Capture and block acceptance
   * - ``+test=last_pair``
     - ``frames_min`` with its last block pair 640 cycles after the third,
       past that frame pair's stage-1 window, so that it waits about
       ``P`` - 700 cycles for its stage 1. A lone transmit mark, a whole
       block pair and a lone receive mark come 100, 3,000 and 4,500 cycles
       after its last beat. Capture is disarmed once the last pair is
       complete, so the dropped count must read 0, ``RUN_CYCLES`` exactly
       ``(F - 1) P`` and the results the model's.
     - Capture and block acceptance

The second part of ``+test=abort_start`` depends on one schedule figure of
the interface document, the 16,486 cycles of a solve. A solve starts a few
tens of cycles more than ``P`` after the last stage-1 start, so the bench
expects the new run to be accepted ``P`` + 16,486 cycles after that start and
fails with a ``bench:`` message if a block pair starts from 64 cycles before
that time to 256 cycles after it. The case then begins with block pair 7 at
two lanes (347 cycles after that time) and with pair 8 at four lanes (3,931
cycles after). A design that takes the start at once after ``hresetn``
drops a pair in both parts of the run, and in the second reads
``RUN_CYCLES`` of 17,279 at two lanes and 14,204 at four. One that keeps
capture armed until the last stage-1 start counts 3 drops in
``+test=last_pair`` at two lanes and 2 at four, where the receive mark comes
just after that start.

The pulse of ``+test=request`` is far below the minimum length of ``rst_n``,
but only such a pulse lets the main side leave reset with the request still
high, which is the case that the rule "a request that was high when
``rst_n`` fell cannot start a run after it" is there for. The request's
synchronizer resets to high, so the main side never sees the request low and
the run stalls with busy set until a full reset ends it.

The weak line is made from a 32-bit xorshift from seed 2, one word per
sample, with levels of -127, -43, 42 and 127 for a loud stream and -1, -1, 0
and 1 for a quiet one. Blocks 0 to 3 carry a loud transmit and a quiet
receive tap, blocks 5 to 8 the other way round, and block 4 is quiet on
both, so each frame pair has one loud stream. The run exponents come out at
12, 7 and 12 (TT, RT, RR), the class shift of the valid pairs lies between
-16 and -11, and every coherence rounds to 0, so no pair gets a weight.
``python3 tests/bench/weak_line.py`` prints the model's registers for this
line and a checksum of its beats, which the bench compares with its own
before the run.

The random start comes from the simulator. Sign-off builds every bench with
unique initial values for variables that have no initializer, and the run's
plusargs ``+verilator+rand+reset+2 +verilator+seed+7`` make them random with
seed 7. These options act in the order given and the last one wins, so the
mutant check's second pass of each run, which asks for all ones before the
run's own plusargs, starts from the same random values. Every register and
memory of the design is random at time 0, the macro models' words included,
as a probe that printed registers of the FFT and the slave, the reset
synchronizer and words of a bank, an accumulator macro and the phase macro
before the reset showed. What is not random are the variables that are set
where they are declared: the bench's clocks, its clock enable and the RTL
checks' flags that record the first reset. The pass-through has no reset, so
its random start values appear at the monitor outputs and the bench can see
them. The monitor checker judges only from the fourth cycle on.

Before the RTL checks waited for their domain's first reset, this run stopped
at time 0 with ``FFT start while a frame pair is in progress`` (the FFT's
check that no start comes while it is busy), at both parts and both grades
(the RTL of commit 4aa5ab0 at two lanes and of 6d1da49 at four). Seeds 1 to
60 on the RTL of 4aa5ab0 stopped 15 times at time 0, each on one check of the
lane, capture, accumulator, solver, FFT or sequencer. With commit d5708b6
all 60 seeds pass at both parts and both grades, and every run of the
corner bench passes from zeros and from all ones as before.

The window run found that the documents leave the outcome of a start in the
window open. With ``rst_n`` already low when ``hresetn`` is released, or
falling before the first edge that samples ``hresetn`` high, ``STATUS[4]``
reads 0 in the first transfer only, and a start in that transfer gets ERROR,
because ``STATUS[4]`` is 1 in the cycle after its wait state. Only when
``rst_n`` falls between that edge and the next does ``STATUS[4]`` read 0 in
two transfers, and a start in the first is then taken and aborted. The
interface document's Resets section said that a start in the window is taken
and aborted, which holds for the second case alone, and now gives both cases
(review row S34). The bench holds the start to the rule of Run control, with
the ``STATUS[4]`` that the same timing gives, and prints the outcome of each
timing.

Mutants
=======

The sign-off mutant check draws single-bit changes of the RTL and runs every
bench run on each. A mutant that no run catches is answered here, either by
the test that now catches it or by the reason why no input sequence at the
ports can show it. The table covers the survivors of seeds 1 to 3 on the RTL
before the clock gates were added, and those of the default seed's draw of the
gated RTL (``gated`` in the first column). Line numbers are those of the gated
RTL where the change survived there too.

A clock enable stuck at 1 changes only power, so no bench run can catch it.
Such a mutant is answered by the gate-trace check (``make gate_trace``), which
requires every unit and register gate as designed to close in some cycle of
its run besides comparing the traces with the gate held open.
``make gate_trace_fails`` shows this on copies of the RTL with the FFT, solver,
lane and dropped-count enables held at 1.

The draw on release 1.2's patched RTL (``eco`` in the first column) catches
26 of 30, the bar, and 15 of 20 in control. It caught 25 until case
``band_strong`` joined the band run. The four survivors of all modules are
the gated draw's: the fit's zero-weight test of ``mul_y``, the write enable
of bank 2, the reset value of a run exponent and bit 27 of ``num``. Their
rows below carry ``eco`` too, with the patched RTL's line in brackets where
it differs.

The draw on the folded RTL, where the band floor is part of the design
(``folded`` in the first column), also catches 26 of 30 and 15 of 20 in
control. One more control mutant, the load condition of the result registers
(``ske_sequencer.sv:365``) stuck at 1, is set aside by the check's rule and
redrawn, because their gate opens only in ``COLLECT`` and the change shows
only when ``scan_en`` opens it. The four survivors of all modules are the same
as in the eco draw. Four of the five control survivors are answered by earlier
rows, and the fifth, the floor's carry step in the solver, is new. Where the
folded RTL's line differs from the ones given, the change column adds it as
``folded N``.

The draw on release 2.1's patched RTL (run record 219) again catches 26 of
30 and 15 of 20 in control, with the same survivors as the folded draw. It
drew one mutant in the new logic, ``abort_enable`` stuck at 1, which
the first run, ``+test=workload``, catches, so no survivor lies in the new
logic. A further draw with seed 5, run as a probe, drew one more mutant in
the new logic, the hold multiplexer of ``abort_enable`` inverted, which
``+test=abort`` catches. That draw caught 26 of 30 and 19 of 20 in control.
Its five survivors lie outside the new logic: ``ske_bank_array.sv:211``
(``fft_valid_1[0]`` stuck at 1), ``ske_sync.sv:28`` (the reset value of
``u_start_req_sync.meta`` inverted), ``ske_fit.sv:68`` (the reset inverted in
the fit's clock enable), ``ske_solver.sv:778`` (bit 4 of ``-class_shift``
stuck at 0) and ``ske_fit.sv:455`` (the sweep's start arm never taken). The
rows with ``5`` in the first column answer them.

On release 3.0's RTL, where the abort interrupt is part of the slave, the
testbench alone catches 26 of 30 and 15 of 20 in control in the default
draw, with the survivors of the folded draw. The seed-5 draw catches 25 of
30, under the bar, and 19 of 20 in control. The five survivors of release
2.1 stand, and one more lies in the new logic: ``ske_regs.sv:363``, where
every ``IRQ`` write clears ``IRQ[1]`` whatever its bit 1. With the corner
bench added, the default draw is unchanged, and the seed-5 draw catches 28
of 30 and 20 of 20 in control at both speed grades. The two that remain, in
the bank array and in the fit's clock enable, cannot be seen at the ports.

Release 4.0's RTL (frozen at commit d5708b6) moves the default draw at both
parts (``4.0`` in the first column). The FFT now loads its block exponents
under a condition of their own, ``spectra_done``, the cycle before
``mirror_go``. At four lanes it comes a cycle ahead of ``last_write``, and at
one and two lanes it is ``last_write``. The draw takes a mutant in that line
at both parts. With the testbench and the corner bench, the default draw
catches 25 of 30, one under the bar, and 15 of 20 in control, in each of
these runs on commit 75227fa:

.. code-block:: sh

   signoff run signoff/gibbon_ske_lanes4.toml --only design,bench,coverage,mutants
   signoff run signoff/gibbon_ske_lanes4_1250.toml --only design,bench,coverage,mutants
   signoff run signoff/gibbon_ske.toml --only design,bench,coverage,mutants

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part, speed grade
     - caught, all modules
     - caught, control
   * - four lanes, 1.125 GHz
     - 25 of 30
     - 15 of 20
   * - four lanes, 1.25 GHz
     - 25 of 30
     - 15 of 20
   * - two lanes, 1.125 GHz
     - 25 of 30
     - 15 of 20

The survivors are the same ten in the three runs. Four of those in all
modules and the five in control are the folded draw's, and their rows below
carry ``4.0`` too, with release 4.0's line in brackets where it moved. The
fifth in all modules, ``exp_rx`` loaded in every cycle but the one of
``spectra_done``, is new. None of the ten can be seen at the ports, for the
reasons in the rows, so no case was added to either bench for them. The
mutant check therefore fails at both parts on this draw, with 25 of 30
against the 26 that the bar asks, and no test at the ports can close it.

We checked on commit 75227fa that none of the ten changes an output in the
runs we have. Each was made by hand in a scratch copy of release 4.0's RTL,
the reset value of the run exponent in each of the three classes and the
read address in each accumulator set, and both benches were built on each
copy without the RTL's assertions, as the mutant check simulates. A probe
bound to the top recorded every change of ``hrdata``, ``hreadyout``,
``hresp``, ``irq`` and ``scan_out`` in the eighteen runs of the two benches,
at two and at four lanes. Every record equals the one of the unchanged copy,
and every run passes. The random-start run is judged by its pass alone,
because its start values follow the build. As a check of the method, a fixed
inversion of bit 27 of ``num`` in the same copy changes ``RESIDUAL`` and
``PATH_DELAY2`` in ``tone``.

On the RTL with the run-control mend (commit 6cf8f84) the draw and its
survivors are unchanged at both parts and grades. The five in all modules
were made by hand again and run in all twenty runs of the two benches, the
corner bench's ``abort_start`` and ``last_pair`` included, at two and four
lanes, with every output port recorded at each edge. Every record equals the
unchanged design's, the random-start run's included, and every run passes
(run record 226).

A register that the draw inverts is inverted at its output. Where the
register holds its value through a multiplexer, the hold path takes that
inverted output, so the bit flips on every edge of the register's clock
until the next load. Such a mutant must be judged at the cycles in which the
register is read, and a fixed inversion of the bit is a different fault.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - draw
     - change
     - answer
   * - 5
     - ``ske_regs.sv:363``, ``hwdata[1]`` stuck at 1 in the clear of
       ``IRQ[1]``, so that every ``IRQ`` write clears it
     - ``+test=flags`` of the corner bench. After an abort with ``IRQ[0]``
       pending, a write of 1 to ``IRQ`` must leave ``IRQ[1]`` set (interface
       document, Registers).
   * - 5
     - ``ske_sync.sv:28``, the reset value of ``u_start_req_sync.meta``
       inverted
     - ``+test=request`` of the corner bench. After the short ``rst_n`` the
       synchronizer passes the 0 of its first stage for one cycle, so the
       main side sees the request low and then high and takes the request
       that was high when ``rst_n`` fell as a new one. The run's results
       then arrive.
   * - 5
     - ``ske_solver.sv:778``, bit 4 of ``-class_shift`` stuck at 0
     - ``+test=weak_line`` of the corner bench. Six valid pairs fold in a
       class shift of -16, so their numerator is shifted by 0 instead of 16,
       ``gamma`` saturates at 255 and all four paths gain weight: ``PATHS``
       reads 0xF and every result changes. In the cases of ``tests/cases``
       the run exponents differ by 2 at most, and the class shift of a
       valid pair stays between -4 and 1.
   * - 5
     - ``ske_fit.sv:455``, ``sweep_cycle`` not cleared when the fit starts
     - ``+test=fit_abort`` of the corner bench. The sweep counter has no
       reset, so ``rst_n`` in a sweep leaves it where it was, and the next
       weight sweep starts there and misses the pairs before it. In
       ``tone_full`` the QI path (weight 33) stays out only while the largest
       total exceeds 16 times its weight, which needs the sweep to start
       before pair 137. With the counter left near 213 or 161, QI becomes valid
       and every lane delay changes.
   * - 5
     - ``ske_bank_array.sv:211``, ``fft_valid_1[0]`` stuck at 1
     - Not observable. Port A's second select register and operand register
       then load in every cycle instead of behind the registered valid. The
       FFT uses the operand register only in the third cycle after a
       request, directly or through ``raw_hold``, which copies it in that
       cycle for the odd slots of stage 1. In that cycle the valid is 1 in
       both designs, so both registers hold the same values. The rule that
       sets changes of a RAM's pins aside does not cover it, because the
       registers lie beside the macros.
   * - 5
     - ``ske_fit.sv:68``, the reset inverted in the fit's clock enable
     - Not observable. The gate is then closed while ``rst_n`` is low, so the
       fit keeps its state instead of returning to ``IDLE``, and open in
       every other cycle, which the fit's gate-trace check shows to change no
       output. After the release the fit finishes the run it was in within
       about 3,000 cycles. The accumulator ignores its reads without
       ``fit_active``, and the sequencer ignores its ``done`` outside
       ``FIT``. The next fit starts at least three frame-pair intervals and
       a solve (about 33,000 cycles) after the release, from ``IDLE``, clears
       its totals and writes every path result again. A state left from
       power-up ends the same way.
   * - eco
     - ``ske_accumulate.sv:563``, the carries between the parts of the high
       total taken in every cycle, not only with a pair's power
     - Case ``band_strong`` in the band run. Between two pairs the held carry
       is replaced by the one that the last pair would give if it were added
       again. The high total (bits 31:16 of ``q0 + q1`` summed over pairs 1
       to 255) can then end a multiple of 512 off once it passes 512, at a
       total of 2^25. In ``band_strong`` it reaches 734 and ends 512 low, the
       floor falls from 62,158 to 29,390 at ``BAND = 2``, 30 pairs rise
       above it, and eight result registers differ (``RESIDUAL`` 0x14e3
       against 0x0ebd). The other band cases stay below 512 (323 at most).
       ``frames_max`` reaches 13,855 but runs with ``BAND = 0``, where no
       floor is set. The earlier answer put the threshold at 8,191, which
       belongs to the solver's 13-bit join of the halves, not to this carry.
   * - eco
     - ``ske_solver.sv``, bit 1 of the second byte of q0 + q1 inverted
     - Case ``band_edge`` in the band run: its wide band edges put pairs
       within a few units of the floor, so the lane delays change.
   * - eco
     - ``ske_solver.sv:140``, ``running`` never cleared after the last pair
     - ``+test=regs`` (since release 1.2), third run: the solver's frame count wraps
       and repeats its done 65,506 cycles after the first, and a solve that
       starts in that cycle ends at once, so eight result registers are
       wrong.
   * - eco
     - ``ske_solver.sv:124``, bit 1 of the slot's reset value inverted
     - Not observable. The gate is closed between reset and the first
       start, start sets the slot, and a whole frame passes before the first
       pair is in stage 0.
   * - eco, folded, 4.0
     - ``ske_accumulate.sv:234`` (folded 236), the other set's read address
       loaded on every read
     - Not observable, as the gated draw's ``ske_accumulate.sv:230``.
   * - 1, gated, eco, folded, 4.0
     - ``ske_fit.sv:225``, zero-weight test of ``mul_y`` stuck at 0
     - Not observable. ``mul_y`` is read only by the three partial products
       of the multiplier, and ``mul_x``, loaded in the same cycle, is 0 for
       a zero weight, so every partial product stays 0.
   * - 1, gated, eco, folded, 4.0
     - write enable of bank 2 stuck at 1 (``ske_sram_sp256x32.sv:20``)
     - Not observable. The bank-side data register is 0 for a read, so a
       read of bank 2 also clears the word it reads. An FFT stage writes
       back every point that it reads before the next stage reads it, and
       stage 1 of the next frame pair rewrites every point before the
       stages and lanes read it. The only word read twice in between is
       ``R(0)``, which lane 0 reads twice for bin pair 0. That pair is never
       valid and the fit never reads it. At four lanes the last lane read
       of a frame pair reaches the banks a cycle ahead of the next frame
       pair's first spectra write, so every word that a lane clears is still
       rewritten before it is read again.
   * - 1, gated, eco, folded, 4.0
     - bit 5 of the reset value of a run exponent (``RE_RT`` in seed 1)
     - Not observable. Only the solver and the accumulator's update of a
       frame pair that is not the run's first read the run exponents. The
       first frame pair of every run loads all three from its block
       exponents, and the solver starts only after the run's last frame
       pair.
   * - 1, gated
     - ``ske_accumulate.sv:230``, read address of one macro set also loaded
       on reads of the other set
     - Not observable. A set reads only with its own enable, so the change
       reaches only the address pins of an idle macro.
   * - 1, gated, folded, 4.0
     - ``ske_solver.sv:131`` (folded 138), ``start`` ignored in the read
       request logic
     - Not observable. The sequencer never starts the solver while it runs,
       and an idle solver makes no read in the running branch either.
   * - 1, gated
     - ``ske_solver.sv:135``, ``running`` never cleared
     - No practical test at the ports. The solver then repeats its done pulse
       every 65,506 cycles, which the accumulator and the sequencer ignore
       except in the one cycle between the sequencer entering the solve and
       the solver taking its start. Nothing at the ports gives a handle on
       that cycle, and a sweep would cost a run of more than 65,000 cycles
       for every cycle tried. The solver unit bench catches it. After its
       last run it waits 70,000 cycles without a start and fails on the 256
       reads, 256 writes and done pulse of the repeated run.
   * - 1
     - ``ske_sequencer.sv:308``, result registers loaded in every cycle
     - ``+test=resets +reset=main``, result-return sweep. At one offset the
       slave takes the results after ``rst_n`` has cleared the fit, and
       ``done`` then reads 1 with zero results.
   * - 1, gated
     - ``ske_solver.sv:119`` (101 before the gates), bit 1 of the reset
       value of ``slot``
     - Not observable. The slot value at rest only decides which datapath
       registers reload while the solver waits for its first start, and the
       run reloads each of them before pair 1 uses it.
   * - 1, 2
     - ``ske_reset_mux.sv:19``, raw ``rst_n`` stuck at 0 or inverted at the
       reset mux
     - ``+test=resets +reset=main``, run with ``test_mode`` high. The ``clk``
       domain stays in reset, or is reset while ``rst_n`` is high, and the run
       never returns its result.
   * - 2
     - ``ske_accumulate.sv:98``, ``exponent_update`` inverted for the run
       exponents
     - Not observable. The run exponents take the same values one cycle
       later, and nothing reads them before the solve.
   * - 2
     - ``ske_fit.sv:410``, ``res_zero`` updated in every state but
       ``NEXT_PATH``
     - Not observable. It first differs when the weight total is cleared in
       ``IDLE``, one cycle after the sequencer has collected the residual.
   * - 2
     - ``ske_regs.sv:122``, ``data_addr`` loaded in every cycle
     - Not observable. A read data phase always begins at the edge that
       sampled its address, so ``hrdata`` changes only outside read data
       phases, where AHB-Lite leaves it undefined.
   * - 2
     - ``ske_sequencer.sv:89``, start accepted outside ``IDLE``
     - Not observable. A new request can only follow a cleared busy, and the
       result acknowledge brings the sequencer back to ``IDLE`` within three
       ``clk`` cycles, long before a start write and its crossing.
   * - 2
     - ``ske_sequencer.sv:308``, path delays loaded in every cycle but
       ``COLLECT``
     - ``+test=resets +reset=main``, result-return sweep, as for seed 1.
   * - 3
     - ``ske_regs.sv:296``, ``IRQ`` clear taken without a data phase
     - Every run with busy checks. They end with the ``IRQ`` clear, and
       ``IRQ[0]`` must still read 1 after the result.
   * - 3
     - ``ske_accumulate.sv:103``, receive exponent compared with the
       transmit run exponent
     - Case ``low_receive``, in ``+test=results`` and in the reset runs.
   * - 3
     - bit 4 of ``E_T + E_R`` stuck at 0
     - Case ``tone_full`` in ``+test=results``.
   * - gated, eco, folded, 4.0
     - ``ske_solver.sv:414`` (465), bit 27 of the register ``num`` inverted
     - Not observable at the ports. ``num`` loads in cycle 53 and holds
       through a multiplexer, so the mutant's bit 27 flips on every edge of
       the solver's clock, whose gate is open for the whole run. The divider
       and the zero test read ``num`` in cycle 95, 41 edges after the load,
       and so see the true bit in every pair. A fixed inversion of the bit
       where it is read is caught at the top level: ``tone`` (``RESIDUAL``
       and ``PATH_DELAY2``), ``no_rotation`` and ``tone_full``
       (``RESIDUAL``) and both band runs fail on it, so these cases do not
       give the same results whatever the weights.
   * - gated, folded, 4.0
     - ``ske_solver.sv:118`` (folded 125), ``rd_valid`` stuck at 1
     - Not observable at the ports. The accumulator takes solver reads only
       while ``solver_active`` is high. During the solve the extra reads
       return the words of the pair already being read, and a phase word
       write wins over a read in the same cycle and leaves the read data
       registers as they were. The solver unit bench catches it, because it
       requires exactly 256 reads per run and the solver's own assertion
       forbids a read and a write of the phase macro in one cycle. In an RTL
       simulation with the assertions on, the accumulator's check
       ``accumulate: solver request while inactive`` stops every run of
       both benches on it, but the mutant check simulates without them.
   * - gated, folded, 4.0
     - ``ske_fft.sv:210`` (212 in 4.0), FFT clock enable stuck at 1
     - Power only. The gate-trace check fails on it, because the FFT gate as
       designed must close in some cycle of each run (``FAIL fft_workload:
       the unit gate never closes as designed``).
   * - folded, 4.0
     - ``ske_solver.sv:183``, ``floor_carry`` inverted
     - Not observable. ``transmit_total`` and ``power_floor`` then load one
       cycle later than designed, and keep reloading in almost every later
       cycle of the run from the totals that start and the join have
       already set. ``power_floor`` is therefore right from cycle 5 after
       start instead of cycle 4. The solver first compares a pair's power
       with the floor in slot 35 of frame 1, 41 cycles after start, and that
       pair (pair 0) is never valid anyway. Every run recomputes the floor,
       also after a reset in mid-run.
   * - 4.0
     - ``ske_fft.sv:581``, ``spectra_done`` inverted in the load of
       ``exp_rx``, so that it loads in every cycle but that one
     - Not observable. ``exp_rx`` then follows the receive exponent one
       cycle behind and holds in the cycle of ``spectra_done``. The
       accumulator takes the block exponents only with its start, in the
       next cycle, where ``mirror_go`` is high. There the design holds the
       exponent of the cycle of ``spectra_done`` and the mutant that of the
       cycle before, and the two are equal: the exponent last changes with
       the block scaling of stage 7, about 1,000 cycles earlier, and next at
       the FFT's following start, at least ``P`` cycles after the one
       before. From that start on the mutant's ``exp_rx`` follows the new
       frame pair's exponent as it builds up, but nothing reads it before
       the next ``mirror_go``, where the two agree again. A reset clears it
       in both.
