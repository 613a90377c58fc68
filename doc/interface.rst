=====================================
Gibbon-SKE ports and registers
=====================================

This document gives what is seen at the ports and registers of ``gibbon_ske``.
The arithmetic behind the results is in the specification, section
"Arithmetic". A testbench written from these two documents needs nothing else.

Ports
=====

``L`` below is the module parameter ``LANES`` (1, 2 or 4, default 2).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 8 54

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 888.9 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - main reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``tx_tap_data``
     - in
     - 64
     - ``clk``
     - west
     - transmit loopback tap, four complex samples
   * - ``tx_tap_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``tx_tap_frame``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a block
   * - ``rx_tap_data``, ``rx_tap_valid``, ``rx_tap_frame``
     - in
     - 64, 1, 1
     - ``clk``
     - west
     - receive tap, as the transmit tap
   * - ``tx_mon_data``, ``tx_mon_valid``, ``tx_mon_frame``
     - out
     - 64, 1, 1
     - ``clk``
     - east
     - transmit tap repeated 3 cycles later
   * - ``rx_mon_data``, ``rx_mon_valid``, ``rx_mon_frame``
     - out
     - 64, 1, 1
     - ``clk``
     - east
     - receive tap repeated 3 cycles later
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     - fabric reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr`` (12), ``htrans`` (2), ``hwrite``, ``hsize`` (3),
       ``hburst`` (3), ``hprot`` (4), ``hmastlock``, ``hready``, ``hwdata`` (32)
     - in
     -
     - ``hclk``
     - south
     - AHB-Lite slave inputs
   * - ``hrdata`` (32), ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - south
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - south
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - both
     - south
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - both
     - south
     - scan chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Every input is specified as driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 4 fF. Input and output budgets in functional mode, counted from the
mean clock arrival at the registers, are 45.0% of the ``clk`` period for the
tap inputs and 39.94% for the monitor outputs, and 900 ps each way for the
AHB-Lite ports, ``hresetn`` and ``irq``:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - tap inputs
     - monitor outputs
   * - 1.125 GHz
     - 888.9 ps
     - 400 ps
     - 355 ps
   * - 1.25 GHz
     - 800 ps
     - 360 ps
     - 319.5 ps

Both grades are the same block, with the same ports, registers and orders.
Only the time of a run and the budgets above differ.

Tap streams
===========

A tap beat carries four complex samples. Sample ``n`` (0 to 3) sits in bits
``16n+15:16n``, with I in the low byte and Q in the high byte, both two's
complement. Sample 0 is the first in time.

A block is 64 consecutive valid beats (256 samples) of one stream, and its
first beat has the frame mark set. Beats with valid low carry nothing and may
appear anywhere, also inside a block. The frame mark is ignored when valid is
low. Valid beats without a frame mark outside a block are ignored.

The two streams form block pairs. Both frame marks of a pair must come in the
same beat, with both valid signals high. A frame mark on one stream without a
frame mark on the other in the same cycle is a lone mark. The rest of the two
blocks may arrive with different valid patterns, and the pair is complete
when both blocks have their 64 beats.

The DSP sends block pairs in signal order, one block pair per frame-pair
interval ``P = 4608 + 2048/L`` cycles (5,632 at ``L`` = 2, 5,120 at ``L`` =
4). A frame of a stream is the previous block followed by the new one (512
samples), so a run of ``F`` frame pairs needs ``F + 1`` contiguous block
pairs.

Monitor outputs
===============

``tx_mon_*`` and ``rx_mon_*`` equal ``tx_tap_*`` and ``rx_tap_*`` delayed by
exactly 3 ``clk`` cycles, for every beat, whatever the state of the estimator
and of either reset. The pass-through has no reset, so its outputs are unknown
for the first 3 cycles after power-up.

Capture and block acceptance
============================

Capture is armed when a run is accepted and disarmed when its last block pair
is complete. While disarmed, blocks are ignored and not counted.

While armed, a block pair starts on a beat in which both streams carry a
valid frame mark. The following cases apply, and each is counted once in the
dropped-pair count:

* A lone mark. Any pair in progress is abandoned, also in the beat that
  would complete it, even when it is the run's last pair.
