==============
Project checks
==============

Sign-off judges the function, timing, layout and physical verification of the
block, but it does not trace scan chains, look for unknown values after reset,
count threshold voltages or measure the power while no run is active. The project covers those targets with the short
checks below. Each one is a make target in ``scripts/checks.mk``, prints what
it checked and exits non-zero when a target is missed or when it cannot run.
Each also has a ``<name>_fails`` target, which builds a bad input in the
part's check folder and passes only when the check rejects it for the expected
reason.

Both parts are checked from the one RTL. ``make PART=lanes4`` (the default,
release 4.0) and ``make PART=lanes2`` (release 3.1) give every check the
part's design file, layout and sign-off limits, and the results go to
``build/lanes4/checks`` or ``build/checks``. The design files of the four-lane
part (``design_lanes4.json`` and ``design_lanes4_1250.json``) define
``SKE_LANES`` as 4, and the checks that elaborate the RTL pass a design file's
defines to the simulator, since the top takes its ``LANES`` default from that
define and the testbench sets no parameter. Without the define the top has
two lanes.

Until the routed netlist and layout exist (``final.v`` and ``final.def`` in
the part's ``flow`` folder), the netlist checks run on the placed design.
Another layout can be checked by pointing ``CHECK_NETLIST``,
``CHECK_FINAL_DEF``, ``CHECK_SPEF``, ``CHECK_PLACED_DEF`` and
``CHECK_CONSTRAINTS`` at it, and ``CHECK_DIR`` moves the results elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - target
     - runs on
     - what it checks
     - bad input
   * - ``scan_shift``
     - netlist with scan chains, in Verilator with cell models written from
       the Liberty at run time
     - In shift mode (``scan_en`` and ``test_mode`` at 1, both clocks at
       100 MHz) a random pattern is flushed through all eight chains. Each
       chain must pass it intact after exactly one length, in either
       polarity, since every SDFH stage inverts. Chains 0 to 6 together must
       hold every scan flop clocked from ``clk`` and chain 7 every one from
       ``hclk``.
     - one flop with its scan input tied low, which must break exactly one
       chain
   * - ``four_state``
     - RTL with the design file's defines, in the four-state simulator
     - From an unknown start, both resets are held for their minimum length
       (10 ``clk`` and 4 ``hclk`` cycles) and software then polls
       ``STATUS``, reads ``ID`` and writes ``FRAMES`` and ``CONTROL``.
       ``hreadyout``, ``hresp``, ``irq`` and ``scan_out`` must never be
       unknown after reset, nor the monitor valid and frame bits after the
       third ``clk`` edge.
     - the pending interrupt flag without its reset, and the design at
       ``SKE_LANES`` = 3, which must stop at the design's own lane check
   * - ``cell_share``
     - netlist, and the placed DEF
     - At most 25% of the logic cells are SLVT, counted from cell names
       (taps and fill are left out). Cells, taps and macros cover 50 to 55%
       of the core, which is the box around the rows.
     - every RVT cell renamed to SLVT, and the DEF without its macros
   * - ``latency``
     - RTL with the design file's defines, in Verilator, with the checkers of
       ``tb/`` bound to the bank array and the pass-through
     - The bank array bench and every top-level run of the design file pass
       while the checkers compare every FFT and lane operand with a shadow of
       the banks three cycles after its read, count the requests to each bank
       in each cycle, and compare every monitor beat with the tap beat of
       three cycles before. A run fails unless each checker reports what it
       judged. The ``workload`` run must also print the part's lane count and
       a frame pair of 4608 + 2048 / ``LANES`` cycles (5,120 at four lanes,
       5,632 at two).
     - the pass-through one stage short and one stage long, bank 2 accessed
       one cycle early, bank 5 read through one more register, and the bank
       bench's double request on bank 5; each must print its checker's own
       message
   * - ``bench_lanes1``
     - RTL with ``SKE_LANES`` = 1 in place of the design file's value, in
       Verilator
     - The testbench's ``workload`` run must pass and print
       ``FIGURE frame_pair_cycles 6656`` and ``FIGURE lanes 1``.
     - the same build at the part's own lane count
   * - ``lanes_guard_fails``
     - RTL with ``LANES`` = 3
     - (failing run only) Elaboration must stop with
       ``LANES must be 1, 2 or 4``.
     - the value 3 itself
   * - ``paths_record``
     - the last whole sign-off run of the part (``SIGNOFF_FULL_DIR``,
       ``signoff/full`` in its build folder)
     - Writes the table of the worst setup and hold paths of the run record.
       It picks the paths from the sign-off reports and re-times the run's own
       netlist, SPEF and constraints to split cell from wire delay, and fails
       unless every slack it lists equals the report's.
     - a run folder without ``timing/func/SS/setup.rpt``
   * - ``clock_tree_slew`` (also ``clock_slew``)
     - constraints, and the final layout with the flow's extracted
       parasitics (ASAP7 has one set of RC rules, which serves all three
       corners)
     - The slew at every pin of the clock tree, each input and the output
       that drives each tree net, must stay within the
       clock-path limit of the SDC (``set_max_transition -clock_path``, 75 ps
       for ``clk`` and ``hclk``) in both modes at SS, TT and FF, and within
       60 ps at TT in both modes (``CLOCK_SLEW_TT``). The tree is walked from
       ``clk`` and ``hclk`` through every cell that is not a register or
       macro, and the Liberty tells each pin's kind (cell output, buffer or
       inverter input, clock gate, other logic, register or macro clock pin).
       An output is read in its own library's thresholds, so a macro clock
       pin, whose library measures 20 to 80%, is also judged at its driver. Every pin is
       judged, and each verdict line gives the count of each kind over. Each
       timer session also writes the pins over 60 ps with their nets (see
       below), and with ``--pins`` every pin's slew, late arrival and kind.
       Without any limit the check says so and passes, because there is no
       target.
     - a copy of the constraints with a 30 ps clock-path limit, timed on the
       final layout in functional mode at TT, where a buffer input must be
       among the pins over
   * - ``clock_skew``
     - the functional SDC, and the final layout with the flow's extracted
       parasitics
     - The spread of the ``clk`` arrival over every register clock pin, scan
       and spare registers alike, must be at most 40.0 ps, which is 5% of
       the 800 ps period of the 1.25 GHz grade (``CLOCK_SKEW_TARGET``). The
       arrival is the late rising one at SS in functional mode of that
       grade, with the derates of the SDC, as
       the clock-tree slew walk dumps it. Clock gates and macro clock pins
       are left out, because the macros' gates hang on the tree about 90 ps
       ahead of the registers on purpose. The check prints the minimum,
       maximum, mean and spread, and the three earliest and three latest
       registers with their clock nets, and writes every arrival to
       ``arrivals.tsv``.
     - a copy of the final DEF in which the leaf buffer of the ``clk`` tree
       with the most registers is a ``BUFx2_ASAP7_75t_R``, which must fail
       with one of that leaf's registers among the latest
   * - ``clock_gating``
     - netlist, and in CI the placed netlist (``clock_gating_placed``)
     - The clock pin of every register, clock gate and macro is traced back
       through buffers, inverters and clock gates to ``clk`` or ``hclk``. A
       register behind no gate must be named in the table of ungated
       registers in the specification (Clock gating) or be a spare register
       (``spare_*``), which the report counts as a class of its own, and
       every clock gate's test enable must be driven by ``scan_en``. A clock
       pin that reaches a constant, an undriven net, another kind of cell or
       another port fails, as does an odd number of inverters.
     - every clock gate replaced by a buffer, one register's clock pin tied
       low, and one gate's test enable tied low
   * - ``idle_power``
     - the final netlist in the simulator, and OpenROAD at TT with the
       flow's extracted parasitics
     - Measures the power with no run active (see Idle power below). The
       idle testbench must pass, its activity file must cover the window,
       the report must have every group, and at least 95% of the pins must
       have activity.
     - a short idle run whose activity is read at the scope of the top-level
       testbench, where none of its pins is found

