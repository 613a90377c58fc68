=====================================
Gibbon-SKE specification
=====================================

Gibbon-SKE estimates the transmit and receive I/Q lane delays of one optical
line. It frames the transmit loopback tap and the receive tap into 512-point
overlap-save frames, transforms both with one shared radix-2 FFT engine,
accumulates the 2x2 widely linear cross-spectra of every mirror bin pair over
a programmed number of frame pairs, solves each bin pair for the widely linear
response, converts it to the four real-lane path responses and fits each
path's phase against frequency. Software starts a run and reads four lane
delays and a fit residual over AHB-Lite. Both tap streams also continue
unchanged to the performance monitor on the east edge.

The block is flat, one level named ``gibbon_ske``, in ASAP7 with 21 SRAM
macros. It comes in two speed grades from one layout, 1.125 GHz and 1.25 GHz
(section Release 3.0 speed grade), and in a two-lane and a four-lane part,
each with a layout of its own (section Release 4.0 four-lane part). The ports, registers and the order of events seen from outside
are in the interface document. This document gives the function, the exact
arithmetic, the schedule, the units, the memories, the clocks and the
floorplan.

Sizing parameter
================

``LANES`` (``L``) is the number of product lanes. A bin pair takes ``8/L``
cycles in the mirror phase, so a frame pair takes ``P = 4608 + 2048/L``
cycles. ``L`` is set to 2 from the cell count of the first synthesis (see the
run records), and the four-lane part sets it to 4. The top takes its default
from the define ``SKE_LANES``, which is 2 when it is not given. The design
supports 1, 2 and 4, and elaboration stops with the message ``LANES must be 1,
2 or 4`` for any other value (at 3, ``8/L`` is not whole). At 4 every cycle of
the mirror phase carries a lane read, so the phase starts one cycle earlier
than at 1 and 2 to keep clear of the next frame pair's first spectra write
(section Mirror phase boundary).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 888.9 ps (1.125 GHz) or 800 ps (1.25 GHz)
     - pass-through, capture, bank array, FFT, lanes, accumulator, solver,
       fit, sequencer
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - AHB-Lite slave, registers, interrupt

All logic uses synchronous reset, because the ASAP7 scan flip-flops have no
asynchronous reset. ``rst_n`` is asserted asynchronously into a two-stage
synchronizer on ``clk``, whose output is the synchronous reset of every
``clk`` register except the pass-through. ``hresetn`` is already synchronous
to ``hclk`` and resets the ``hclk`` registers directly. The pass-through has
no reset, so a reset never interrupts the monitor streams.

Each domain also learns of the other's reset. The ``clk`` reset is carried to
``hclk`` by a two-stage synchronizer (the flag ``STATUS[4]``). ``hresetn`` is
carried to ``clk`` by another, and there it aborts a run and clears the result
handshake, so that after ``hresetn`` alone the old run can neither consume the
next run's blocks nor deliver a stale answer.

Minimum reset lengths are derived from the slowest crossing each reset must
clear. ``rst_n`` must hold for the ``clk`` synchronizer (2 cycles), the
pass-through flush (3 cycles) and the ``hclk`` flag, which needs 2 ``hclk``
cycles to set and one more for the slave to clear busy and withdraw the start
request: 10 ``clk`` cycles and 4 ``hclk`` cycles, 8.9 ns at 1.125 GHz and
8.0 ns at 1.25 GHz.
``hresetn`` must hold for its ``clk`` synchronizer (2 ``clk`` cycles) and for
the main side to drop its acknowledges: 4 ``hclk`` cycles and 4 ``clk``
cycles. After ``rst_n`` the main side accepts a start only once it has seen the
synchronized request low, so a request left high by ``hclk`` never launches
a run by itself, whatever the lengths.

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz. ``scan_en`` drives the
test enable of every clock gate and ``test_mode`` selects the raw ``rst_n``
in place of the synchronizer's output. That selection is one instantiated
cell pair (``u_reset_mux``, an inverter and an ``AO22x2``) placed beside the
synchronizer, so in ``func`` the raw ``rst_n`` reaches no logic but the
synchronizer and a select input held off by ``test_mode``, and the
synchronized reset fans out from that one cell through a buffered tree. Chains 0 to 6 hold the ``clk``
registers and chain 7 the ``hclk`` registers, so no chain crosses a domain.

Clock gating
============

Every register is clocked through at least one integrated clock gate
(``ICGx1_ASAP7_75t_R``), with the exceptions listed at the end of this section.
A gate's test enable is ``scan_en``, so in ``shift`` every gate is open and the
chains shift at every edge, and in ``func`` only the functional enable opens it.
The gate latches its enable while the clock is low, so it passes only whole
pulses. There are four kinds of gate.

Unit gates. A unit that works only in its phase of the frame pair has one gate,
``u_clock_gate``, in front of all its registers. Its enable holds the gate open
in the cycle that any trigger of the unit arrives, while the unit is busy, while
any pulse, valid or request register of the unit is away from its rest value,
and while the synchronous reset is asserted. So a gate closes only in a cycle in
which no register behind it would change, or in which the only registers that
would change are data registers that are read under a valid that stays 0 until
they are loaded again.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - gate
     - registers behind it
     - enable
   * - ``u_capture.u_clock_gate``
     - all of ``u_capture``
     - ``arm | filling | pair_ready | have_previous | contiguity_lost |
       reading | stage1_start | stage1_done | drop | (|wr_valid) | ~rst_n``
   * - ``u_fft.u_clock_gate``
     - all of ``u_fft``
     - ``start | busy | reading | stage1_start | stage1_done | mirror_go |
       (|rd_valid) | (|slot_valid) | (|wr_valid) | scale_valid |
       final_valid | ~rst_n``
   * - ``g_lane[j].u_lane.u_clock_gate``
     - all of the lane
     - ``start | reading | rd_valid | (|near_arrival) | (|mirror_arrival) |
       op_valid | operand_valid | partial_valid | product_valid |
       result_valid | ~rst_n``
   * - ``u_accumulate.u_clock_gate``
     - all of ``u_accumulate`` (its 13 macro clock gates stay on ``clk``)
     - ``start | exponent_update | running | request_valid | access_valid |
       fetch_valid | align_valid | add_valid | finish_valid | (|acc_read) |
       (|acc_write) | phase_enable | acc_fetch | phase_fetch |
       solver_active | fit_active | ~rst_n``
   * - ``u_solver.u_clock_gate``
     - all of ``u_solver``
     - ``start | running | done | rd_valid | wr_valid | ~rst_n``
   * - ``u_fit.u_clock_gate``
     - all of ``u_fit``
     - ``start | (state != IDLE) | done | rd_valid | (|read_pipe) |
       field_valid | ~rst_n``

``start`` and ``arm`` are the sequencer's ``fft_start``, ``mirror_start``,
``solver_start``, ``fit_start`` and ``capture_arm``. Every term is a register
output except ``mirror_start`` (the AND of the FFT's ``mirror_go`` and the
sequencer's ``fft_stale``) and the synchronized reset, which reaches the enables
through the reset bypass. The capture needs the FFT's stage-1 pulses in its
enable, because the sequencer drops ``arm`` at the last launch of a run, before
that frame pair's stage 1 has read the raw slots. The lane's read point resets
to the bit-reversed lane index, the value it settles on between mirror phases,
so the gate can close right after reset. The solver's divider never settles
between runs, and it simply stops while the gate is closed: a run reloads every
register that a pair reads before the pair's first phase word write, and the
accumulator takes the solver's write data only under ``wr_valid``.

Register group gates. The sequencer and the AHB-Lite slave watch their inputs in
every cycle, so they have no unit gate. Their registers with a synchronous
reset and an enable are split into groups by load condition, each behind a gate
of its own, and they keep their own enables behind it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - gate
     - registers behind it
     - enable
   * - ``u_regs.u_config_gate``
     - ``irq_enable``, ``frames``, ``band``, ``run_tag``
     - ``config_end | ~hresetn``
   * - ``u_regs.u_status_gate``
     - ``done``, ``no_fit``, ``no_sep``, ``irq_pending``
     - ``config_end | result_check | (data_phase & data_write & data_irq) |
       ~hresetn``
   * - ``u_regs.u_result_gate``
     - the result registers
     - ``result_check | ~hresetn``
   * - ``u_sequencer.u_run_gate``
     - ``state``, ``capture_arm``, the solver and fit flags, ``result_req``
     - ``start_req | (state != IDLE) | solver_active | fit_active | ~rst_n``
   * - ``u_sequencer.u_launch_gate``
     - ``result_tag``, ``frames_left``, ``band``, ``first_launch``, the FFT start
       flags, ``interval``, ``mirror_first``, ``elapsed``
     - ``start_req | (state == CAPTURE) | fft_pending | fft_mirror_go |
       (interval != 0) | elapsed_carry | ~rst_n``
   * - ``u_sequencer.u_dropped_gate``
     - ``dropped``, ``dropped_full``
     - ``start_req | drop | ~rst_n``
   * - ``u_sequencer.u_result_gate``
     - the held results (``result_lane_delay`` to ``result_run_cycles``)
     - ``state == COLLECT``

A run is accepted in the cycle in which the synchronized start request
arrives, unless an aborted run's work is still under way, so ``start_req``
opens the sequencer's gates directly. The held
results have no reset and load only in ``COLLECT``. They start the crossing
bound into ``hclk``, and synthesis leaves the enable of a register that an
exception names as a multiplexer, so they get a gate in the RTL. The interval
counter keeps counting after the last launch and across an abort, which its own
term allows.

Register enable gates. Synthesis turns every other register enable of the RTL
that has no synchronous reset into a gate of its own, nested behind the unit
gate where there is one, and removes the register's hold multiplexer. The FFT,
the capture, the lanes and the accumulator write their pipeline stages with the
stage valid as enable for this reason, and the bank array's read pipeline loads
its second select stage and operand registers under the registered valid of the
stage before. An enable that lies on a path with a timing exception (the
crossings from ``hclk``) keeps its multiplexer. Synthesis ties the test enable
of the gates that it infers low, and the scan stage of the layout connects each
of them to ``scan_en``.

Macro clock gates. Each macro clock pin has its own gate, as described under
Memories, driven from ``clk`` itself.

Ungated registers
-----------------

The registers in the table below stay on a free branch of their clock. The
clock-gating check of the project reads this table and fails on any ungated
register of the final netlist that it does not name. Each literal in the first
column is a pattern for instance names, in which ``*`` stands for any run of
characters and ``?`` for one character. Brackets are literal, because they hold
bit indices, and a pattern that ends in ``*`` also covers the suffix that
synthesis appends to a register's name.

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - instances
     - clock
     - reason
   * - ``u_reset_sync.*``, ``u_hreset_sync.*``, ``u_start_req_sync.*``,
       ``u_result_ack_sync.*``
     - ``clk``
     - A synchronizer samples an asynchronous input at every edge. The reset
       synchronizer must also run while the gates' own enables are held in
       reset.
   * - ``u_passthrough.*``
     - ``clk``
     - The tap streams reach the monitor in every cycle, in every state and
       in reset, so a gate would never close.
   * - ``u_bank_array.bank_enable*``, ``u_bank_array.bank_write*``,
       ``u_bank_array.bank_addr*``, ``u_bank_array.bank_data*``
     - ``clk``
     - The bank-side request registers take a request from the capture, the
       FFT or a lane in any cycle, and their enable would be that request,
       which arrives late from across the macro field.
   * - ``u_bank_array.fft_valid_*``, ``u_bank_array.lane_valid_*``,
       ``u_bank_array.fft_select_1*``, ``u_bank_array.lane_select_1*``,
       ``u_bank_array.lane_select_2*``
     - ``clk``
     - The valid pipeline and the first select stage of the read data follow
       every request. The second lane select stage keeps its multiplexer,
       since one bit per lane is too small a set for a gate.
   * - ``u_sequencer.start_ack*``, ``u_sequencer.request_seen_low*``
     - ``clk``
     - Start acceptance watches the synchronized start request in every
       cycle.
   * - ``u_regs.u_clk_reset_sync.*``, ``u_regs.u_start_ack_sync.*``,
       ``u_regs.u_result_req_sync.*``
     - ``hclk``
     - A synchronizer samples an asynchronous input at every edge.
   * - ``u_regs.data_*``, ``u_regs.config_end*``, ``u_regs.error_second*``
     - ``hclk``
     - The data-phase registers sample every address phase, and the end of
       the wait state and the second cycle of the ERROR response follow every
       CONTROL or FRAMES write.
   * - ``u_regs.start_pending*``, ``u_regs.start_req*``,
       ``u_regs.result_check*``, ``u_regs.result_ack*``, ``u_regs.busy*``
     - ``hclk``
     - The start and result handshakes watch their synchronized
       acknowledge and request in every cycle, and ``busy`` falls with the
       ``clk`` reset flag in any cycle.
   * - ``spare_*_flop0``, ``spare_*_flop1``
     - ``clk``
     - The spare registers of the layout (section Spare cells) are not in
       the RTL. They hang on a free branch, because a later fix may give one
       any enable.

Data flow and schedule
======================

Capture
-------

Each stream is packed two samples to a 32-bit word. Word ``w`` (0 to 127) of a
block holds samples ``2w`` (bits 15:0) and ``2w+1`` (bits 31:16), each with I in
the low byte and Q in the high byte. A beat is two words per stream. Each
stream has two 128-word raw slots, the previous block and the next one. Word
``w`` of slot ``s`` of the transmit stream is stored in bank
``4 + ((w mod 2) XOR s)`` at address ``64 s + w/2``; the receive stream uses
banks 6 and 7 the same way. Addresses 128 to 255 of these banks are unused.
The two slots map words to banks the opposite way, so stage 1 reads word
``w`` of both slots in one cycle from two different banks.

The sequencer arms the capture when it accepts a run and tells it with
``capture_last`` when the next frame pair is the run's last (its frame count
at 1). Once that frame pair is complete, the capture takes no further block
and counts no drop, while the complete pair waits for its stage 1. The
sequencer drops ``arm`` at the last launch, which clears the capture's state.