* A new pair starting before the pair in progress is complete. The pair in
  progress is abandoned and the new one is dropped as well (one count for
  both).
* A pair starting while stage 1 of the FFT reads the raw blocks. When stage 1
  of a frame pair starts on its block pair's completion, a pair whose frame
  marks come 512 or fewer cycles after that block pair's last beat is
  dropped, and one at 513 or more is taken. When stage 1 waits for ``P``,
  both figures grow by the wait.
* A pair starting when no raw slot is free, which happens when a complete
  pair is still waiting for stage 1.

After any drop, the estimator waits for two new contiguous block pairs before
the next frame pair, because the previous block no longer joins the next one.
Frame pairs already accumulated are kept, and so is a complete pair that was
already waiting for stage 1.

A complete block pair is taken by stage 1 at the later of its completion and
``P`` cycles after the previous frame pair's stage-1 start. A block pair that ends late
only delays its frame pair. For the interval ``P`` to hold, the last beat of
block pair ``n+1`` must arrive no later than cycle ``P - 8`` counted from the
start of stage 1 of frame pair ``n``. A DSP that sends one block pair every
``P`` cycles meets this once the first two pairs are in, since each pair then
completes just before its frame pair is due.

Registers
=========

Reads and most writes take no wait state. A write to ``CONTROL`` or
``FRAMES`` takes one, because its response depends on the written data:
``hreadyout`` is low in the first data-phase cycle, and the slave then ends
the transfer with OKAY or with the two-cycle ERROR response. A write takes
effect at the ``hclk`` edge that ends the transfer. Every transfer is a word
access at ``haddr[11:2]``; ``hsize``, ``hburst``, ``hprot`` and ``hmastlock`` are
ignored. A transfer takes place when ``hsel``, ``htrans[1]`` and ``hready``
are high in its address phase. A read returns the registers as they stand
after the ``hclk`` edge that ends its address phase. Reads of unmapped addresses return 0 with
OKAY, and writes to unmapped or read-only addresses are ignored with OKAY.
Where this table says ERROR, the slave gives the two-cycle AHB-Lite ERROR
response and the write has no effect. Bits that the table does not list read 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - R
     - ``[31:16]`` 0x534B, ``[15:8]`` revision 0x03, ``[7:0]`` ``LANES``
   * - 0x004
     - ``CONTROL``
     - R/W
     - ``[0]`` start (write 1 starts a run, reads 0), ``[1]`` interrupt
       enable (reset 0), ``[2]`` abort interrupt enable (reset 0)
   * - 0x008
     - ``FRAMES``
     - R/W
     - ``[8:0]`` frame-pair count ``F``, 3 to 256 (reset 3), and ``[19:16]``
       ``BAND``, the out-of-band floor (reset 0). A write sets both fields. One
       whose bits 8:0 lie outside the range of ``F`` gets ERROR and changes
       neither.
   * - 0x00C
     - ``STATUS``
     - R
     - ``[0]`` busy, ``[1]`` done, ``[2]`` ``no_fit``, ``[3]`` ``no_sep``,
       ``[4]`` main clock in reset, ``[31:16]`` dropped pairs of the last
       finished run (saturates at 65,535)
   * - 0x010
     - ``IRQ``
     - R/W1C
     - ``[0]`` done pending, ``[1]`` abort pending; write 1 to clear. For
       both bits a set wins over a clear in the same cycle.
   * - 0x020
     - ``TX_I_DELAY``
     - R
     - transmit I lane delay, signed, 1/256 sample, sign-extended
   * - 0x024
     - ``TX_Q_DELAY``
     - R
     - transmit Q lane delay
   * - 0x028
     - ``RX_I_DELAY``
     - R
     - receive I lane delay
   * - 0x02C
     - ``RX_Q_DELAY``
     - R
     - receive Q lane delay
   * - 0x030
     - ``RESIDUAL``
     - R
     - weighted mean square phase error of the fit, in (1/4096 turn) squared
   * - 0x034
     - ``PATHS``
     - R
     - ``[3:0]`` valid path fits, bit ``n`` is path ``n``: bit 0 II, 1 QI,
       2 IQ, 3 QQ
   * - 0x038
     - ``RUN_CYCLES``
     - R
     - ``clk`` cycles from the stage-1 start of the first frame pair to that
       of the last frame pair of the last finished run
   * - 0x040 to 0x04C
     - ``PATH_DELAY0`` to ``3``
     - R
     - path delays of II, QI, IQ and QQ, signed, 1/256 sample, sign-extended

