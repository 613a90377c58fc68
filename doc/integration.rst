=================
Integration notes
=================

Gibbon-SKE is delivered as a flat hard block. The DSP places one per optical
line, two in the dual-line part, each between the snapshot buffers on its west
side and the performance monitor on its east side. These notes give what the
neighbors and the chip need to know beyond the interface document.

Parameters and views
====================

The block comes in two parts from one RTL, set by ``LANES``. The four-lane
part (``LANES`` = 4, release 4.0) takes a frame pair every 5,120 ``clk``
cycles (4.1 us at 1.25 GHz, 4.6 us at 1.125 GHz), and the two-lane part
(``LANES`` = 2, release 3.1) every 5,632 cycles (4.5 us and 5.0 us).
``make`` builds the four-lane part by default and the two-lane part with
``PART=lanes2``. Without the define ``SKE_LANES`` the RTL takes 2. Each part
has one layout that serves both speed grades, with the same views; only the
constraints of the functional mode differ. ``ID[7:0]`` reports the value, so
software never assumes it. ``LANES`` = 1 gives a frame pair every 6,656
cycles and about 42,000 cells, and has no layout. For any other value
elaboration stops with the message ``gibbon_ske: LANES must be 1, 2 or 4, not
N``, where ``N`` is the value given.

Figures in these notes are the two-lane part's (release 3.1) unless they name
the four-lane part (release 4.0). Where no other run is named, they come from
both parts' layouts on the same RTL and the sign-off runs and checks on them
(run record 226). Neither part is signed off yet. Each of the four sign-off
runs passes 28 checks and leaves only the mutant draw (25 of 30 caught) open.

The hand-off views are the routed database and DEF, the GDS, the netlist, SPEF
for each corner, a plain SDC file for each mode, a LEF abstract and Liberty
timing models at SS, TT and FF. ``make views`` writes the four-lane part's
views into ``build/lanes4/views`` and ``make PART=lanes2 views`` the
two-lane part's into ``build/views``, each from its routed layout. The
abstract, the three models and the hand-off SDC files are committed under
``views/lanes4/`` and ``views/``. Sign-off's ``rebuilt`` check holds each
committed set and the part's pin table equal to the ones just built. The
database, GDS, netlist and SPEF are built only. The two-lane part's ports,
pins, pin order and outline are those of releases 1.1 to 3.0, so its pin
table serves them all, while the cells, the clock tree and therefore the
timing models and power are new in release 3.1. Earlier releases' views stay
at their commits (release notes).

The SPEF is extracted the way sign-off extracts it. OpenROAD reads the
technology, cell and macro LEF and the routed DEF, gives each via layer the
resistance of the platform's ``set_layer_rc -via`` lines (converted from
kohm to ohm, because the technology LEF leaves the cut layers at zero) and
runs ``extract_parasitics`` with the platform's RC rules. The file then
equals sign-off's own apart from its date line (checked on the layouts of
runs 205 and 207). ASAP7 has one set of RC
rules and the extraction reads no Liberty, so the SS, TT and FF files hold
the same parasitics. The router's own extraction, which the views used
before, left the output ports up to 12 ps away from sign-off's slacks.

Each model is written in a session that holds only its own corner's
Liberty, after that corner's SPEF, from the functional constraints without
the driving cell at the inputs, because the chip puts its own drivers there.
Its area is the die area of the routed layout (271.512 by 113.130 um, or
30,716.2 um2, at two lanes and 295.488 by 123.120 um, or 36,380.5 um2, at
four) rather than the area of the cells inside, so that the chip's
floorplan and utilization count the whole footprint.
``make views`` then checks the views against the block. Every signal pin of
the abstract must lie on the edge and layer given below, with VDD and VSS on
M8 and M9. Each model must give, within 5 ps or 1% (whichever is larger), the
block's own figure on the routed netlist with that corner's SPEF for a tap
input's setup and hold, a monitor output's and ``hrdata``'s
clock-to-output and the ``clk`` insertion delay, and its area must equal the
die area within 0.1 um2. The table of that comparison is
``model_check.rst`` in ``build/views`` or ``build/lanes4/views``, and on
the layouts of run record 226 all 33 figures of each part are within
tolerance.