FFT
---

Stage 1 reads both raw slots of a stream and writes 16-bit complex points
into the spectra banks; stages 2 to 9 work in place there. The transmit
spectrum lives in banks 0 and 1 and the receive spectrum in banks 2 and 3.
Point address ``a`` (9 bits) is held in bank ``parity(a)`` of its pair (the XOR
of all nine address bits) at word ``a[8:1]``, with I in bits 15:0 and Q in bits
31:16. The two operands of a butterfly differ in exactly one address bit, so
they always lie in different banks.

Transmit and receive butterflies alternate cycle by cycle: on even cycles the
engine reads a transmit butterfly from banks 0 and 1 while a receive result
is written to banks 2 and 3, and on odd cycles the reverse. The butterfly
latency ``D`` from read request to write request is odd, so a stream's writes
always fall on the other stream's read cycles and no bank sees two accesses
in a cycle. Stage 1 reads one word of each slot per read cycle, two samples
each, and so writes two butterflies' results in two write cycles. Each
stream's stage takes 512 cycles, and a frame pair 9 x 512 = 4,608 FFT cycles.
Within a stage the butterflies go in natural order, so the distance from a
write to the next stage's read of the same point is at least ``256 - D``
cycles.

Mirror bins and lanes
---------------------

Bin pair ``p`` (0 to 255) pairs bin ``k = p`` with bin ``m = (512 - p) mod 512``.
Pair 0 holds DC alone and bin 256 is not used. Because the FFT output is in
bit-reversed order, bin ``k`` is read at point address ``bitrev9(k)``. Lane
``j`` takes the pairs with ``p mod L = j`` in increasing order. The mirror
phase is a sequence of ``256/L`` slot frames of 8 cycles, and frame ``n`` serves
pairs ``nL`` to ``nL + L - 1``. Lane ``j`` reads ``T(k)`` and ``R(k)`` in cycle
``2j`` of the frame and ``T(m)`` and ``R(m)`` in cycle ``2j + 1``, because ``k``
and ``m`` can share a bank. Each cycle therefore carries at most one transmit
and one receive read, and no bank sees two reads in a cycle. At one and two
lanes the last ``8 - 2L`` cycles of a slot frame carry no read, and at four
lanes every cycle carries one. Each lane has one pipelined complex multiplier
and uses 7 of its 8 cycles (see Arithmetic). A lane presents the fourteen
products of its ``n``-th pair in cycle ``G + 16 + 8n + 2j``, where ``G`` is
the start of the mirror phase (section Throughput), and holds them for two
cycles.

Accumulator
-----------

The twelve 1R1W macros form two sets of six chosen by ``p mod 2``, at word
``p/2``. Macro ``i`` of a set (0 to 5) holds sum ``q[2i]`` in bits 31:0 and
``q[2i+1]`` in bits 63:32. A pair's word is read, summed with exponent
alignment and written back once per pair per frame pair. The first frame pair
of a run writes without reading. The two receive powers of pair ``p`` are
summed the same way in word ``p`` of the phase macro (``q[12]`` in bits 31:0,
``q[13]`` in bits 63:32), which is otherwise idle until the solve.

The accumulator starts with the lanes, in cycle ``G`` (section Throughput).
Pair ``p = nL + j`` has its read request at ``G + 13 + 8n + 2j``, three
cycles ahead of the lane's products, is aligned and added in its two halves
at ``G + 16 + 8n + 2j`` and ``G + 17 + 8n + 2j``, and has its write request at
``G + 18 + 8n + 2j``. At four lanes ``8n + 2j = 2p``, so a pair comes every
two cycles and the aligners work in every cycle. Reads then fall at odd
offsets from ``G`` and writes at even ones:

.. list-table::
   :header-rows: 1

   * - cycle
     - phase macro
     - set 0 (``p`` even)
     - set 1 (``p`` odd)
   * - ``G + 13``
     - read of pair 0
     - read of pair 0
     -
   * - ``G + 15``
     - read of pair 1
     -
     - read of pair 1
   * - ``G + 17``
     - read of pair 2
     - read of pair 2
     -
   * - ``G + 18``
     - write of pair 0
     - write of pair 0
     -
   * - ``G + 19``
     - read of pair 3
     -
     - read of pair 3
   * - ``G + 20``
     - write of pair 1
     -
     - write of pair 1
   * - ``G + 13 + 2p``, ``G + 18 + 2p``
     - read, write of pair ``p``
     - every fourth cycle each
     - every fourth cycle each
   * - ``G + 523``
     - read of pair 255
     -
     - read of pair 255
   * - ``G + 528``
     - write of pair 255
     -
     - write of pair 255

From ``G + 18`` to ``G + 523`` the single-port phase macro takes one request
in every cycle, a read in each odd one and a write in each even one, so the
two never meet. Set 0 of the 1R1W macros reads at ``G + 13 + 4i`` and writes
at ``G + 18 + 4i``, and set 1 two cycles later, so each set takes one request
every two cycles. A pair's word is read again only in the next frame pair,
at least ``P - 5`` cycles after its write. At one and two lanes the same
offsets hold with idle cycles between the pairs. The first frame pair of a
run issues the writes alone.

Throughput
----------

Let ``S`` be the cycle of the first stage-1 read request of a frame pair. The
FFT reads from ``S`` to ``S + 4607``. Its last two write requests are the
stage-9 results of the transmit stream at ``S + 4606 + D`` (banks 0 and 1)
and of the receive stream at ``S + 4607 + D`` (banks 2 and 3). A lane read
needs one transmit and one receive bank in the same cycle, and every FFT
write cycle holds both banks of one stream, so the mirror phase cannot share
cycles with the write tail.

The FFT's ``mirror_go`` starts the lanes and the accumulator in cycle ``G``,
and the lanes present their first read request in ``M = G + 1``. At one and
two lanes ``G = S + 4608 + D``, the cycle after the last write request. At
four lanes ``G = S + 4607 + D``, the cycle of the last write request, so the
first read comes in the first free cycle ``M = S + 4608 + D``. The mirror
phase is the ``2048/L`` cycles from ``M``, and its last read is lane
``L - 1``'s mirror read at ``M + 2048/L + 2L - 9``.

The next frame pair's stage 1 starts at the later of ``S + P`` and the cycle
after its block pair is completely written. Its reads use banks 4 to 7 only,
and its first write to banks 0 to 3 comes at ``S + P + D``. The last lane read
comes before it, at ``S + P + D - 1`` at four lanes, ``S + P + D - 4`` at two
and ``S + P + D - 6`` at one. Stage 1 and the mirror phase therefore overlap
by ``D`` cycles at four lanes (``D + 1`` at one and two lanes, whose last
cycles carry no read), and successive stage-1 starts are exactly ``P`` cycles
apart when blocks arrive in time. A frame pair's stage 1 starts only once its
block pair is completely written, so a late block pair delays it. The capture
of the next block pair may start at any time after stage 1 of the current
frame pair. Block acceptance and drops are given in the interface document.

Mirror phase boundary
---------------------

At four lanes the mirror phase has no idle cycle, and the boundary has no
spare cycle either. The table gives the cycles with ``D = 9`` and
``P = 5120``. A pair ``p`` has near bin ``k = p`` and mirror bin
``m = (512 - p) mod 512``, and the lane reads point ``bitrev9`` of the bin in bank
``parity`` of each spectrum (banks 0 and 1 transmit, 2 and 3 receive).