``BAND = n`` drops from the fit every bin pair whose transmit power lies more
than ``3n`` dB under the mean transmit power of the run's bin pairs
(specification, "Out-of-band pairs"). Its reset value 0 keeps the function of
revision 0x01 exactly, so that software written for that revision reads the
same results. Software should write ``BAND = 4`` for a pulse-shaped transmit
signal. A revision 0x01 block reads ``FRAMES[19:16]`` as 0 whatever was
written.

All result registers (0x020 to 0x04C and the dropped count) hold the values of
the last finished run and are 0 after ``hresetn``.

``irq`` is ``CONTROL[1]`` AND (``IRQ[0]`` OR (``IRQ[1]`` AND ``CONTROL[2]``)).
``IRQ[1]`` tells software that a run ended without results because the main
side was reset (see Run control). ``CONTROL[2]`` resets to 0, so software
written for revision 0x02 sees the same ``irq`` and results on this revision,
provided that it writes 0 to ``CONTROL[31:2]`` and tests ``IRQ[0]`` alone.
Such software may find ``IRQ[1]`` set after an abort, and a write of 1 to
``IRQ[0]`` leaves it set. Software that writes ``CONTROL`` with all bits set,
or waits for ``IRQ`` to equal 1, breaks that rule. A revision 0x02 block reads
``IRQ[1]`` and ``CONTROL[2]`` as 0 whatever was written.

Run control
===========

A write of 1 to ``CONTROL[0]`` while busy is 0 and the main clock is out of
reset starts a run. The slave sets busy, clears done, ``no_fit`` and
``no_sep`` in the data phase of that write, so a status read in the next
transfer already shows busy = 1 and done = 0. The request crosses to ``clk``
and the main side copies ``F`` and ``BAND`` when it accepts it. The run then arms capture,
accumulates ``F`` frame pairs, solves, fits and returns its results. When the
results arrive in ``hclk``, the slave writes the result registers, clears busy,
sets done and sets ``IRQ[0]``.

A run can also end by an abort. When ``rst_n`` is asserted during a run, the
synchronized main-reset flag (``STATUS[4]``) reaches ``hclk`` and busy clears
at the next ``hclk`` edge. ``IRQ[1]`` is set at that same edge, so that a
driver waiting for ``irq`` is woken with ``CONTROL[1]`` and ``CONTROL[2]`` set.
Done stays 0 and the results keep their old values. ``IRQ[1]`` is not set
when ``rst_n`` is asserted with no run in progress, and not by ``hresetn``.

The following orders are defined:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - start written while busy
     - ERROR, the run in progress continues
   * - ``FRAMES`` written while busy
     - ERROR, no change
   * - start or ``FRAMES`` written while ``STATUS[4]`` is 1
     - ERROR, no change
   * - ``CONTROL[1]`` or ``IRQ`` written while busy
     - accepted, OKAY
   * - status read during a run
     - busy 1, done 0; results of the previous run until the new ones arrive
   * - start or ``FRAMES`` written as the results arrive
     - busy is judged in the cycle after the wait state. If the results are
       taken in that cycle, busy is still 1, so the write gets ERROR and the
       results are taken as usual
   * - results arriving while ``STATUS[4]`` is 1
     - the results are not taken and the run ends as an abort: busy clears,
       ``IRQ[1]`` is set, done stays 0 and the results keep their old values
   * - ``rst_n`` asserted during a run
     - the main side aborts and ``STATUS[4]`` rises within 3 ``hclk`` cycles
       of the first ``hclk`` edge with ``rst_n`` low. ``STATUS[0]`` reads 0
       from then on. At the next ``hclk`` edge the slave's busy clears and
       ``IRQ[1]`` is set; done stays 0 and the results keep their old values
   * - abort in the cycle of an ``IRQ`` write with bit 1 set
     - the set wins: ``IRQ[1]`` reads 1 after the write, and a second write
       clears it
   * - ``IRQ`` write with bit 1 set, one cycle or more before an abort
     - ``IRQ[1]`` clears, then is set again by the abort
   * - abort while ``CONTROL`` is being written (wait state or last cycle)
     - the write completes by the usual rules: with bit 0 at 0 it ends with
       OKAY and sets ``CONTROL[2:1]``; with bit 0 at 1 it gets ERROR if busy
       or ``STATUS[4]`` is 1 in the cycle after its wait state, and changes
       nothing. ``IRQ[1]`` is set by the abort either way, and ``irq``
       follows the enables in force in each cycle
   * - ``hresetn`` asserted during an abort, or in the cycle in which busy
       would clear
     - reset wins: ``IRQ[1]`` and ``CONTROL[2]`` are 0 at the first ``hclk``
       edge with ``hresetn`` low, stay 0 while it is low and read 0 in the
       first transfer after it
   * - ``hresetn`` asserted during a run
     - the main side aborts the run within 3 ``clk`` cycles and drops any
       result that was on its way; the slave's registers return to reset
       values