The clock-gating report (``clock_gating/report.txt`` in the check folder) gives for
each clock the registers, how many sit behind at least one gate, the ungated
ones that the table names and those it does not, and the gates at each nesting
level. ``ungated.txt`` beside it lists every ungated register with the pattern
that names it, which is the starting point when a new netlist needs the table
edited. A pattern that names no ungated register only gives a warning, because
it lets nothing through, and so does a macro clock pin behind no gate, because
the clock tree stage already stops on one. The spare registers hang on the
free ``clk`` tree with their inputs tied low, so a spare behind a gate is only
a warning too.

Besides its verdicts, ``make clock_tree_slew`` writes ``MODE_CORNER.over.tsv``
in ``clock_tree_slew/`` of the check folder for each mode and corner, with one line
for each clock-tree pin over 60 ps, which the run records quote for TT and SS.
A line gives the pin, its kind and its rise and fall slew, and then its net:
the driver, the driver's master and output slew, the fanout and the routed
length, summed over the centre lines of the net's DEF paths. The six timer
sessions take about 45 s each with four threads.

``make checks`` runs the checks and ``make checks_fails`` their failing
runs. ``make checks`` leaves out ``clock_tree_slew``, because ``make signoff``
runs it as a step of its own and the judgement should not run twice. The
hand-off views have checks of their own in ``make views`` and
``make views_fails``: the abstract's pins on their edges and layers, each
timing model against the routed block's own timing and die area, and the
committed pin table against the release DEF.