.. list-table::
   :header-rows: 1

   * - cycle
     - FFT
     - lanes
     - banks 0 to 3
   * - ``S + 4615``
     - stage-9 write, transmit
     -
     - write 0 and 1
   * - ``S + 4616`` (``G``)
     - stage-9 write, receive; ``mirror_go``
     - start
     - write 2 and 3
   * - ``S + 4617`` (``M``)
     -
     - lane 0, ``T(0)`` and ``R(0)``
     - read 0 and 2
   * - ``S + 4618``
     -
     - lane 0, ``T(0)`` and ``R(0)`` (``m = 0``)
     - read 0 and 2
   * - ``S + 4619``
     -
     - lane 1, ``T(1)`` and ``R(1)``
     - read 1 and 3
   * - ``S + 5120`` (``S + P``)
     - next stage 1, first read (banks 4 to 7)
     - lane 3, ``T(261)`` and ``R(261)`` (pair 251)
     - read 1 and 3
   * - ``S + 5127``
     -
     - lane 3, ``T(255)`` and ``R(255)``
     - read 0 and 2
   * - ``S + 5128``
     - stage-1 read
     - lane 3, ``T(257)`` and ``R(257)``, last read
     - read 0 and 2
   * - ``S + 5129`` (``S + P + D``)
     - stage-1 write, transmit
     -
     - write 0 and 1
   * - ``S + 5130``
     - stage-1 write, receive
     -
     - write 2 and 3

No bank sees two requests in any of these cycles. Stage 1 reads a raw word
pair in two cycles of every four. The first lane read follows the receive
stream's last write to bank 2 by one cycle, which the bank array allows
(section Bank array timing). If the mirror phase started at
``G = S + 4608 + D`` as at two lanes, every read would move one cycle later,
and the last one would meet the first stage-1 write at bank 0 in
``S + 5129``. It cannot start earlier than ``G = S + 4607 + D`` either,
because ``M`` would then fall on the receive stream's last write. The
interval ``P`` is unchanged, since only ``mirror_go`` moves.

Solve and fit
-------------

After ``F`` frame pairs capture stops. The solver reads each pair's twelve sums
and two receive powers, forms the widely linear response and the coherence,
converts them to four real-lane path phases with a weight each, and
overwrites word ``p`` of the phase macro with them. The fit unit reads the phase
macro once, unwraps each path's phase along frequency over the pairs of
non-zero weight, and accumulates weighted regression sums. It then forms each
path's delay and a residual, and combines the four path delays into lane
delays.

A real-lane path response ``G_ab`` (input lane ``a`` of the transmit side,
output lane ``b`` of the receive side) has a phase slope set by the sum of one
transmit and one receive lane delay: II by ``tau_TI + tau_RI``, QI by
``tau_TQ + tau_RI``, IQ by ``tau_TI + tau_RQ`` and QQ by ``tau_TQ + tau_RQ``.
Adding a constant to both transmit delays and subtracting it from both receive
delays changes no slope, so the reference is that the two transmit delays sum
to zero. The cross paths QI and IQ only carry signal when the line rotates I
into Q. Where they carry none, the transmit and receive skews cannot be told
apart, and ``no_sep`` is set.

Arithmetic
==========

This section is bit-exact. The reference model implements it and the RTL
matches the model on every result register. All shifts of signed values are
arithmetic (floor). ``nbits(v)`` is the bit length of ``v`` for ``v >= 0`` and of
``-v - 1`` for ``v < 0``, so that ``-2^n <= v < 2^n`` exactly when
``nbits(v) <= n``. ``sat16`` clamps to -32768..32767. ``clamp(x, lo, hi)`` limits
``x`` to the range.

FFT input
---------

For each stream, frame point ``i`` (0 to 511) is sample ``i`` of the previous
block for ``i < 256`` and sample ``i - 256`` of the new block otherwise. Its real
part is the sample's I value times 64 and its imaginary part the Q value
times 64.

Twiddles
--------

``Wr[t] = floor(cos(2 pi t / 512) * 16384 + 0.5)`` and
``Wi[t] = -floor(sin(2 pi t / 512) * 16384 + 0.5)`` for ``t`` = 0 to 255, as
16-bit signed values. ``Wr[0]`` is 16384.

Butterfly
---------

Stage ``s`` (1 to 9) has span ``h = 2^(9-s)``. For every ``i`` with bit ``9-s``
clear, ``a = x[i]``, ``b = x[i+h]`` and ``t = (i mod h) * 2^(s-1)``:

* ``x'[i].re = sat16((a.re + b.re) >> sh)``, likewise ``.im``
* ``dr = a.re - b.re``, ``di = a.im - b.im``
* ``x'[i+h].re = sat16((dr * Wr[t] - di * Wi[t]) >> (14 + sh))``
* ``x'[i+h].im = sat16((dr * Wi[t] + di * Wr[t]) >> (14 + sh))``

where ``sh`` is the stage's shift. After stage 9, point address ``a`` holds
bin ``bitrev9(a)``.

Block scaling
-------------

``B[s]`` is the largest ``nbits`` of any real or imaginary output of stage
``s``, over the 512 points of the stream, and ``B[0] = 13``. The shifts are
``sh[1] = 0`` and, for ``s`` = 2 to 9,
``sh[s] = clamp(B[s-2] - sh[s-1] - 12, 0, 2)``. Stage ``s`` starts before stage
``s-1`` has finished writing, so its shift comes from stage ``s-2``; two
stages grow the data by at most a factor of 8, which keeps every output within
16 bits (the saturation is a guard that normal data never reaches). The
stream's block exponent is ``E = sh[1] + ... + sh[9]`` (0 to 16). Transmit and
receive keep their own ``B``, ``sh`` and ``E``.

Products
--------

For pair ``p``, with ``Tk = X_T[k]``, ``Tm = X_T[m]``, ``Rk = X_R[k]`` and
``Rm = X_R[m]`` (16-bit complex), the lane forms fourteen exact products:

.. list-table::
   :header-rows: 1

   * - index
     - value
     - class
   * - q0, q1
     - ``|Tk|^2``, ``|Tm|^2``
     - TT
   * - q2, q3
     - real and imaginary part of ``Tk * Tm``
     - TT
   * - q4, q5
     - ``Rk * conj(Tk)``
     - RT
   * - q6, q7
     - ``Rk * Tm``
     - RT
   * - q8, q9
     - ``conj(Rm) * conj(Tk)``
     - RT
   * - q10, q11
     - ``conj(Rm) * Tm``
     - RT
   * - q12, q13
     - ``|Rk|^2``, ``|Rm|^2``
     - RR

These are the entries of the input auto-spectrum ``S_uu`` and the output-input
cross-spectrum ``S_yu`` of ``u = [Tk, conj(Tm)]`` and ``y = [Rk, conj(Rm)]``, and
the diagonal of ``S_yy``. Each fits in 33 bits signed.

Accumulation and scaling of the sums
------------------------------------

The frame exponents of frame pair ``f`` are ``e_TT = 2 E_T``,
``e_RT = E_R + E_T`` and ``e_RR = 2 E_R``. The run keeps one exponent ``RE_c``
for each class ``c``. In the first frame pair of a run ``RE_c = e_c`` and each sum
is set to its first increment. Later, ``d_c = max(0, e_c - RE_c)``, then
``RE_c = RE_c + d_c``, and

``sum = (sum >> d_c) + (q >> (9 + RE_c - e_c))``

with both shifts limited to 63, on the 32-bit sum sign-extended. The increment
is at most ``2^22`` in magnitude, so 256 frame pairs stay below ``2^30``. The
sum is kept as 32-bit two's complement.

Solver
------

For each pair ``p`` the solver first brings each class to 16-bit mantissas.
For the four TT sums ``a = q0``, ``b = q1``, ``cr = q2``, ``ci = q3``,
``n_TT = max(nbits)`` and ``z_TT = max(0, n_TT - 15)``; each is shifted right by
``z_TT``. The eight RT sums are shifted by ``z_RT`` from their own ``n_RT``, and
the two RR sums ``y1 = q12``, ``y2 = q13`` by ``z_RR`` from theirs. All values
below are these 16-bit mantissas, and all arithmetic on them is exact.

The pair is valid when ``p != 0``, ``det * 256 > trace^2`` and ``y1 + y2 > 0``,
where ``det = a b - cr^2 - ci^2`` and ``trace = a + b``.

With ``c = cr + j ci``, ``s11 = q4 + j q5``, ``s12 = q6 + j q7``,
``s21 = q8 + j q9`` and ``s22 = q10 + j q11`` (mantissas), the adjugate
products are

* ``k11 = s11 b - s12 conj(c)``
* ``k12 = s12 a - s11 c``
* ``k21 = s21 b - s22 conj(c)``
* ``k22 = s22 a - s21 c``

so that ``H = K / det``. The four path responses, scaled by ``2 det``, are

* ``g0`` (II) ``= k11 + k12 + k21 + k22``
* ``g1`` (QI, transmit Q to receive I) ``= j (k11 - k12 + k21 - k22)``
* ``g2`` (IQ, transmit I to receive Q) ``= j (k21 + k22 - k11 - k12)``
* ``g3`` (QQ) ``= k11 - k12 - k21 + k22``

where ``j (x + j y) = -y + j x``.

Phase and magnitude use one CORDIC procedure on each ``g``. First the four
responses share a normalization: ``n = max(nbits)`` over their eight parts,
``z = max(0, n - 20)``, and each part is shifted right by ``z``. Then for each
``(x, y)``:

#. ``acc = 0``. If ``x < 0``: ``x = -x``, ``y = -y``, ``acc = 32768``.
#. For ``i`` = 0 to 13: if ``y >= 0``: ``x, y = x + (y >> i), y - (x >> i)``
   and ``acc = acc + A[i]``; else ``x, y = x - (y >> i), y + (x >> i)`` and
   ``acc = acc - A[i]``. Both updates use the values from before the
   iteration. ``A[i] = floor(atan(2^-i) / (2 pi) * 65536 + 0.5)``.
#. The phase is ``phi = ((acc + 8) >> 4) mod 4096`` (1/4096 turn), and the
   magnitude is ``mag = x``.

The path power share is ``rho_i = share(mag_i^2, sum of mag^2 over the four)``.

The coherence counts the explained output power against the total:
``num = Re(k11 conj(s11) + k12 conj(s12) + k21 conj(s21) + k22 conj(s22))``
(``det`` times the explained power) and ``den = det * (y1 + y2)``. The class
exponents and mantissa shifts are folded in by
``x = 2 (RE_RT + z_RT) - (RE_TT + z_TT) - (RE_RR + z_RR)``: if ``x >= 0``,
``den = den >> x``, else ``num = num >> -x`` (shifts limited to 127). Then
``gamma = share(num, den)``.

``share(u, v)`` is 0 if ``v <= 0`` or ``u <= 0``, else with ``r = max(0, nbits(v) - 24)``,
``u' = u >> r`` and ``v' = v >> r``, it is ``min(255, floor(256 u' / v'))``.

Each path's 4-bit weight is ``w_i = (gamma * rho_i) >> 12`` for a valid pair and
0 otherwise. The phase word of pair ``p`` holds, for path ``i`` = 0 to 3,
``phi_i`` in bits ``16i+11:16i`` and ``w_i`` in bits ``16i+15:16i+12``.

Out-of-band pairs
~~~~~~~~~~~~~~~~~