The constraints in ``constraints/`` take their port budgets from the mean
clock arrival at the registers through a Tcl procedure file of the sign-off
installation, which is not part of the hand-off. The hand-off SDC files
(``build/views/gibbon_ske_<mode>_<corner>.sdc``, nine in all, for ``func``
of the 1.125 GHz grade, ``func1250`` of the 1.25 GHz grade and ``shift`` at
SS, TT and FF) therefore hold the constraints as the timer
resolved them on the routed layout. Each is read once in an OpenSTA session
with the routed netlist and that corner's SPEF and Liberty, and written back
with ``write_sdc``. The files contain SDC commands alone, in ps and fF, with
literal values and plain object queries. Every port delay names its
reference register explicitly, for example::

    set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay \
      -reference_pin [get_pins {u_passthrough.west_q[121]$_DFF_P_/CLK}] [get_ports {tx_tap_data[0]}]

so a timer that reads the netlist and SPEF counts the budget from that
register's clock arrival. The register is the one nearest the mean arrival
at that corner. With the clock gates, no single register is near the mean
at all three corners at once (the nearest was some 6 ps off at one of them),
so there is one file for each corner. The crossing bounds carry the clock
periods as numbers, and the synchronizer first stages are listed by instance
name.

Note that the kit's clock gate (``ICGx1_ASAP7_75t_R``) carries a condition
on its clock arc, ``(ENA) + (!ENA * SE)``, which OpenSTA drops once case
analysis holds ``SE`` at 1. In ``shift`` mode ``scan_en`` is 1, so a timer
that reads the kit's sequential Liberty as shipped passes no clock through
any gate and leaves every gated register untimed, without a warning. A chip
that times ``shift`` through the block must read a copy of that Liberty
without the condition, as the project's hand-off sessions do. Sign-off times
those registers.

With the hand-off SPEF, ``make handoff-sdc-check`` holds every port slack of
the hand-off files within 1 ps of the mode's own SDC in a like session, and
every output port slack within 5 ps of sign-off's own report, at every
corner (``PART=lanes2`` for the two-lane part). Over the 6,174 port slacks
of both grades the largest differences are 0.00 ps and 2.25 ps on the
two-lane views and 0.00 ps and 4.73 ps on the four-lane views (run record
226).

Pin order
=========

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - edge
     - layer
     - order
   * - west
     - M4
     - over the middle half of the edge, from north to south:
       ``tx_tap_valid``, ``tx_tap_frame``, ``tx_tap_data[0]`` to ``[63]``,
       ``rx_tap_valid``, ``rx_tap_frame``, ``rx_tap_data[0]`` to ``[63]``
   * - east
     - M4
     - the same order for ``tx_mon_*`` and ``rx_mon_*``, each bit at the
       height of its tap bit
   * - south, below the datapath
     - M7 (``clk``), M5 (``rst_n``)
     - ``clk``, then ``rst_n``, from west to east
   * - south, east strip
     - M7 (``hclk``), M5 (the rest)
     - from west to east: ``hclk``, ``hresetn``, ``hsel``, ``haddr``,
       ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``,
       ``hmastlock``, ``hready``, ``hwdata``, ``hrdata``, ``hreadyout``,
       ``hresp``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``, each bus from bit 0 up

The monitor's bit ``i`` leaves at the height at which the tap's bit ``i``
enters, so two blocks or a block and the monitor abut without crossing
wires. Both parts keep this order, edges and layers, and the four-lane part
places them on its own larger die, so its pin positions differ. The exact
layer and position of every pin is in the part's pin table
(``doc/pin_table.rst`` for two lanes, ``doc/pin_table_lanes4.rst`` for
four), which ``make pin-table`` writes from the release DEF and ``make
pin-table-check`` compares with it (with ``PART=lanes2`` for the two-lane
part). The four-lane part's 132 west, 132 east and 117 south pins are in the
order of the two-lane table (``make PART=lanes4 pin_order``, run record
226).

Boundary timing
===============