``make handoff-sdc-check`` (in ``flow/views.mk``) checks the plain SDC files
that ``make views`` writes for each mode and corner. A file must hold SDC
commands alone, with no ``source``, procedure, variable or second command on a
line, and only object queries inside brackets. Each file is then read in a
clean OpenSTA session with the routed netlist, its corner's hand-off SPEF and
that corner's cell and macro Liberty, and every port of the tap inputs,
monitor outputs, AHB-Lite inputs and outputs and scan inputs and outputs gets
its worst setup and hold slack, in both modes at SS, TT and FF. The sessions
read the sequential Liberty without the condition on the clock gates' clock
arc, since OpenSTA would otherwise pass no clock through a gate in ``shift``
mode (integration notes, section on the hand-off SDC).

Every port's slacks are compared with those of the mode's own SDC, which
reads the sign-off procedures, in a session like the hand-off one, and a
difference over 1 ps fails. The output ports are also compared with the
sign-off run in ``build/signoff/full`` (``SIGNOFF_FULL_DIR``). Its timing
table of each mode and corner (``timing/<mode>/<corner>/sta.tsv``) lists one
slack for each endpoint, and an output port is an endpoint, so its ``output
setup`` and ``output hold`` lines give the reference directly. The hand-off
SPEF comes from the same extraction as sign-off's, so the two timers see the
same wires, but sign-off picks each budget's reference register in its own
session, and where several registers lie within a fraction of a picosecond
of the mean the pick moves the budget by up to a few picoseconds. A
difference over 5 ps from sign-off fails. The input ports cannot be taken
from there, because an input port is a startpoint, and the table names it
only where its path is the worst one into some register. A missing table or
ports file, an unread line, an output port that only one side times, or a
group without a path fails too. The check needs a sign-off run of the same
layout, and ``make signoff`` runs one before it. The table of group worst
slacks is ``build/views/handoff_sdc_check.rst``. On release 1.0, with one
file per mode, the largest difference was 0.44 ps on the outputs and
0.45 ps on the inputs. On release 1.1 (run 207) it is 0.00 ps against the
mode SDC and 1.62 ps against sign-off, on the monitor outputs at SS, and on
release 2.0 (run record 217) 0.00 ps and 1.45 ps over 4,116 port slacks.

``make handoff-sdc-check_fails`` feeds it the functional file of SS with
every reference pin removed, so that the port delays count from the ideal
clock edge, a copy that sources a file, a sign-off folder without a timing
table, and a table whose first ``output setup`` line is cut short. All four
must fail.