The transmit tap of a real line is pulse-shaped, so only part of the band
carries signal. Bins outside it hold only the tap's quantization noise, about
40 dB below the band at an RMS level of 30. Their coherence is not small,
because a 2x2 response fitted to ``F`` frame pairs explains about ``2/F`` of
any output power, and at 30 dB of SNR the FFT's rounding pattern, which is
the same in both streams, adds more. Under the release 1.1 rule they kept
weights of 1 to 4 against 5 or 6 in the band. Their phases are random, and
they lie at the ends of the frequency range, where the fit's leverage is
largest, so they moved the lane delays by up to 1,253/256 sample at 50% of
the band and 248/256 at 80% (F = 8, SNR 20 dB, 20 lines each; table below).

The ``BAND`` field of ``FRAMES`` (interface document) removes them. The
accumulator sums the transmit power ``q0 + q1`` of pairs 1 to 255 over the
final sums, ``total`` (both sums are never negative and below ``2^30``, so the
total fits 39 bits). With ``BAND = n > 0`` the floor is the mean power over
the 256 pairs shifted right by ``n``, ``floor = total >> (8 + n)``, and a pair
with ``q0 + q1 < floor`` (stored sums, before the mantissa shift) is invalid,
so all its weights are 0. ``BAND = 0`` sets no floor, which is the release 1.1
rule exactly. The phase words, every other step and the latencies are
unchanged. The floor counts from the mean rather than the strongest pair, so
that a pilot tone or a spur cannot lift it over the band. ``BAND = 4`` (12 dB
under the mean) is the value for pulse-shaped taps. Every bin of a full-band
tap lies within a few dB of the mean once eight frame pairs are summed: no
result changed on 100 full-band lines at ``F = 8``, and one of 100 changed
at ``F = 3``.

Pulse shape. The transmit tap used for the figures and test cases is 16-QAM
at one sample per symbol whose spectrum is shaped by a raised cosine: flat
over ``|f| <= B/2 - 0.02``, zero over ``|f| >= B/2 + 0.02`` and
``0.5 - 0.5 cos(pi (B/2 + 0.02 - |f|) / 0.04)`` between (``f`` in cycles per
sample, ``B`` the band fill), at an RMS level of 30 per lane, with noise at
20 dB SNR over the whole band and the line of the test cases.

Error bound. With ``BAND = 4``, ``F >= 8``, a fill ``B >= 0.5`` and an SNR
``s`` of at least 20 dB (100), every lane delay lies within 13/256 sample of
the line's. We derive it for the weakest path. The pairs taken are the
band's, about ``N = 256 B``. A bin in the band has an SNR of at least ``s / B``,
since the signal fills ``B`` of the band and the noise all of it. A cross
path of the test line carries ``sin^2(30) = 1/4`` of that, so its SNR is at
least ``25 / B``, and we take 25 for every fill. The phase of a response
estimated from ``F`` frame pairs has a standard deviation of about
``1 / sqrt(2 F SNR)`` rad, 0.05 rad (33 phase units) at ``F = 8``. A
least-squares slope over ``N`` equally weighted pairs has the variance
``12 sigma^2 / N^3``, so 0.078 phase units per pair at ``N = 128``, and the
path delay (32 units of 1/256 sample per phase unit per pair) 2.5/256 sample.
Each lane delay is a combination of path delays whose coefficients have
squares summing to at most 1/2, so its standard deviation is at most that of
one path. Four standard deviations and 3/256 sample of arithmetic (12-bit
phases, 4-bit weights and the rounding of the fit, measured on the full-band
lines) give

``e(B, F) = 10 sqrt(8/F) (0.5/B)^1.5 + 3``

in 1/256 sample, 13 at ``B = 0.5``, ``F = 8``, and smaller for larger fills
and counts. Taking the full-band SNR for every fill makes it conservative by
about ``sqrt(1/B)``. Pairs in the raised-cosine edges pass the floor with a
lower SNR, but there are about ten of them against more than a hundred in
the band. Below eight frame pairs no bound is given: the unwrapping of the
fit can slip a turn there, with or without the floor (39 of 2,000 full-band
lines at ``F = 3`` were off by more than ``e(1, 3)``, the worst by 386/256).

The model's trial (``model/band_trial.py``, level 30, the test line) gives
the largest lane error in 1/256 sample (20 lines each, 10 at ``F = 64``):

.. list-table::
   :header-rows: 1

   * - F, SNR
     - fill 0.50
     - 0.65
     - 0.80
     - 0.90
     - 1.00
   * - 8, 20 dB, ``BAND = 0``
     - 1,253
     - 580
     - 248
     - 73
     - 2
   * - 8, 20 dB, ``BAND = 4``
     - 11
     - 3
     - 3
     - 3
     - 2
   * - 16, 20 dB, ``BAND = 4``
     - 5
     - 3
     - 2
     - 2
     - 2
   * - 64, 20 dB, ``BAND = 4``
     - 3
     - 2
     - 1
     - 1
     - 1
   * - 8, 30 dB, ``BAND = 4``
     - 5
     - 3
     - 2
     - 2
     - 1
   * - 3, 20 dB, ``BAND = 4``
     - 16
     - 10
     - 6
     - 6
     - 8

Over 400 lines at ``F = 8`` and 50% fill the largest error was 11/256, and
over 200 lines at 65% and at full band 6 and 4. The test cases ``band_50``
to ``band_90`` and ``band_pilot`` (65% of the band with a pilot tone 8 dB
under it) run such lines with ``BAND = 4``, and the testbench prints the
largest lane error over them. ``band_floor`` runs ``BAND = 1`` at ``F = 4``,
outside the bound, with the floor among the band's own pairs, to show that
the field's value and the total are used, and ``band_edge`` does the same
with band edges 0.5 wide, where many pairs lie near the floor. ``band_strong``
runs a line at level 100 with the same wide edges and ``BAND = 2`` at
``F = 8``. Its total is 2^25.9, so the upper halves of ``q0 + q1`` summed
over the pairs pass 512 and carry between the accumulator's parts of the
total, which the other band cases never do.

Fit
---

Each path is fitted on its own. The unwrapping state is the last valid raw
phase ``lr`` and the last unwrapped phase ``lu``. Over ``p`` = 1 to 255 in order,
pairs with ``w = 0`` are skipped and change nothing. For the first pair with
``w > 0``, ``u = phi``. For each later one,
``d = ((phi - lr + 2048) mod 4096) - 2048`` and ``u = lu + d``. Then ``lr = phi``,
``lu = u``, and the sums take ``S0 += w``, ``S1 += w p``, ``S2 += w p^2``,
``Sf += w u`` and ``Spf += w p u``. Skipping the zero-weight pairs keeps a
meaningless phase from shifting every later pair by a turn. A valid pair
follows the last valid one correctly while the true phase moves less than
half a turn between them, which holds for gaps of up to 63 pairs at delays
below 4 samples.

With ``D = S0 S2 - S1^2``, ``N = S0 Spf - S1 Sf`` and ``A = S2 Sf - S1 Spf``, the
path is valid when ``D > 0`` and ``16 S0 >= S0max``, the largest ``S0`` of the
four paths. For a valid path:

* ``slope = rdiv(256 N, D)`` (1/256 phase unit per pair)
* ``icpt = rdiv(256 A, D)`` (1/256 phase unit)
* ``tau = sat16(-rdiv(slope, 8))`` (1/256 sample, since a delay of one sample
  turns the phase by -8 units per pair)

where ``rdiv(u, v) = sign(u) floor((2|u| + v) / (2 v))`` for ``v > 0``, rounding
half away from zero. An invalid path has ``tau = 0``.

The residual is a second pass over the stored phases with the same
unwrapping: for each valid path and each pair with ``w > 0``,
``e = (256 u - icpt - slope p) >> 8`` and ``R += w e^2``, with ``R`` saturating at
``2^32 - 1``. ``RESIDUAL = floor(R / W)`` where ``W`` is the sum of ``S0`` over the
valid paths (0 if ``W`` is 0).

Lane delays
-----------

``no_fit`` is set when path II or path QQ is invalid, and the four lane delays
are then 0 (the path delays and valid bits are reported as usual).
``no_sep`` is set when path QI or path IQ is invalid, with or without
``no_fit``. Otherwise, if QI and IQ are both valid (``no_sep = 0``), with path delays
``s0`` to ``s3``:

* ``skT = ((s1 - s0) + (s3 - s2)) >> 1`` and ``skR = ((s2 - s0) + (s3 - s1)) >> 1``
* ``sumR = (s0 + s1 + s2 + s3) >> 1``
* ``tau_TI = -(skT >> 1)``, ``tau_TQ = skT + tau_TI``
* ``tau_RI = (sumR - skR) >> 1``, ``tau_RQ = sumR - tau_RI``

If either cross path is invalid, ``no_sep = 1``, ``tau_TI = tau_TQ = 0``,
``tau_RI = s0`` and ``tau_RQ = s3``: the skews cannot be separated and are all
reported on the receive side. Every lane delay is ``sat16``.

``PATH_DELAYn`` reports ``tau`` of path ``n``, and ``PATHS`` the valid bits.

Control
-------

The slave on ``hclk`` holds configuration, status and results (interface
document). A start crosses to ``clk`` as a four-phase level request. The slave
raises ``start_req`` with the frame count and a 3-bit run tag held stable, the
sequencer accepts it by copying both and raising ``start_ack``, the slave
drops the request on seeing the acknowledge, and the sequencer drops the
acknowledge on seeing the request low. The slave raises a new request only
while the synchronized acknowledge is low. Results return the same way: the
sequencer raises ``result_req`` with the results and the run's tag held
stable, the slave takes them if the tag matches its current run and busy is
set, raises ``result_ack``, and the two return to idle in turn.

A reset on either side returns its half of both handshakes to idle. The
``clk`` reset reaches the slave as the flag ``STATUS[4]``, which clears busy
and withdraws the start request. ``hresetn`` reaches the sequencer through its
own synchronizer and aborts the run: capture disarms, the result request
drops and the sequencer returns to idle. A frame pair, solve or fit of the
aborted run still runs to its end, and the sequencer accepts the next start
only once ``fft_pending``, ``solver_active`` and ``fit_active`` are all clear,
so that the new run's first block pair finds the raw slots free and no frame
pair waits for the accumulator. After its own reset the sequencer accepts a
start only once it has seen the synchronized request low.

Units
=====