The block is timed with every input driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 4 fF. Budgets count from the mean arrival of the block's
own clock at its registers, so the neighbors budget against the clock at the
block's pin plus the insertion delay that each release reports.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - the block takes (input) or leaves (output)
   * - ``tx_tap_*``, ``rx_tap_*``
     - ``clk``
     - 360 ps (1.25 GHz) or 400 ps (1.125 GHz) of the period to the
       neighbor
   * - ``tx_mon_*``, ``rx_mon_*``
     - ``clk``
     - 319.5 ps (1.25 GHz) or 355 ps (1.125 GHz) to the neighbor
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 900 ps to the fabric
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 900 ps to the fabric

The port budgets count from the mean clock arrival at the block's
registers, given below for both parts (run record 226) with the models'
clock tree path of pin ``clk`` at the smallest input slew. The arrivals are
the same at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - part
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers
     - two lanes
     - 378.5 ps
     - 275.4 ps
     - 217.8 ps
   * - ``clk``, the models' clock tree path
     - two lanes
     - 376.9 ps
     - 276.4 ps
     - 221.1 ps
   * - ``hclk``, mean arrival at the registers
     - two lanes
     - 155.9 ps
     - 111.7 ps
     - 87.2 ps
   * - ``clk``, mean arrival at the registers
     - four lanes
     - 365.4 ps
     - 269.4 ps
     - 215.6 ps
   * - ``clk``, the models' clock tree path
     - four lanes
     - 379.0 ps
     - 277.9 ps
     - 223.8 ps
   * - ``hclk``, mean arrival at the registers
     - four lanes
     - 175.2 ps
     - 125.1 ps
     - 97.6 ps

The macro clock pins are clocked ahead of the registers on purpose, which
the macros' 50 ps hold at every input needs. At SS, with the derates of the
constraints, the clock pins of the eight banks arrive 77 to 95 ps before the
registers' mean in the two-lane part and 78 to 91 ps before it in the
four-lane part (bank-read and clock skew checks, run record 226). The models
carry this, and no port path reaches a macro directly.

``hclk`` is asynchronous to ``clk``. ``rst_n`` may be asserted at any time
without regard to ``clk``. It must be released cleanly, since the block
synchronizes the release. ``hresetn`` is an ordinary AHB-Lite input on
``hclk``.

Crossing bounds at the top
--------------------------

Inside the block, ``rst_n`` and ``hresetn`` are bounded to their ``clk``
synchronizers by ``set_max_delay -ignore_clock_latency`` of one ``clk``
period (on top of the 900 ps AHB-Lite input budget for ``hresetn``), and
their hold into ``clk`` is cut. The model writer keeps no exception with
``-to`` or ``-through``, so the models carry ``rst_n`` only as a setup arc
against ``clk``, and ``hresetn`` as an ordinary synchronous input of both
clocks. The chip must therefore add these lines to its functional SDC, with
its own instance and clock names. The insertion delay is taken off the bound
because the model's setup arc already counts the data path less the clock's
arrival at the register. The SS figure is the largest, so the bound holds at
every corner. The lines below carry the two-lane part's figure. A chip with
the four-lane part takes 379.03 ps, the ``clk`` clock tree path of that
part's SS model (``views/lanes4``)::

    # Gibbon-SKE instance and the chip's clocks at its clk and hclk pins
    set ske u_gibbon_ske
    set ske_clk [get_clocks main_clk]
    set ske_hclk [get_clocks fabric_clk]
    set ske_clk_period [get_property $ske_clk period]

    # clk insertion at SS from the release's gibbon_ske_SS.lib
    # (max_clock_tree_path of pin clk)
    set ske_clk_insertion 376.88
    set ske_ahb_input_delay 900

    # rst_n is asserted asynchronously into the reset synchronizer
    set_max_delay [expr {$ske_clk_period - $ske_clk_insertion}] -ignore_clock_latency \
      -to [get_pins $ske/rst_n]
    set_false_path -hold -to [get_pins $ske/rst_n]

    # hresetn also enters a clk synchronizer; its hclk checks stay as they are
    set_max_delay [expr {$ske_ahb_input_delay + $ske_clk_period - $ske_clk_insertion}] \
      -ignore_clock_latency -from $ske_hclk -through [get_pins $ske/hresetn] -to $ske_clk
    set_false_path -hold -from $ske_hclk -through [get_pins $ske/hresetn] -to $ske_clk