The main side accepts a start within 4 ``hclk`` and 4 ``clk`` cycles of the
``hclk`` edge that ends the write and arms capture in the next cycle, so a
block pair whose frame marks arrive 32 ``clk`` cycles after the write is
always taken. The exception is a start after an ``hresetn`` abort. It is
accepted only once the frame pair, solve or fit left over from the aborted run
has finished, which takes up to ``P`` cycles for a frame pair, 16,500 for a
solve and 3,000 for a fit.

The results reach ``hclk`` at most 25,300 ``clk`` cycles after the stage-1
start of the run's last frame pair at two lanes, and at most 24,800 at four
lanes. Most of this is the solve (16,486 cycles) and the fit (up to 2,988).

A run never starts by itself. After ``rst_n`` the main side accepts a start
only once it has seen the synchronized request low, so a request that was
high when ``rst_n`` fell cannot start a run after it.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 10 ``clk`` cycles and 4 ``hclk`` cycles (8.9 ns at 1.125 GHz, 8.0 ns at
       1.25 GHz, where both counts take the same time)
     - every ``clk`` register except the pass-through returns to reset;
       capture disarms, the run is lost, the handshakes return to idle;
       ``hclk`` sees ``STATUS[4]`` = 1 and clears busy. The monitor outputs
       continue unbroken.
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles and 4 ``clk`` cycles
     - every ``hclk`` register returns to reset; the main side aborts any run
       and drops any pending result. ``IRQ[1]`` and ``CONTROL[2]`` clear at
       the first ``hclk`` edge with ``hresetn`` low
   * - both
     - the longer of the two
     - as both above

``hresetn`` is sampled on ``hclk`` like any AHB-Lite input, so the slave takes
a transfer in the first ``hclk`` cycle after its release. After ``rst_n``,
``STATUS[4]`` stays 1 until the synchronized release has reached ``hclk``
(at most 3 ``hclk`` cycles after the main side leaves reset), and start and
``FRAMES`` writes in that time get ERROR.

While ``hresetn`` is low the ``STATUS[4]`` synchronizer holds "out of reset".
If ``hresetn`` is released while ``rst_n`` is still low, ``STATUS[4]`` reads 0
in at most two transfers before it rises. With ``rst_n`` already low at the
first ``hclk`` edge that samples ``hresetn`` high, it reads 0 in the first
transfer only, and a start written in that transfer gets ERROR, because
``STATUS[4]`` is 1 in the cycle after its wait state (Run control). When
``rst_n`` falls between that edge and the next, ``STATUS[4]`` reads 0 in two
transfers, and a start written in the first is accepted and then aborted as
in Run control, which sets ``IRQ[1]``.
Where ``rst_n`` may still be low, software should not write a start in the
first 3 ``hclk`` cycles after ``hresetn`` is released.

Scan
====

In functional mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are
1 and both clocks run at 100 MHz. ``scan_en`` drives the test enable of every
clock gate, and ``test_mode`` bypasses the ``rst_n`` synchronizer so that
scan controls every register. Chains 0 to 6 hold the ``clk`` registers and
chain 7 the ``hclk`` registers.