The RTL is one module per file in ``rtl/``. Every unit below sits on ``clk``
except the slave. ``rst_n`` inside a ``clk`` unit is the synchronized,
synchronous, active-low reset. A request to the bank array, the accumulator
macros or the phase macro is driven from a register of the requesting unit,
so every memory access starts from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``gibbon_ske``
     - top: reset synchronizers, the ``hresetn`` synchronizer, unit
       instances and wiring
   * - ``ske_passthrough``
     - three register stages per stream, 132 bits, no reset; stage registers
       ``west_q``, ``middle_q`` and ``east_q``
   * - ``ske_capture``
     - frame marks, block pairing, drops, raw slot management, packing and
       raw bank write requests; takes its beats from ``west_q``
   * - ``ske_bank_array``
     - eight ``ske_sram_sp256x32`` banks with their bank-side registers,
       clock gates, read select and operand registers
   * - ``ske_fft``
     - butterfly engine, twiddle ROM, block scaling, address generation
   * - ``ske_lane``
     - mirror read requests for its pairs, complex multiplier, fourteen
       products per pair
   * - ``ske_accumulate``
     - exponent alignment and read-modify-write of the sums in
       ``u_acc0`` to ``u_acc11`` and ``u_phase``; owns those macros and
       serves the solver's and the fit's accesses
   * - ``ske_solver``
     - per pair: mantissas, validity, adjugate products, path responses,
       CORDIC, shares and weights; writes the phase words
   * - ``ske_fit``
     - unwrapping, regression sums, divisions, residual pass, lane delays
   * - ``ske_sequencer``
     - run control on ``clk``: start acceptance, frame-pair timing, unit
       starts, result handshake, run cycle count, dropped count
   * - ``ske_regs``
     - AHB-Lite slave, registers, interrupt, the ``hclk`` side of the
       handshakes
   * - ``ske_sram_sp256x32``, ``ske_sram_1r1w128x64``, ``ske_sram_sp256x64``
     - macro wrappers (``fakeram7_256x32``, ``fakeregfile_128x64`` with the
       write mask tied to all ones, ``fakeram_256x64``); each gates its
       macro's clock by its access enable
   * - ``ske_clock_gate``
     - integrated clock gate (``ICGx1_ASAP7_75t_R``), test enable from
       ``scan_en``
   * - ``ske_sync``
     - two-stage synchronizer
   * - ``ske_reset_mux``
     - test-mode reset bypass of ``clk`` (``INVx1_ASAP7_75t_R`` and
       ``AO22x2_ASAP7_75t_R``), kept as written through synthesis
   * - ``ske_pkg``
     - shared constants

Bank array timing
-----------------

A request presented to the bank array in cycle ``t`` (from the requester's
register) is taken into the bank-side register of its bank at the end of
``t``, reaches the macro's pins in ``t + 1``, is captured by the macro at the
end of ``t + 1``, and the read data passes the bank select into the operand
register at the end of ``t + 2``. Read data is therefore on the operand
register's output in cycle ``t + 3`` for every bank, and a write presented in
cycle ``t`` is visible to a read presented in cycle ``t + 1`` or later. The
bank-side register also drives its clock gate's enable, so the macro is
clocked only in cycles with an access.

The requesters are the capture (writes to banks 4 to 7), the FFT (two read
ports over all eight banks, two write ports over banks 0 to 3) and the lanes
(one port each, a point address that selects the same word in a transmit and
a receive spectrum bank). The schedule guarantees at most one request per
bank per cycle. At four lanes exactly one lane requests in each cycle of the
mirror phase, and its reads take the same three cycles as the FFT's. A
checker bound to the bank array in every testbench (``tb/``) counts the
requests to each bank in each cycle and keeps a shadow of the banks against
which it checks every read at ``t + 3``.

The accumulator's macros follow the same pattern: a request presented in
cycle ``t`` is registered next to the macro, captured by it at the end of
``t + 1``, and its read data is registered at the end of ``t + 2``, so it is
available in cycle ``t + 3``. The read data of the solver's and the fit's ports holds from
cycle ``t + 3`` until the data of the next read arrives, and the solver uses
it over several cycles.

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
     - contents
   * - ``fakeram7_256x32``
     - 8
     - ``u_bank0`` to ``u_bank7``
     - 0 and 1 transmit spectrum, 2 and 3 receive spectrum, 4 to 7 raw slots
   * - ``fakeregfile_128x64``
     - 12
     - ``u_acc0`` to ``u_acc11``
     - bin-pair sums, set ``p mod 2`` (0 to 5 and 6 to 11), word ``p/2``
   * - ``fakeram_256x64``
     - 1
     - ``u_phase``
     - receive power sums during accumulation, then per-pair phases and
       weights

The Liberty of these macros is typical only. The constraints scale it to
each corner by the spread of the kit's own registers (1.60 at SS on the late
delays and on the setup and hold checks, 0.67 at FF on the early delays,
1.10 elsewhere), and every figure that rests on it is an estimate. The 1R1W macro ships a model
with the wrong ports, so the project has its own simulation model of it, and
of the two single-port macros too, since their shipped models OR a write into
the old word.

Latencies
=========

The pass-through is three register stages, at the west edge, in the middle
of the die and at the east edge, so a beat takes exactly 3 cycles from the
west ports to the east ports. The 132-bit band crosses about 266 um, so each
stage has about 90 um of wire, well within one cycle on M4 to M7.

Every bank read takes 3 cycles from the request register in the requesting
unit to its operand register, for every bank and every word. The request
travels to the bank-side register in the macro's channel in the first cycle,
the macro captures the address at the end of the second, and in the third
(the access cycle) the read data crosses the bank select into the operand
register. The access cycle carries:

.. list-table::
   :header-rows: 1

   * - item
     - ps at 1.125 GHz
     - ps at 1.25 GHz
   * - macro clock to output, 218 ps typical derated by 1.60 at SS
     - 349
     - 349
   * - setup of the operand register, two select levels, OCV on unshared
       clock branches
     - 130
     - 130
   * - clock uncertainty
     - 27
     - 27
   * - wire to the farthest bank (about 110 um) and skew between the macro
       and the register
     - 383
     - 294
   * - period
     - 889
     - 800

Floorplan
=========

The outline is a rectangle of 2.4:1, long side east-west, sized for 52%
utilization (standard cells and macros over the core). With the plan's
estimate of 8,500 um2 of cells and 6,882 um2 of macros the core is
(8,500 + 6,882) / 0.52 = 29,580 um2, about 266.4 x 111.0 um. The first
synthesis replaces the cell area, and RTL freeze fixes the outline. The data
flow runs west to east, and the regions below are given as a share of the
core width so that they follow the outline.

.. list-table::
   :header-rows: 1

   * - region
     - x at 266.4 um
     - contents
     - planned density
   * - west strip
     - 0 to 15
     - tap input registers (pass-through west stage), capture
     - 25%
   * - bank field
     - 15 to 65
     - raw banks 4 to 7 in the west half, spectra banks 0 to 3 in the east
       half; banks 0, 1, 4, 5 flush with the north edge, 2, 3, 6, 7 with the
       south edge; 8 um channels
     - 20%
   * - datapath
     - 65 to 130
     - FFT engine, operand registers, product lanes, pass-through middle
       stage
     - 57%
   * - accumulator field
     - 130 to 205
     - ``u_acc0`` to ``u_acc5`` flush with the north edge, ``u_acc6`` to
       ``u_acc11`` with the south edge, accumulate adders and solver between
     - 35%
   * - east strip
     - 205 to 266
     - ``u_phase`` at the north edge beside the accumulator field, fit,
       sequencer, AHB-Lite slave and crossings at the south-east corner,
       pass-through east stage at the east edge
     - 30%

Every macro has its pins on its west edge (M4), so macros stand in facing
pairs, one mirrored, with an 8 um channel between them for the bank-side
registers and the clock gates. The band between the north and south macro
rows carries the capture writes and the 132-bit pass-through. Tap inputs are
on the west edge and monitor outputs on the east edge at the same heights.
``clk`` and ``rst_n`` enter on the south edge below the datapath, and the
AHB-Lite pins, ``irq``, ``hclk``, ``hresetn`` and the scan pins on the south
edge of the east strip.

Signals route on M1 to M7. M8 and M9 carry power only and hold the block's
supply pins. The static drop is at most 3% per rail with 1.5 mW for each
single-port macro and 2.0 mW for each 1R1W macro at full activity. SLVT
cells are at most 25% of all cells.

Clock structure
===============

``clk`` enters on the south edge below the datapath, which holds most of its
registers. Macro clock pins hang on the register tree behind their clock
gates rather than on a separate macro tree, and from release 2.0 their
branches are built to reach the macros about 80 ps ahead of the registers at
SS, for the macros' hold (section Release 2.0 layout). ``hclk`` serves only the slave in the south-east
corner and gets a small tree of its own.

Release 2.0 layout
==================

Release 2.0 builds the block again from synthesis with the ``BAND`` floor
(section Out-of-band pairs) in the RTL, on the same outline, macros, pins and
``LANES`` = 2. Releases 1.2 and 1.3 carried the floor as ECOs on release
1.1's routed database, which left clock skew at 90.6 ps, hold at +9.0 ps and
the top net of the ``clk`` tree at 106 ps at TT. The budgets below were
derived from the synthesized netlist and the trial placement of run record
214 before the layout was routed.

Utilization budget
------------------

The outline is fixed: a die of 30,716.2 um2 and a core of 261.144 x 108.810
um (28,415 um2) holding 6,882 um2 of macros. The floorplan band of 50 to 55%
therefore allows 7,326 to 8,746 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - planned (um2)
     - routed, run record 216 (cells, um2)
   * - synthesized netlist with the fold
     - synthesis at SS, RVT and LVT
     - 6,769.8
     - 45,344, 6,769.8
   * - scan flip-flops in place of plain ones
     - ``SDFHx1`` against ``DFFHQNx1``, 9,350 registers
     - 681.4
     - (in the line above), 681.4
   * - well taps
     - one every 30 um along each row
     - 190.1
     - 6,518, 190.1
   * - scan enable tree, port buffers, repair at placement
     - stages 6 to 8 of the trial
     - 303
     - 3,815, 303.3
   * - spare cells
     - below
     - 64.3
     - 494, 64.3
   * - clock tree buffers and larger gates
     - the clock plan below
     - 240
     - 1,243, 253.9
   * - setup repair after the tree
     - release 1.1 took about the same
     - 60
     - 217, 22.3
   * - hold buffers
     - ``BUFx2``, below
     - 140
     - 2,094, 152.7
   * - total
     -
     - 8,450 (54.0%)
     - 59,725, 8,437.8 (53.9%)

The total leaves 308 um2 under the band's top. ECO 2 found that 1,135 of
release 1.2's hold buffers met hold as ``BUFx2``, so the hold repair is
offered the RVT ``BUFx2`` alone, the smallest cell that adds delay, and it
buffers only the ends under its margin. Two of the 2,094 hold buffers end as
``BUFx4`` after a later setup repair. The margin is 10 ps
in every stage. A margin of 20 ps took 4,710 buffers at the clock tree stage
against 2,323 for 10 ps, most of them on scan shift paths that already met
hold by 10 to 20 ps, and the flow's extraction reads hold within 3 ps of
sign-off's on register paths. Port paths read about 4 ps lower in a session
with the fast corner alone, as sign-off times them, so they keep less of the
margin. The macro inputs took most of the rest: each asks for 50 ps of hold,
55 ps under the FF derate (80 ps at SS), and 1,173 of them missed hold by up
to 57 ps before repair with the macros clocked at the registers' mean
arrival. The clock plan therefore clocks the macros early (below).

