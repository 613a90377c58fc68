=================
Integration notes
=================

Gibbon-SKE is delivered as a flat hard block. The DSP places one per optical
line, two in the dual-line part, each between the snapshot buffers on its west
side and the performance monitor on its east side. These notes give what the
neighbors and the chip need to know beyond the interface document.

Parameters and views
====================

The block is built with ``LANES`` = 2, which gives a frame pair every 5,632
``clk`` cycles (5.0 us at 1.125 GHz). ``ID[7:0]`` reports it, so software never
assumes the value. The supported values are 1 and 2. ``LANES`` = 1 gives a
frame pair every 6,656 cycles and about 42,000 cells. Elaboration stops with
the message ``LANES must be 1 or 2`` for any other value, because at 4 the
mirror phase would have to start one cycle earlier than the specification's
throughput rule gives.

The hand-off views are the routed database and DEF, the GDS, the netlist, a
LEF abstract, Liberty timing views for each corner, SPEF and the SDC of both
modes. ``make views`` writes the abstract ``build/views/gibbon_ske.lef`` and
the timing models ``gibbon_ske_SS.lib``, ``gibbon_ske_TT.lib`` and
``gibbon_ske_FF.lib`` beside it, and lists the netlist, SPEF and mode SDCs
that go with them. It reads the routed layout as it stands, so run
``make final`` first after a layout change.

Each model is written in a session that holds only its own corner's
Liberty, after the SPEF, from the functional constraints without the driving
cell at the inputs, because the chip puts its own drivers there. The target
checks that every signal pin of the abstract lies on the edge and layer given
below and that VDD and VSS are on M8 and M9. It reads each model back and
fails unless the clock-to-output at FF is below that at SS.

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
wires. The exact coordinates are in the DEF of each release.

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
     - 400 ps of the period to the neighbor
   * - ``tx_mon_*``, ``rx_mon_*``
     - ``clk``
     - 355 ps to the neighbor
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 900 ps to the fabric
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     - 900 ps to the fabric

``hclk`` is asynchronous to ``clk``. ``rst_n`` may be asserted at any time
without regard to ``clk``; it must be released cleanly, since the block
synchronizes the release. ``hresetn`` is an ordinary AHB-Lite input on
``hclk``.

Reset and start-up
==================

Both resets must be held for their minimum lengths (interface document,
section Resets): ``rst_n`` for 10 ``clk`` cycles and 4 ``hclk`` cycles,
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

Test
====

In shift mode both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are 1,
and the eight chains shift from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 run on ``clk`` and chain 7 on ``hclk``. The scan flip-flops have only an
inverted output, so a chain inverts its data when it has an odd number of
flip-flops; each release reports the chain lengths. The two flip-flops of the
``rst_n`` synchronizer are not on a chain, and ``test_mode`` bypasses them.

Power
=====

The block's supply pins are VDD and VSS straps on M8 and M9. Signals use M1
to M7 only, so the chip may route over the block on M8 and above only where
the supply straps leave room. The static drop limit inside the block is 3%
per rail at full activity, with 1.5 mW for each single-port macro and
2.0 mW for each 1R1W macro; the chip's own drop to the block's pins comes on
top of it.