``make PART=lanes2 integration-sdc-check`` takes these lines from this
section as they stand and times them on the two-lane part's committed SS
model (it has not been run on the four-lane model), instantiated as
``u_gibbon_ske`` in a chip wrapper whose ports connect straight to the
block's. The chip's clocks are propagated, with ``main_clk`` at 800 ps and
at 888.9 ps in two sessions and ``fabric_clk`` at 2,000 ps. The check also holds ``ske_clk_insertion`` equal
to the model's ``clk`` clock tree path at the smallest slew. On the release
models OpenSTA reads the lines without a warning, and the check reports the
following figures.

.. list-table::
   :header-rows: 1

   * - path
     - arrival at the chip port
     - bound at 800 ps (888.9 ps)
     - model's setup arc
     - slack at 800 ps (888.9 ps)
   * - ``rst_n`` to the block
     - at the ``main_clk`` edge
     - 423.12 ps (512.02 ps)
     - -196.59 ps
     - 619.71 ps (708.61 ps)
   * - ``hresetn`` to ``clk``
     - 900 ps after the ``fabric_clk`` edge
     - 1,323.12 ps (1,412.02 ps)
     - -138.08 ps
     - 561.20 ps (650.10 ps)

The slack is what the chip's reset wiring may take on each path. The
``hclk`` setup and hold of ``hresetn`` are still timed, and its hold into
``clk`` is cut. Note that a chip SDC which declares the two clocks
asynchronous with ``set_clock_groups -asynchronous`` drops the ``hresetn``
bound without a warning (seen in a trial copy of the check), so these lines
need the clocks left out of such groups. The crossings between the block's
own registers lie inside the models and need nothing at the top.

The models are functional only (``scan_en`` and ``test_mode`` at 0). A chip
that signs off shift mode through the block needs the netlist, the SPEF,
``gibbon_ske_shift_<corner>.sdc`` and the Liberty copy described above.

Reset and start-up
==================

Both resets must be held for their minimum lengths (interface document,
section Resets): ``rst_n`` for 10 ``clk`` cycles and 4 ``hclk`` cycles
(8.0 ns at 1.25 GHz),
``hresetn`` for 4 cycles of each clock. They may be released in either order.
Software should wait for ``STATUS[4]`` to read 0 before it writes ``FRAMES``
or a start, because both are refused with ERROR while the main clock is in
reset. The monitor outputs carry the tap inputs 3 cycles later from the
third ``clk`` cycle after power-up, whatever the resets do.

A typical run:

#. Write ``FRAMES`` (3 to 256) and ``CONTROL`` with bit 1 set for an
   interrupt.
#. Write 1 to ``CONTROL[0]``.
#. Have the DSP send at least ``FRAMES + 1`` block pairs, both frame marks in
   the same beat.
#. Wait for ``irq`` or poll ``STATUS`` until done, then read the delays, the
   residual and ``PATHS``. Check ``no_fit`` and ``no_sep`` before using them.
#. Clear ``IRQ[0]``.

Since release 2.1 a driver also sets ``CONTROL[2]`` with ``CONTROL[1]``, so
that ``irq`` rises when ``rst_n`` aborts the run. It then finds ``IRQ[1]``
set and done at 0, the results of the previous run unchanged, and clears
``IRQ[1]`` by writing 2 to ``IRQ``.

Test
====

In shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1,
and the eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 run on ``clk`` and chain 7 on ``hclk``. The scan flip-flops have only an
inverted output, so a chain inverts its data when it has an odd number of
flip-flops; each release reports the chain lengths. In release 3.1 chains 0,
1, 3 and 5 hold 1,295 flip-flops and invert, and chains 2, 4 and 6 hold 1,296
and do not invert. In release 4.0 chains 0 and 3 hold 1,612 and do not
invert, and chains 1, 2, 4, 5 and 6 hold 1,613 and invert. In both parts
chain 7 holds 283, the two abort registers among them, and inverts (``make
scan_shift`` flushes each, run record 226). The spare registers are on no chain.
The two flip-flops of the ``rst_n`` synchronizer are not on a chain, and
``test_mode`` bypasses them through the reset mux beside them.

Power
=====

