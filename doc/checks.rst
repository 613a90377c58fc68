==============
Project checks
==============

Sign-off judges the function, timing, layout and physical verification of the
block, but it does not trace scan chains, look for unknown values after reset
or count threshold voltages. The project covers those targets with the short
checks below. Each one is a make target in ``scripts/checks.mk``, prints what
it checked and exits non-zero when a target is missed or when it cannot run.
Each also has a ``<name>_fails`` target, which builds a bad input in
``build/checks/`` and passes only when the check rejects it for the expected
reason.

Until the routed netlist and layout exist (``build/flow/final.v`` and
``final.def``), the netlist checks run on the placed design.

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
     - RTL, in the four-state simulator
     - From an unknown start, both resets are held for their minimum length
       (10 ``clk`` and 4 ``hclk`` cycles) and software then polls
       ``STATUS``, reads ``ID`` and writes ``FRAMES`` and ``CONTROL``.
       ``hreadyout``, ``hresp``, ``irq`` and ``scan_out`` must never be
       unknown after reset, nor the monitor valid and frame bits after the
       third ``clk`` edge.
     - the pending interrupt flag without its reset
   * - ``cell_share``
     - netlist, and the placed DEF
     - At most 25% of the logic cells are SLVT, counted from cell names
       (taps and fill are left out). Cells, taps and macros cover 50 to 55%
       of the core, which is the box around the rows.
     - every RVT cell renamed to SLVT, and the DEF without its macros
   * - ``latency``
     - RTL, in Verilator, with the checkers of ``tb/`` bound to the bank
       array and the pass-through
     - The bank array bench and all nine top-level runs pass while the
       checkers compare every FFT and lane operand with a shadow of the banks
       three cycles after its read, count the requests to each bank in each
       cycle, and compare every monitor beat with the tap beat of three cycles
       before. A run fails unless each checker reports what it judged.
     - the pass-through one stage short and one stage long, bank 2 accessed
       one cycle early, bank 5 read through one more register, and the bank
       bench's double request on bank 5; each must print its checker's own
       message
   * - ``bench_lanes1``
     - RTL with ``LANES`` = 1, in Verilator
     - The testbench's ``workload`` run must pass and print
       ``FIGURE frame_pair_cycles 6656`` and ``FIGURE lanes 1``.
     - the same build at two lanes
   * - ``lanes_guard_fails``
     - RTL with ``LANES`` = 4
     - (failing run only) Elaboration must stop with
       ``LANES must be 1 or 2``.
     - the value 4 itself
   * - ``paths_record``
     - the last whole sign-off run (``build/signoff/full``)
     - Writes the table of the worst setup and hold paths of the run record.
       It picks the paths from the sign-off reports and re-times the run's own
       netlist, SPEF and constraints to split cell from wire delay, and fails
       unless every slack it lists equals the report's.
     - a run folder without ``timing/func/SS/setup.rpt``
   * - ``clock_slew``
     - constraints, and the final layout with the flow's extracted
       parasitics (ASAP7 has one set of RC rules, which serves all three
       corners)
     - Only where an SDC in ``constraints/`` sets
       ``set_max_transition -clock_path``, the slew at every pin of the clock
       network (buffers, clock gates, register and macro clock pins) must stay
       within it in each mode at the SS, TT and FF corners. Without such a
       limit the check says so and passes, because there is no target.
     - a copy of the constraints with a 60 ps limit, timed on the placed
       design, whose clocks have no tree yet
   * - ``clock_gating``
     - netlist, and in CI the placed netlist (``clock_gating_placed``)
     - The clock pin of every register, clock gate and macro is traced back
       through buffers, inverters and clock gates to ``clk`` or ``hclk``. A
       register behind no gate must be named in the table of ungated
       registers in the specification (Clocks, resets and modes). A clock
       pin that reaches a constant, an undriven net, another kind of cell or
       another port fails, as does an odd number of inverters.
     - every clock gate replaced by a buffer, and one register's clock pin
       tied low

The clock-gating report (``build/checks/clock_gating/report.txt``) gives for
each clock the registers, how many sit behind at least one gate, the ungated
ones that the table names and those it does not, and the gates at each nesting
level. ``ungated.txt`` beside it lists every ungated register with the pattern
that names it, which is the starting point when a new netlist needs the table
edited. A pattern that names no ungated register only gives a warning, because
it lets nothing through, and so does a macro clock pin behind no gate, because
the clock tree stage already stops on one.

``make checks`` runs the checks and ``make checks_fails`` their failing
runs. The hand-off views have checks of their own in ``make views`` and
``make views_fails``: the abstract's pins on their edges and layers, each
timing model against the routed block's own timing and die area, and the
committed pin table against the release DEF.

``make handoff-sdc-check`` (in ``flow/views.mk``) checks the plain SDC file
that ``make views`` writes for each mode. The file must hold SDC commands
alone, with no ``source``, procedure, variable or second command on a line,
and only object queries inside brackets. Each file is then read in a clean
OpenSTA session with the routed netlist, one corner's hand-off SPEF and that
corner's cell and macro Liberty, and every port of the tap inputs, monitor
outputs, AHB-Lite inputs and outputs and scan inputs and outputs gets its
worst setup and hold slack, in both modes at SS, TT and FF.

The output ports are compared with the sign-off run in ``build/signoff/full``
(``SIGNOFF_FULL_DIR``). Its timing table of each mode and corner
(``timing/<mode>/<corner>/sta.tsv``) lists one slack for each endpoint, and
an output port is an endpoint, so its ``output setup`` and ``output hold``
lines give the reference directly. The hand-off SPEF comes from the same
extraction as sign-off's, so the two timers see the same wires. The input
ports cannot be taken from there, because an input port is a startpoint, and
the table names it only where its path is the worst one into some register.
They are compared instead with the mode's own SDC, which reads the sign-off
procedures, in a session like the hand-off one. A difference over 1 ps
fails the check, as does a missing table or ports file, an unread line, an
output port that only one side times, or a group without a path. The check
needs a sign-off run of the same layout, and ``make signoff`` runs one
before it. The table of group worst slacks is
``build/views/handoff_sdc_check.rst``. On release 1.0 the largest
difference is 0.44 ps on the outputs and 0.45 ps on the inputs.

``make handoff-sdc-check_fails`` feeds it the functional file at SS with
every reference pin removed, so that the port delays count from the ideal
clock edge, a copy that sources a file, a sign-off folder without a timing
table, and a table whose first ``output setup`` line is cut short. All four
must fail.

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

The floorplan, pin, macro arrangement and chain structure targets of the placed
design are held by ``make check_floorplan``.