``make integration-sdc-check`` (also in ``flow/views.mk``) times the lines
that the integration notes give the chip for ``rst_n`` and ``hresetn``
(section Crossing bounds at the top). It takes them from the notes' own
literal block, so the notes and the check cannot drift apart, and fails
unless the insertion value in them equals the first entry of the
``max_clock_tree_path`` table of ``clk`` in the committed SS model. It then
writes a chip wrapper from the model's ports, with the block as
``u_gibbon_ske``, reads the model and the wrapper, creates ``main_clk`` and
``fabric_clk`` at the chip's ``clk`` and ``hclk`` ports and sources the lines.
Any warning in these steps fails the check, because the timer only warns
about a pin it cannot find and drops the constraint. ``rst_n`` arrives at
the ``main_clk`` edge and ``hresetn`` 900 ps after the ``fabric_clk`` edge.
The check fails unless both reach the block under their maximum delay
bounds with positive slack, the ``hclk`` setup and hold of ``hresetn`` are
still timed and its hold into ``clk`` is cut. The figures are in
``build/views/integration_sdc/figures.txt``, and the notes quote them.
``make integration-sdc-check_fails`` feeds it the notes with the
insertion of an older model (219.99 ps), the notes with another instance
name, a missing model and a model without the ``clk`` tree path. All four
must fail.

Idle power
==========

Sign-off gives the power of the sustained workload. We also need the power of
a block that is powered and clocked between estimation runs, which
``make idle_power`` measures on the final netlist.

The testbench ``tb/ske_idle_tb.sv`` holds both resets for 20 ``clk`` cycles,
waits until ``STATUS`` shows the main clock out of reset, and checks ``ID`` and
that ``STATUS`` is neither busy nor done. From then on the bus stays idle
(``hsel`` low, ``htrans`` IDLE) and ``CONTROL`` is never written. The taps carry
what the DSP sends in operation: one block pair of random samples every frame-pair
interval (5,632 cycles at two lanes), 64 valid beats with the frame marks on the
first, and valid low with the data held in between (``+gaps=random`` puts random
words on those beats instead). The testbench compares every monitor beat with
the tap beat of three cycles before and watches that ``irq`` stays low. The
window opens at 2,000 ns and lasts 20,000 ``clk`` cycles (17.8 us), with
``clk`` at 888.9 ps and ``hclk`` at 2.0 ns.

The netlist runs in the simulator without delays, with cell models written from
the TT Liberty at run time and the project's own models of the clock gate and the
macros. Registers and memories start from random contents in two states, as
they do in the sign-off runs. From an unknown start most registers that have no
reset stay unknown through the whole window (6,431 of 9,079 on release 1.0),
and logic that runs freely on them looks idle (18.2 mW instead of 24.1 mW
without the specified macro power). The simulator writes the activity of every
pin of ``dut`` over the window as SAIF.

OpenROAD then reads the TT Liberty of all three threshold voltages and of the
macros, the final netlist, the flow's SPEF and the functional SDC, takes the
SAIF at scope ``ske_idle_tb/dut`` and reports the power by group. Two details
matter:

* OpenSTA takes no activity from the file for an output with a rising-edge
  arc, which the macros' read data have. The script therefore reads copies of
  the macro Liberty in which that arc is combinational. Its delay and slew
  tables are unchanged, and nothing is timed here.
* The simulator escapes the brackets, dots and dollar signs of instance names
  in the SAIF, which OpenSTA's reader does not match, so the script reads a
  copy with plain instance names.

Pins of the ungated clock tree take the clock's own rate, which is what the
simulation gives them. Pins behind a clock gate take their activity from the
file, as the macro clock pins show. The specification's macro power at full
activity (1.5 mW for each single-port and 2.0 mW for each 1R1W macro, 37.5 mW
in all) is added to each instance, as sign-off adds it. Note that this figure
does not depend on activity, so it dominates the idle total. The report gives
the total both with and without it.

``make idle_power_workload`` runs the same method on the top-level testbench's
workload over the whole run, which is the interval of sign-off's power figure.
The results are in ``idle_power`` and ``idle_power_workload`` of the check
folder (``figures.json``, ``power.log``). The specified macro power comes from
the part's sign-off limits.