The block's supply pins are VDD and VSS straps on M8 and M9. Signals use M1
to M7 only, so the chip may route over the block on M8 and above only where
the supply straps leave room. The static drop limit inside the block is 3%
per rail at full activity, with 1.5 mW for each single-port macro and
2.0 mW for each 1R1W macro. The chip's own drop to the block's pins comes on
top of it.

The table gives the power at TT over the sustained workload, with no run
active by the project's idle measurement (37.5 mW of which is the
specification's fixed macro figure), and the static drop of the 0.7 V
supply, from the sign-off runs and the project's checks of run record 226.

.. list-table::
   :header-rows: 1

   * - figure
     - two-lane part, release 3.1
     - four-lane part, release 4.0
   * - workload at 1.25 GHz
     - 59.62 mW (macros 49.24 mW, clock network 3.90 mW)
     - 61.23 mW (macros 49.97 mW, clock network 4.31 mW)
   * - workload at 1.125 GHz
     - 57.69 mW
     - 59.14 mW
   * - leakage
     - 2.74 mW
     - 2.75 mW
   * - no run active, 1.25 GHz and 1.125 GHz
     - 43.25 mW and 42.96 mW
     - 43.52 mW and 43.21 mW
   * - static drop, 1.25 GHz and 1.125 GHz
     - 0.19% (1.34 mV) and 0.18% (1.25 mV)
     - 0.19% (1.35 mV) and 0.18% (1.27 mV)

Hold at FF inside the block is +12.7 ps at sign-off in the two-lane part and
+12.6 ps in the four-lane part, at both grades. Flat chip timing can read a
block's inner hold 4 to 6 ps lower than the block alone, which this leaves
room for.

Spare cells
===========

The two-lane layout holds 38 groups of spare cells for metal-only fixes, one
on each point of a 22.7 um grid over the standard-cell area (the layout
picture marks them), and the four-lane layout 48. Each group holds two
``DFFHQNx1`` registers, two ``INVx2``, a ``NAND2x1``, a ``NOR2x1``, an
``AO21x1``, an ``OA21x2``, an ``AO22x1``, an ``XOR2x1``, a full adder
``FAx1`` and a ``BUFx2``, all RVT, and a ``TIELOx1``. The instances are
named ``spare_G_KIND`` (``G`` from 0 to 37 at two lanes and to 47 at four,
``KIND`` one of ``flop0``, ``flop1``, ``inv0``, ``inv1``, ``nand2``,
``nor2``, ``ao21``, ``oa21``, ``ao22``, ``xor2``, ``adder``, ``buffer``), and
``spare_G_tie`` drives net ``spare_G_low``, which ties every input of the
group. Outputs are open. The registers take ``clk`` from the ungated tree and
are on no scan chain. The cells count in the utilization, 494 cells
(64.3 um2) at two lanes and 624 (81.2 um2) at four (run record 226). Their
share of the clock power was not measured on these layouts. A fix reconnects
a spare's inputs from its tie net and its output to the logic on metal
alone, and must then keep the block's scan and clock-gating rules for any
register it uses.

No spare is used in either part. ``make check_floorplan`` counts the groups
and lists any used spare by group.

Figures that rest on the macros
===============================

The kit ships the macros without a layout and with typical timing and power
views only. DRC and LVS therefore see them as black boxes, judged at their
LEF pins and blockages. Every path that starts or ends at a macro is timed
with its typical view at all three corners, scaled to the corner by the
spread of the kit's own registers (clock trees and power grid, section Macro
derates). At SS the macro's clock-to-output, setup and hold take a factor of
1.60, at FF its early clock-to-output takes 0.67 and its checks 1.10, and at
TT every figure takes 10%. With these factors the two-lane part keeps
284.4 ps of setup at SS at 800 ps in the bank-read access cycle, at its
tightest bank (``u_bank0``), and the four-lane part 242.0 ps at ``u_bank3``
(run record 226). The hold at the macro pins alone was last reported for
release 1.1 (run 207), 18.7 ps at FF at its worst pin (a write data pin of
``u_bank5``, against a 55 ps check), and was not measured on the present
layouts. A compiled memory may spread differently from the kit's registers,
so these figures remain estimates. The macro power is the Liberty's plus
the specification's per-macro figure, and it is about four fifths of the
workload power in both parts. The models and the model check inherit all of
this.