If the budget does not fit, the spare count gives first, then the setup
margin of the repair, and the hold margin last, since the port paths keep
only about 6 ps of it at sign-off. The outline never grows.

Clock plan
----------

Both mode constraints set ``set_max_transition -clock_path 75`` on ``clk`` and
``hclk``. A tree pin's slew is the driving cell's part, which the kit's
buffers make 1.42 to 1.47 times slower at SS than at TT (the clock gates 1.54
to 1.62), plus the wire's part, which is the same at every corner because
ASAP7 has one set of RC rules. A gate-dominated pin at 75 ps at SS lands near
51 ps at TT, and one whose wire adds 28 ps near 60 ps. The value lies under
10% of the ``clk`` period (88.9 ps). It does not bound the wire's share, so
the 60 ps at TT is judged on its own at every tree pin (``clock_tree_slew``).

The tree is built to that limit at SS:

- buffers ``BUFx4`` to ``BUFx16f`` in LVT, ``BUFx16f`` at the root, with the
  builder aiming at 60 ps on register clock pins;
- buffers stand at most 40 um apart (the builder's buffer distance; release
  1.1's top net ran 211 um from one ``BUFx8`` and reached 106 ps at TT),
  which splits the root nets;
- sink clusters are the builder's, filled up to its fanout and span limits;
- every clock gate whose loads see more than 50 ps at SS on the placement
  estimate takes the next size, up to ``ICGx5``, and about 600 of the 1,080
  gates grow this way;
- a macro clock pin loads its driver with 25 fF, as much as 40 register
  clock pins, which even an ``ICGx5`` brings only to 85 ps at SS, so each
  macro gate drives its macro through a ``BUFx12f`` beside the macro's clock
  pin.

The macro clocks come ahead of the registers. While the tree is built, each
macro gate drives its ``BUFx12f`` through a chain of four ``BUFx2`` cells,
about 108 ps at SS. The builder balances the time behind the design's own
cells, so it feeds the gate earlier by that much, and the chain is then taken
out with any buffer the builder put on it. The macro clock pins then arrive
well before the registers' mean. This removes most of the hold buffers at the
macro inputs. Reads out of the macros start earlier too, and a write into a
bank macro is a short wire from its bank-side register. The accumulator's
read address fans out to six macros from one register, so at 800 ps its
path into the early macro clock keeps +144 ps on the routed layout rather
than the +299 ps of the placement (review row T8).

The tree, its gates and the registers' clock pins take 3.53 mW of the
57.66 mW that sign-off reads at TT on the sustained workload (run record
217), against 48.34 mW in the macros.

Skew is measured over every ``clk`` register clock pin (the spare registers
included, the macro clock pins and clock gates left out) as the spread of the
late arrival at SS in functional mode on the routed layout with extracted
parasitics. The target is 44.4 ps, 5% of the period.

Spare cells
-----------

A metal-only fix on this block needs gates of the kinds its logic is made of,
close to the logic it changes. The synthesized netlist is 21% registers, 20%
inverters, 31% AND-OR and OR-AND cells, 9% adders and XOR cells and the rest
simple gates, and the functional ECO of release 1.2 added 16% registers. One
spare group therefore holds two registers (``DFFHQNx1``), two ``INVx2``, a
``NAND2x1``, a ``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``AO22x1``, an
``XOR2x1``, a full adder (``FAx1``) and a ``BUFx2``, with a ``TIELOx1`` for
their inputs: 12 cells and a tie in 1.69 um2. About 1% of the synthesized
cells (453) gives 38 groups, placed on a 22.6 um grid over the core with the
points inside a macro or its halo, widened by 2 um, left out (22.7 um in
release 3.0, section Release 3.0 speed grade). They are added
after global placement and scan stitching, so the chains never reach them,
and legalized with the rest.

Every input of a spare cell is tied to its group's tie cell, outputs are
open, and the gates and ties are ``dont_touch``. The spare registers take
their clock from ``clk`` through the tree, because a ``dont_touch`` register
stops the tree builder, and are marked ``dont_touch`` once the tree is built.
They are the only ungated registers besides those of section Ungated
registers, and the only flip-flops outside the scan chains. Instances are
named ``spare_G_KIND`` (``G`` the group, ``KIND`` one of ``flop0``, ``flop1``,
``inv0``, ``inv1``, ``nand2``, ``nor2``, ``ao21``, ``oa21``, ``ao22``,
``xor2``, ``adder``, ``buffer``) with ``spare_G_tie`` driving net
``spare_G_low``. A fix reconnects a spare's inputs from the tie net to the
logic and its output to the load, on metal alone.

Abort interrupt
===============

A run that the main reset ends sets an interrupt flag of its own (interface
document, sections Registers and Run control). Without it, a driver that
waits for ``irq`` after a start is never woken when ``rst_n`` is asserted
during the run, because ``IRQ[0]`` is set only by done. ``IRQ[1]`` (abort
pending) is set at the ``hclk`` edge at which busy clears because the main
side is in reset (busy AND ``STATUS[4]``), and is cleared by writing 1 to it.
A set wins over a clear in the same cycle. ``CONTROL[2]`` enables it, and
``irq`` = ``CONTROL[1]`` AND (``IRQ[0]`` OR (``IRQ[1]`` AND ``CONTROL[2]``)).
The revision is 0x03.

Both are ordinary slave registers. ``abort_enable`` loads with ``CONTROL[1]``
behind the configuration gate, and ``abort_pending`` with ``IRQ[0]`` behind
the status gate, whose enable also opens in the cycle of the set. Both reset
synchronously with ``hresetn`` and sit in the ``hclk`` scan chain.

Release 2.1 built the same function on metal alone from spare cells of
release 2.0, where the two registers ran on a free ``hclk`` leaf without reset
or scan (release notes, release 2.1). The orders at the ports are the same.

Release 3.0 speed grade
=======================

The faster grade runs ``clk`` at 1.25 GHz (800 ps), the 160 GBd line rate
divided by 128. One layout serves both grades. It keeps release 2.1's
outline, pins and pin order, the 21 macros, ``LANES`` = 2, the register map
and revision 0x03, the fabric and shift clocks, the uncertainties and every
latency. The neighbours keep their share of the cycle: the tap inputs 45.0%
(360 ps at 800 ps, 400 ps at 888.9 ps) and the monitor outputs 39.94%
(319.5 ps and 355 ps). Each grade has its own functional-mode constraints,
which take the period and both budgets from one table (``grades.sdc``), and
the scan shift mode is the same for both. The layout is built and repaired
at 800 ps. Every register path, port path and crossing bound is shorter at
800 ps than at 888.9 ps, so the layout that meets the faster grade meets the
slower one too, and only hold is the same in both.

A frame pair still takes 5,632 cycles, so the faster grade completes 221,946
frame pairs a second against 199,751, and a run takes 0.9 of the time.

The figures below come from a trial at 800 ps (run record 222): synthesis
with RVT, LVT and SLVT cells offered, then the layout stages through detailed
placement with scan flip-flops, clock gates, the 5% derates and the setup
uncertainty of 27 ps, on release 2.1's floorplan. Placed timing is at SS on
the placement estimate with ideal clocks.

.. list-table::
   :header-rows: 1

   * - trial
     - figure
   * - synthesis
     - 44,550 cells, 9,352 registers, 6,687 um2 of standard cells; SLVT 10.1%,
       LVT 19.1%, RVT 70.8%
   * - detailed placement
     - 56,795 cells with taps and spares, 8,094 um2, utilization 52.7%;
       SLVT 1.4%, LVT 30.4%, RVT 68.2%
   * - setup at SS, ideal clocks
     - +66.1 ps worst, no end under +66 ps
   * - hold at FF, ideal clocks, before any hold repair
     - -3.9 ps

Worst setup path of each unit on the trial placement (``flow/report_units.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit or path
     - slack (ps)
     - worst path
   * - lanes
     - +66.1
     - ``partial_low`` to ``product``, the multiplier's last adder
   * - FFT
     - +67.7
     - twiddle digits to the real product's upper half
   * - accumulate
     - +69.5
     - the carry chain of the transmit power total
   * - fit
     - +74.7
     - weight to the weighted sum
   * - solver
     - +75.2
     - accumulator read data to the class shift
   * - sequencer, capture
     - +80.5, +87.8
     - result capture, slot control
   * - bank array requests
     - +167.4
     - lane read point to the bank-side address register
   * - bank read
     - +230.0
     - ``u_bank2`` read data through the select to the FFT operand register
   * - accumulator read, write
     - +312.6, +298.6
     - macro data out to ``acc_data``, read enable into the macro
   * - pass-through stages
     - +351.2
     - west stage to middle stage
   * - tap inputs (360 ps)
     - +245.7
     - ``rx_tap_data`` to the west stage
   * - monitor outputs (319.5 ps)
     - +144.0
     - east stage to ``rx_mon_data``
   * - AHB-Lite inputs, outputs
     - +770.9, +512.1
     - on ``hclk``, unchanged by the grade

Timing budget
-------------

Release 2.0 lost 33 ps of its placed slack to the clock tree (skew and the
derate on the unshared branches) and 13 ps more to the hold repair, and got
10 ps back from routing and 7 ps from sign-off's extraction (run record 216).
At 800 ps the units lose more: on the first routed layout the solver lost
50 ps from its placed slack, the FFT and the fit 42 ps and the lanes 35 ps,
and the tree and its repair together took 42 ps (review row T1). The budget
therefore asks each long path for at least 60 ps at placement with ideal
clocks (50 ps lost, 7 ps won back at sign-off, 10 ps kept), and the whole
layout for at least +10 ps at sign-off at SS. The trial's +66.1 ps meets it.

Bank read access cycle. The cycle is 800 ps less 27 ps of uncertainty and
34 ps of setup at the operand register, 739 ps. The macro's clock-to-output
is 218 ps typical, 348.8 ps under the SS derate of 1.60. The select is two
levels (``AO332`` and ``OR3``) with the wire to the farthest bank,
``u_bank2``, 160 ps on the placement estimate. That leaves 230 ps for skew
and the derate on the clock branches. The macro clocks come about 80 ps
ahead of the registers (section Clock plan), which moves the launch earlier
and adds to the margin. Release 2.0 read +367.3 ps at 888.9 ps on the routed
layout, so about +278 ps is expected at 800 ps. The project's bank read check
times the faster grade and asks at least +100 ps at SS on the routed layout
with sign-off's extraction.

Accumulator read-modify-write. A pair's six macro words are read, registered
in ``acc_data``, aligned, added and registered, and written back, each step in
a cycle of its own within the pair's 8/L = 4 cycles. The read (+312.6 ps)
and the write (+298.6 ps) have room. The adders are the limit: the power
totals' carry chain has +69.5 ps.

Multipliers. The lanes' complex multiplier is split into a partial-product
stage and a final adder stage, and the FFT's twiddle multiplier likewise.
The final adder stages end at +66.1 ps and +67.7 ps, the worst paths of the
block. The solver's multiply-accumulate ends at +75.2 ps on the class shift
that follows the accumulator read.

Pass-through. The three stages stand at the west edge, in the middle and at
the east edge, so each carries about 130 um of wire. The stage-to-stage
paths have +351.2 ps.

Ports. The tap inputs leave 440 ps inside the block for the port buffer and
the wire to the west stage, of which 194 ps are used on the placement. The
monitor outputs leave 480.5 ps for the east stage's clock-to-output and the
wire, of which 336 ps are used (+144.0 ps). Both count from the mean clock
arrival at the registers, so the insertion itself takes nothing from them,
but the spread between the reference register and the port register does
(57 ps on the first routed layout), and the minimum input delay of 0 ps
puts about four hold buffers on each tap input, 170 ps at SS. The routed
tap inputs read about +140 ps (review row T2). The slower grade gains the
difference of the budgets, 48.9 ps on the tap inputs and 53.4 ps on the
monitor outputs.

RTL changes
-----------

None. No unit's worst path is under +66 ps on the trial placement, and the
budget above asks +40 ps. A stage added to a multiplier or to the
accumulator's adder would change no latency that the specification fixes,
but it is not needed, and the bank read's three cycles, the pass-through's
three stages and the 5,632-cycle frame pair stay as they are.

Threshold plan
--------------

Synthesis is offered RVT, LVT and SLVT cells and uses SLVT where its own
estimate of a path misses the period otherwise (10.1% of its cells in the
trial). Every layout repair (placement, after the tree, on the global routes
and the hold repair on the routed layout) has SLVT barred and picks between
RVT and LVT, so it keeps or removes SLVT cells and never adds one. In the
trial the placement repairs re-sized about 16,000 cells and left 1.4% SLVT.
LVT is unrestricted. The scan flip-flops of the trial are 94% RVT, and the
clock tree's buffers are LVT (section Clock plan).

The specification allows SLVT on at most 25% of all cells. Every stage that
changes cells (detailed placement, the tree's repair, routing, the hold
repair and the final stage) counts the SLVT cells and fails above 25%, and
the project's cell-share check reports the SLVT, LVT and RVT shares of the
final layout. If setup missed after routing, the next step would be to lift
the bar in the post-route setup repair alone, under the same stage check.

Hold plan
---------

LVT and SLVT cells make the short paths shorter at FF. Release 2.0 repaired
hold to a margin of 10 ps and ended at +9.0 ps at sign-off on a shift path
(finding S35), because sign-off's extraction and its single-corner sessions
read up to 3 ps lower on register paths and about 4 ps lower on port paths.
Release 3.0 therefore repairs to 14 ps in every hold repair (after the tree,
on the global routes and on the routed layout), which keeps 10 ps at
sign-off after those 3 to 4 ps. Input ports lost 5 to 6 ps on the first
routed layout (+9.2 ps at sign-off on ``scan_in[4]`` against +14.0 ps in the
flow, review row T3), because each single-corner session picks its own
reference register for the budgets. The flow's constraints therefore repair
the inputs as if they arrived 6 ps earlier, and sign-off keeps their minimum
delay of 0 ps. The hold repair is offered RVT ``BUFx2`` alone, as before. Release 2.0's tree
stage took 2,323 buffers at 10 ps and 4,710 at 20 ps (section Utilization
budget of release 2.0), so about 2,900 are planned at 14 ps. The first
routed layout at 800 ps held 2,201 (review row T4). If sign-off still reads
under 10 ps, the routed layout's hold repair is run again on sign-off's own
worst ends before the release, not the margin lowered.

Flat chip timing can read a block's inner hold 4 to 6 ps lower than the
block alone. The integration notes give the block's hold figure and that
allowance.

Utilization budget
------------------

The core is 28,415 um2 with 6,882 um2 of macros, so the band of 50 to 55%
allows 7,326 to 8,746 um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - planned (um2)
   * - placed cells with taps, spares, scan and placement repair
     - trial placement, with the 13 spare groups that its grid had dropped
       (review row T5)
     - 8,116
   * - clock tree buffers and larger gates
     - release 2.0 (run record 216)
     - 254
   * - setup repair after the tree
     - release 2.0 took 22
     - 60
   * - hold buffers at 14 ps
     - about 2,900 ``BUFx2`` at 0.073 um2
     - 212
   * - total
     -
     - 8,642 (54.6%)

The total leaves 104 um2 under the band's top. If it does not fit, the spare
count gives first (64 um2 in 38 groups, down to one group in two), then the
setup margin of the placement repair (5% of the period), and the hold margin
last. The outline never grows.

Clock plan
----------

The clock plan of release 2.0 stays. The clock-path slew limit of 75 ps is in
every mode's constraints (both functional grades and shift), 9.4% of the
800 ps period, and the tree is built to it at SS. The tree's cells, buffer
distance, gate sizing and the early macro clocks are as in release 2.0.

Skew for ``clk`` is measured as before, over every register clock pin at SS,
and its target is 40.0 ps, 5% of the 800 ps period (44.4 ps at 888.9 ps).
Release 2.0's tree read 33.6 ps, so the builder's own skew aim of 30 ps
stays.

The port budgets count from the mean clock arrival, so the block's
insertion takes nothing from them. The chip balances the neighbours' clocks
to that mean arrival, which release 2.0 put at 391.9 ps at SS, 288.1 ps at
TT and 229.8 ps at FF. The faster grade keeps the mean ``clk`` arrival at
most 420 ps at SS, under 53% of its period, so that the chip's tree reaches
it as it did for release 2.0. The integration notes give the figures of each
corner.

Spare cells
-----------

The 38 spare groups stay as in release 2.0 (section Spare cells), for
metal-only fixes. The grid's pitch shrinks from the one that the free area
gives until it holds them, because the grid's phase against the macro rows
decides how many points fall outside the macros, and the floorplan check
fails on fewer than 38 groups. The spare flip-flops stay ``DFFHQNx1`` outside the chains.
No ASAP7 scan flip-flop has a reset pin, so a spare's reset is logic in
front of its data input in either case, which the groups' gates provide, as
in release 2.1. A spare in a chain of ``clk`` could not serve an ``hclk``
fix, as release 2.1's did, without putting two clocks in one chain, which
the chains never do. A fix on a spare register is therefore covered by
functional tests, as in release 2.1.

Macro placement
---------------

The macros stay where release 2.1 has them. The bank read keeps +230 ps and
the accumulator's macro paths about +300 ps on the trial placement, so no
path gives a reason to move one.

Release 4.0 four-lane part
==========================

The four-lane part is the same RTL at ``LANES`` = 4. A bin pair takes 2
cycles, so a frame pair takes 4,608 + 512 = 5,120 cycles, and the part
completes 219,727 frame pairs a second at 1.125 GHz and 244,141 at 1.25 GHz
(199,751 and 221,946 with two lanes). The register map, the interrupts,
revision 0x03, every latency, the clocks, the uncertainties and the port
budgets of both grades are those of release 3.0, and the identification
register reports 4. The only change of function is the four-lane schedule
of section Throughput. The two-lane part keeps release 3.0's outline and
pins, and its layout of the same RTL is release 3.1. make builds either part
(``PART=lanes2`` or ``PART=lanes4``).

The four-lane part has a layout and an outline of its own. One layout serves
both grades, built and repaired at 800 ps as in release 3.0. It keeps the pin
sides and the pin order of release 3.0 on every edge, the 21 macros and the
floorplan's regions in their west-to-east order.

Trial
-----

The figures below come from a trial at 800 ps (run record 225): synthesis at
``LANES`` = 4 with RVT, LVT and SLVT cells offered, then the layout stages
through detailed placement with scan flip-flops, clock gates, the 5% derates
and the setup uncertainty of 27 ps, on a trial outline of 441 rows and the
floorplan below. The trial took release 3.0's RTL with the four-lane
schedule not yet in it, which moves no path, and ran with the placement
repair's setup margin at release 3.0's 5% of the period and at 8%. The last
column is the frozen RTL on the fixed outline of 440 rows at 8%. Placed
timing is at SS on the placement estimate with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - trial
     - margin 5%
     - margin 8%
     - RTL freeze, 440 rows, 8%
   * - synthesis
     - 55,419 cells, 11,573 registers, 8,412 um2 of standard cells; SLVT 10.6%, LVT 20.9%, RVT 68.4%
     - as at 5%
     - 55,350 cells, 11,571 registers, 8,405 um2; SLVT 10.4%, LVT 21.2%, RVT 68.4%
   * - detailed placement
     - 67,666 cells with taps and spares, 9,970 um2, utilization 49.5%; SLVT 1.5%, LVT 35.6%
     - 69,731 cells, 10,202 um2, 50.2%; SLVT 1.2%, LVT 38.2%
     - 69,150 cells, 10,132 um2, 50.2%; SLVT 1.2%, LVT 39.3%
   * - setup at SS, ideal clocks
     - +55.9 ps
     - +78.3 ps
     - +74.8 ps
   * - congestion estimate
     - no overflow
     - no overflow
     - no overflow, 12.8% of the routing resource

Worst setup path of each unit on the trial placements
(``flow/report_units.tcl``), with release 3.0's trial (run record 222) beside
them:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit or path (ps)
     - release 3.0 trial
     - 5%
     - 8%
     - RTL freeze
   * - lanes
     - +66.1
     - +59.1
     - +80.4
     - +88.2
   * - FFT
     - +67.7
     - +57.6
     - +82.1
     - +91.9
   * - accumulate
     - +69.5
     - +62.5
     - +86.0
     - +98.6
   * - solver
     - +75.2
     - +57.3
     - +78.3
     - +82.3
   * - fit
     - +74.7
     - +55.9
     - +79.5
     - +74.8
   * - sequencer
     - +80.5
     - +63.2
     - +81.5
     - +96.0
   * - capture
     - +87.8
     - +130.9
     - +151.9
     - +147.6
   * - bank array requests
     - +167.4
     - +150.6
     - +195.7
     - +162.1
   * - bank read
     - +230.0
     - +203.9
     - +206.0
     - +207.1
   * - accumulator read, read enable
     - +312.6, +298.6
     - +320.7, +280.2
     - +320.7, +300.1
     - +301.0, +314.8
   * - pass-through stages
     - +351.2
     - +318.6
     - +318.6
     - +365.2
   * - tap inputs (360 ps)
     - +245.7
     - +281.4
     - +281.4
     - +290.6
   * - monitor outputs (319.5 ps)
     - +144.0
     - +94.7
     - +107.5
     - +110.4
   * - AHB-Lite inputs, outputs
     - +770.9, +512.1
     - +770.5, +510.8
     - +770.5, +514.4
     - +771.6, +509.0

The same multipliers bind as in release 3.0 (the fit's regression products,
the solver's multiply-accumulate and angle steps, the FFT's twiddle product
and the lanes' partial products). At the 5% margin they all end within 7 ps
of each other, 7 to 19 ps below release 3.0's trial, because the placement
repair stops at its margin of 40 ps and nothing pushed these paths further.
At 8% the repair lifts every unit above +78 ps for 232 um2 of larger cells,
2.3% of the placed area. The bank read loses 23 ps to the four lanes' loads
(below), and the monitor outputs 30 to 50 ps to the longer die.

Timing budget
-------------

Release 3.0 lost 31.8 ps from its placed slack to sign-off (+63.7 ps placed,
+31.9 ps at sign-off at SS, run records 223 and 224), inside the 50 ps that
its budget allowed. The four-lane die is 8.8% wider and 8.8% taller than
release 3.0's (295.488 x 123.120 um against 271.512 x 113.130 um), with 24%
more registers, so the tree is longer and the hold repair larger. The budget
of release 3.0 therefore stays: every long path at least +60 ps at placement
with ideal clocks, and the whole layout at least +10 ps at sign-off at SS.
The placement repair aims at 8% of the period (64 ps), so that the repair
itself holds every path above the ask. The frozen RTL on the fixed outline
meets it with +74.8 ps.

Bank read access cycle. The four lanes' operand registers read banks 0 to 3,
so each spectra bank's read data now drives the FFT's select and four lane
selects, 23.3 fF on the trial against about 16 fF at two lanes. The cycle is
800 ps less 27 ps of uncertainty and 32 ps of setup, 741 ps. The macro's
clock-to-output is 348.8 ps at that load under the SS derate, and the two
select levels with their wire take about 185 ps, which leaves +207.1 ps at
RTL freeze (+230.0 ps in release 3.0's trial). The worst bank read runs from ``u_bank3``, whose read data carries
22.16 fF, into the FFT's operand register, so it is neither the farthest
bank's path nor a lane's. On the first routed layout it keeps +255.7 ps
(run record 225). The macro clocks come about 80 ps ahead of the registers
(section Clock plan of release 2.0), which adds to it. The
project's bank read check asks at least +100 ps at SS on the routed layout
with sign-off's extraction.

Accumulator read-modify-write. A pair arrives every 2 cycles and the sets
alternate by ``p mod 2``, so each set's six macros take one read and one
write every 4 cycles, and the phase macro an access in every cycle (section
Accumulator gives the slots). A pair's word is read, aligned, added and
written back, each step in a cycle of its own, and the same word is read
again only in the next frame pair, ``P - 5`` = 5,115 cycles after its write
when the blocks arrive in time. The macro's read data (+301.0 ps) and its
read enable (+314.8 ps) have room, and the adders end at +98.6 ps.

Pass-through. The three stages are placed where the placer puts them, not at
the west edge, the middle and the east edge of the core. On the frozen RTL's
placement their registers sit at a median x of 7.5, 62.9 and 157.8 um, much
as release 3.0's did (8.5, 130.2 and 171.2 um), so the last stage drives the
longest wire, to the monitor outputs on the east edge. The timing holds
wherever they stand: the stage-to-stage paths have +365.2 ps, and the
monitor outputs +110.4 ps against their 319.5 ps budget at 800 ps, both at
placement. No placement constraint is added for them.

Ports. The tap inputs read +290.6 ps at placement and +86.3 ps on the first
routed layout at 800 ps, where each of the 130 tap inputs runs through 6 to
8 buffers in series, 980 in all, the input buffer and the hold repair's (run
record 225). The figure was not measured again on the layout of the mended
RTL, whose port budgets pass at sign-off (run record 226). As in release 3.0 (review row T2), the clock insertion takes the
difference. The budget counts from a reference register's arrival, the tap
registers' own clock differs from it, and the minimum input delay of 0 ps
puts the hold buffers on the inputs. The AHB-Lite ports are on ``hclk`` and
unchanged.

RTL changes and RTL freeze
--------------------------

The four-lane schedule (section Mirror phase boundary) and the assertions'
hold-off until their domain's reset has acted once. No pipeline stage is
added. No unit's worst path is under +74 ps on the frozen RTL's placement,
and the bank read's three cycles, the pass-through's three stages and the
5,120-cycle frame pair stay as they are. The four-lane RTL is frozen at the
commit that added the assertions' hold-off, with the outline below.

Outline
-------

The outline is a rectangle of 2.4:1 with its long side east-west, sized for
52% utilization: standard cells, hold buffers, spare groups and macros over
the core. It comes from the frozen RTL placed on the trial outline.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - planned (um2)
   * - placed cells with taps, spares, scan and placement repair at 8%
     - frozen RTL on the trial outline of 441 rows
     - 10,085
   * - clock tree buffers and larger gates
     - release 2.0's 254 um2 (run record 216), times 1.24 for the registers
     - 315
   * - setup repair after the tree
     - release 3.0's planned 60 um2, times 1.24
     - 75
   * - hold buffers at 14 ps
     - release 3.0's 2,683 ``BUFx2`` times 1.24, about 3,320 at 0.073 um2
     - 242
   * - standard cells in all
     -
     - 10,717
   * - macros
     - 8 + 12 + 1
     - 6,882

The core is (10,717 + 6,882) / 0.52 = 33,844 um2, 118.75 um high at 2.4:1,
or 439.8 rows of 0.27 um. It takes 440 rows: 118.800 x 285.120 um, 33,872
um2. With the margins of 2.16 um north and south and 5.184 um east and west
the die is 295.488 x 123.120 um, 36,380.5 um2, and it never grows after RTL
freeze. The band of 50 to 55% allows 10,054 to 11,748 um2 of standard cells,
and the floorplan check holds the placed layout to it, sign-off's
utilization goal the routed one. The
frozen RTL placed on the outline takes 10,131.8 um2 (50.2%), only 77 um2
above the floor. At the placement repair's 5% margin the same RTL placed at
50.0% (10,061.8 um2, +64.3 ps), 8 um2 above it. With the tree and the
repairs the plan reads 52.1% at the end, 984 um2 under the top, and the
first routed layout read 51.99% (run record 225).

Every fallback lowers the area, so the fallbacks apply to a routed layout
over 55% alone: the spare count gives first, then the placement repair's
margin, and the hold margin last, and none of them takes the layout under
50%. Only the outline could answer a placement under the floor, and the
outline is fixed, so nothing that lowers the area is taken for it.

Floorplan
---------

The regions keep release 3.0's order from west to east. The datapath takes
the two added lanes and grows from 65 to 80 um of the nominal 266.4 um core,
so the accumulator field and the east strip move east. The scripts give the
regions at the nominal width (``FLOW_REGIONS``) and scale them to the core
(a factor of 1.0703). The regions place the macros only. The last column
names the logic that the data flow puts near each region, and the placer
decides where it goes:

.. list-table::
   :header-rows: 1

   * - region
     - nominal x (um)
     - x on the core (um)
     - macros
     - logic near it
   * - west strip
     - 0 to 15
     - 0 to 16.1
     - none
     - tap input registers, capture, first pass-through stage
   * - bank field
     - 15 to 65
     - 16.1 to 69.6
     - raw banks 4 to 7 west, spectra banks 0 to 3 east, facing pairs
     - bank-side registers, operand selects, most of the FFT's registers
   * - datapath
     - 65 to 145
     - 69.6 to 155.2
     - none
     - the four lanes, operand registers
   * - accumulator field
     - 145 to 215
     - 155.2 to 230.1
     - sets 0 and 1 in three facing pairs each
     - accumulate adders, solver
   * - east strip
     - 215 to 266.4
     - 230.1 to 285.1
     - phase macro
     - fit, sequencer, slave and crossings

The lanes sit between the spectra banks that feed them and the accumulator
field that they write, so each lane's operand bus runs east from banks 0 to 3
and its twelve sums run east into the accumulate adders. The macros are
placed as in release 3.0, from the data flow: facing pairs with their pin
edges towards an 8 um channel for the bank-side registers, 1.08 um halos,
the raw banks west of the spectra banks, set 0 on the north edge and set 1
on the south edge, and the phase macro on the north edge one channel east of
the accumulator field, pins facing it. The band between the north and south
rows carries the capture writes and the pass-through. On the fixed outline
the spectra banks' channel lies at x = 57.4 to 65.4 um, the accumulator
macros from 160.9 to 237.2 um and the phase macro from 245.2 to 261.9 um (die
coordinates).

The cells are placed by the placer's own density target over the whole
core, so on the frozen RTL's placement the densities read 23% in the west
strip, 47% in the bank field (the bank-side registers, the operand selects
and the FFT's registers), 38% in the datapath, 52% in the accumulator field
and 33% in the east strip, after global placement. 77% of the FFT's
registers are placed in the bank field, at the banks that they read and
write, rather than in the datapath.

The pins keep their sides and their order from release 3.0 (interface
document, pin table). The tap inputs and the monitor outputs span the middle
half of the west and east edges at the same heights. ``clk`` and ``rst_n``
enter on the south edge under the middle of the datapath region, and
``hclk``, ``hresetn``, the AHB-Lite, ``irq`` and scan pins on the south edge
of the east strip, from 2 um east of the last south macro to 2 um short of
the core corner. Only the positions change with the outline.

Threshold plan
--------------

As in release 3.0: synthesis is offered SLVT and uses it where its estimate
misses otherwise (10.6% of its cells at four lanes), every layout repair has
SLVT barred, every stage that changes cells fails above 25% SLVT, and the
project's cell-share check reports the final shares. The frozen RTL's
placement left 1.2% SLVT and 39.3% LVT, since the 8% margin swaps more
cells to LVT.

Hold plan
---------

The hold margin stays 14 ps in every hold repair, and the inputs are repaired
as if they arrived 6 ps earlier, as in release 3.0, which kept +13.1 ps at
FF at sign-off. About 3,320 ``BUFx2`` hold buffers are planned. The margin is
kept to sign-off: if sign-off reads under 10 ps, the routed layout's hold
repair is run again on sign-off's worst ends, not the margin lowered.

Clock plan
----------

Release 3.0's clock plan stays: the clock-path slew limit of 75 ps in every
mode's constraints, built to at SS, the tree's cells, buffer distance and
gate sizing, and the early macro clocks. Skew over every ``clk`` register
clock pin at SS has the target 40.0 ps (5% of 800 ps). The first routed
layout at four lanes read a spread of 38.7 ps (run record 225), and the
layout of the mended RTL reads 35.2 ps (run record 226).

The mean ``clk`` arrival at SS stays at most 420 ps, against 350.6 ps in
release 3.0. One buffer level more on the longest branches, about 25 ps,
was expected, for a mean of about 375 ps. The first routed layout read
418.7 ps at sign-off, at the bar, and its worst register latency was 480 ps on a
branch of 17 levels (run record 225). The layout of the mended RTL, with the
same flow and tree settings, reads 365.4 ps at sign-off (run record 226).
The bar stays 420 ps, and sign-off's figure judges it.

Spare cells
-----------

The spare groups of release 3.0 stay, at about 1% of the synthesized cells:
553 cells of 55,350 give 46 groups of twelve cells and a tie. The grid's
pitch shrinks until it holds them (48 groups at 22.8 um on the fixed
outline), and the floorplan check fails on fewer than 46.