The idle testbench reads ``LANES`` from ``ID`` and takes the frame-pair
interval 4,608 + 2,048/``LANES`` from it. It accepts 1, 2 and 4 lanes and
fails on any other value.

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - figure (mW at TT)
     - idle
     - workload, this method
     - workload, sign-off
   * - total
     - 61.55
     - 71.62
     - 70.92
   * - cells and macro Liberty
     - 24.05
     - 34.12
     - 33.42
   * - clock tree
     - 4.72
     - 4.89
     - 4.65
   * - registers
     - 13.13
     - 13.47
     - 13.35
   * - combinational
     - 3.49
     - 4.94
     - 4.61
   * - macros, specified 37.5 included
     - 40.21
     - 48.32
     - 48.32
   * - leakage
     - 2.73
     - 2.73
     - 2.73

On the workload the method is 0.70 mW (1.0%) above sign-off. With sign-off's own
extraction instead of the flow's SPEF it is 0.45 mW above, and the rest comes
from the random start: the registers toggle as often as in sign-off's run
except in the lanes and the solver's divider, which run on whatever their
registers held. A second seed gave 71.84 mW on the workload, and on the idle
interval 60.67 mW (23.17 mW without the specified macro power) against 61.55 mW.

At idle the clock tree (4.7 mW) and the registers (13.1 mW) take about three
quarters of the 24.1 mW, because every register is clocked in every cycle and
only the macros sit behind clock gates. The lanes' multiplier pipeline gives
96% of the register toggles, because its operand index counts freely and the
operands hold whatever the last run, or the power-up, left. The pass-through
adds little with the data held between block pairs. With random words on every
beat (``+gaps=random``) the idle total rises by 2.6 mW to 64.1 mW.

With four threads the idle measurement takes about four minutes (two in the
simulator) and the workload about nine.

Release 1.1
-----------

On the gated layout of run 207 the same idle interval gives 42.41 mW, of
which 4.91 mW is cells and macro Liberty: 1.15 mW in the clock tree, 1.03 mW
in the registers, 0.03 mW in the logic and 2.73 mW of leakage. 2.7% of the
pins toggle in the window, against 20.7% on release 1.0. Only 1,077 clock
pins take the clock's own rate, those of the tree ahead of the gates; every
pin behind a gate takes the activity of the simulation, so the gates are
seen.

Release 2.0
-----------

On the layout of run record 216 the idle interval gives 42.95 mW, of which
5.45 mW is cells and macro Liberty; 1,353 pins of the ungated tree take the
clock's own rate, and 2.95% of the pins toggle in the window. Against
release 1.1's 4.91 mW from the cells, the tree now has 1,243 buffers (1,049
in run 207), 632 gates grown from ``ICGx1``, and 76 spare registers on the
ungated tree; the split of the 0.54 mW among them was not measured.

Release 2.1
-----------

On the fixed layout of run record 219 the idle interval gives 42.94 mW,
0.01 mW under release 2.0. The two registers of the fix moved from the
``clk`` tree (1.125 GHz) to ``hclk`` (500 MHz), which is of that size; the
difference was not split further.

Speed grades
============

One layout serves both grades, so each check runs at the grade that it bears
on. ``latency`` and ``idle_power`` run at both periods. ``latency_1250``
takes the part's design file of the 1.25 GHz grade, and ``idle_power_1250``
the 800 ps period with that grade's constraints and limits.
``crossing_paths`` and ``clock_tree_slew`` read every mode's top file, the
1.25 GHz grade's ``func1250`` among them. ``bank_read`` and ``clock_skew``
time the faster grade, whose period is the shorter, and
``integration-sdc-check`` times the integration notes' lines with the chip's
main clock at 888.9 ps and at 800 ps. ``bank_read`` fails when the farthest bank
keeps less than the plan's 100 ps at SS (``BANK_MIN_SLACK``), and its failing
runs give it no parasitics and a floor of 800 ps. ``paths_record`` and
``paths_record_1250`` write the path tables of each grade's whole sign-off
run. The checks of release 2.1's metal fix (``make metal-eco-checks`` and
the DRC window reading) are those of commit 605f578.

What sign-off covers
====================

.. list-table::
   :header-rows: 1

   * - topic
     - sign-off check
   * - testbench on the RTL, coverage and mutants
     - ``bench``, ``coverage``, ``mutants``
   * - testbench on the synthesized and final netlists, from random starts
     - ``gatesim``
   * - netlist against the RTL and against synthesis
     - ``rtl``, ``equiv``
   * - latches, loops, undriven nets, clock-domain crossings
     - ``structure``, ``crossings``
   * - setup, hold and pulse width in both modes at every corner
     - ``corners``, ``parasitics``, ``slack``
   * - clock tree, clock-pin slew at the typical corner, port skew
     - ``clocks``
   * - slew, capacitance and fanout against Liberty and the SDC
     - ``electrical``
   * - constraints, exceptions and unconstrained paths
     - ``sdc``, ``constrained``, ``exceptions``
   * - placement, macros, power grid, routing, antennas, static drop
     - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
       ``power``, ``ir``
   * - DRC and LVS of the GDS
     - ``drc``, ``lvs``
   * - cell count, throughput and pass-through goals
     - ``size``, ``goals``

Floorplan check
===============

The floorplan, pin, macro arrangement and chain structure targets of the placed
design are held by ``make check_floorplan``, which CI runs on the placed DEF.
The same script passes on the final DEF. Each line is one target:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - line
     - what it checks
   * - ``utilization``
     - Cells, taps and macros, the spare cells included, cover 50 to 55% of
       the core.
   * - ``die aspect``, ``core aspect``
     - Both outlines are 2.4:1 within 1%, long side east-west.
   * - ``macros``, ``keep-outs``
     - 21 macros on the manufacturing grid inside the core, apart, each with
       a halo that no cell enters.
   * - ``macro placement``
     - The banks and accumulator macros sit on their edges in facing pairs,
       the raw banks west of the spectra banks.
   * - ``pins``
     - Taps on the west edge facing the monitors on the east edge, the rest
       on the south edge, each on its layers, supply pins on M8 and M9.
   * - ``scan chains``
     - Eight chains from ``scan_in`` to ``scan_out``, chains 0 to 6 on
       ``clk`` within 1% of each other in length and chain 7 on ``hclk``,
       every scan flop in a chain, no chain ending on a synchronizer stage,
       and no flop without scan except the spare registers. A spare register
       in a chain fails.
   * - ``spare cells``
     - The groups ``spare_<g>_*`` each hold the full set (``flop0``,
       ``flop1``, ``inv0``, ``inv1``, ``nand2``, ``nor2``, ``ao21``,
       ``oa21``, ``ao22``, ``xor2``, ``adder``, ``buffer`` and ``tie``).
       A free spare has every input but a flop's clock on the net of its
       group's tie cell, which reaches no other cell and no port, drives
       nothing, and is clocked from ``clk`` if it is a flop. A spare that a
       metal fix uses has no input left on the tie net and drives a load,
       and a used flop may take ``hclk``. A spare between the two fails, and
       so do fewer groups than the plan's (``SPARE_GROUPS``, 38 at two lanes
       and 46 at four).
       The line gives the groups, the cells by kind, the used and free
       counts and their area, which the utilization counts, and a second line
       lists the used cells by group.
   * - ``routing layers``
     - No ``set_routing_layers`` in the flow's scripts goes above M7.

``make check_floorplan_fails`` moves ``tx_tap_data[0]`` to the south edge of
a copy of the placed DEF, which must fail on the ``pins`` line.
``make check_floorplan_spares_fails`` (in ``make checks_fails``) moves input
``B`` of ``spare_0_nand2`` from its tie net to ``scan_en`` in another copy,
which must fail on the ``spare cells`` line, and runs the check on the placed
DEF against 1,000 groups, far more than it holds, which must fail there too.
