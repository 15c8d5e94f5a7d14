================================
Ladyfish-XENG: specification
================================

The slice ``xeng`` turns each snapshot of an 8x8 dual-polarization array
into 256 beam powers and integrates them for four frequency channels. Each
grid row is transformed by a zero-padded 16-point FFT, transposed through two
SRAMs, and each grid column is transformed the same way. For every beam the
power ``|X|^2 + |Y|^2`` is added into 32-bit saturating accumulators held in
eight SRAMs. One set of four accumulator SRAMs integrates while the other is
read out and cleared. At ``LANES`` = 4 the slice accepts one snapshot every
64 cycles of the 133 MHz core clock, indefinitely.

What is seen at the ports and registers is in the interface document. This
document fixes the arithmetic, the units and their schedule, the memories,
and the floorplan and clocking that the flow implements.

Arithmetic
==========

All values are two's complement integers. ``rnd(v, s)`` is
``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1``, that is an arithmetic shift
right by ``s`` with rounding half up, applied to each component of a complex
value. No other rounding, truncation or saturation happens inside the
transforms; every intermediate width below holds its full range.

Zero-padded 16-point transform
------------------------------

Both engines compute ``Z[k] = sum(a[n] * W16^(n*k), n = 0..7)`` for
``k = 0..15``, with ``W16 = exp(-2*pi*i/16)``, as two 8-point transforms. The
even bins are the 8-point transform of the inputs, the odd bins that of the
inputs times ``W16^n``. A parameter ``F`` gives the fractional bits carried
inside.

1. Scale and pre-twiddle, for ``n = 0..7``::

     e[n] = a[n] * 2^F
     o[n] = rnd(a[n] * T[n], 8 - F)

   where the complex product is ``(ar*tr - ai*ti, ar*ti + ai*tr)`` and
   ``T[n] = (tr, ti)`` is

   ===  ====  ====  ====  ====  ====  ====  ====  ====
   n    0     1     2     3     4     5     6     7
   ===  ====  ====  ====  ====  ====  ====  ====  ====
   tr   256   237   181   98    0     -98   -181  -237
   ti   0     -98   -181  -237  -256  -237  -181  -98
   ===  ====  ====  ====  ====  ====  ====  ====  ====

   For ``n`` = 0 and 4 the product is exact, so those need no multiplier.

2. 8-point transform of ``v`` (``v`` is ``e``, then ``o``), by decimation in
   frequency. First stage, for ``n = 0..3``::

     s[n] = v[n] + v[n+4]
     t[n] = v[n] - v[n+4]
     u[0] = t[0]
     u[1] = (rnd(181 * (t1r + t1i), 8), rnd(181 * (t1i - t1r), 8))
     u[2] = (t2i, -t2r)
     u[3] = (rnd(181 * (t3i - t3r), 8), rnd(181 * (-t3r - t3i), 8))

   Then the same 4-point transform of ``s`` and of ``u``. For a block
   ``g[0..3]``::

     p0 = g[0] + g[2]
     p1 = g[1] + g[3]
     q0 = g[0] - g[2]
     q1 = (dI, -dR)  with d = g[1] - g[3]
     G[0] = p0 + p1
     G[1] = q0 + q1
     G[2] = p0 - p1
     G[3] = q0 - q1

   The 8-point result is ``V[2m] = S[m]`` and ``V[2m+1] = U[m]`` for
   ``m = 0..3``, where ``S`` and ``U`` are the 4-point results of ``s`` and
   ``u``.

3. Output: ``Z[2m] = rnd(E[m], F)`` and ``Z[2m+1] = rnd(O[m], F)`` for
   ``m = 0..7``, where ``E`` and ``O`` are the 8-point results of ``e`` and
   ``o``.

The constants are ``round(256 cos(pi/8)) = 237``, ``round(256 sin(pi/8)) =
98`` and ``round(256 / sqrt(2)) = 181``.

Row and column engines
----------------------

.. list-table::
   :header-rows: 1

   * - Engine
     - Inputs ``a[n]``
     - ``F``
     - Output
     - Range of each output component
     - Error against an exact FFT of the same inputs
   * - row
     - element column ``n`` of one grid row and polarization, 4-bit
     - 4
     - 8-bit, bin ``kx``
     - within +-92
     - below 1.0
   * - column
     - row ``n``'s 8-bit value at one ``kx`` and polarization
     - 3
     - 12-bit, bin ``ky``
     - within +-1,044
     - below 2.0

The ranges follow from ``|a[n]| <= 8 sqrt(2)`` (row) and ``92 sqrt(2)``
(column), eight inputs, and the error bound, so neither output needs
saturation. The error bounds are worked out in the reference model's check
by adding each rounding's half LSB through its fixed gain: 0.88 for the
row engine, and 1.79 for the column engine on any output that the row
engine can give (2.07 over the whole +-92 input range, which the row engine
never reaches). Random inputs give 0.72 and 1.01.

Beam power
----------

``P = Xr^2 + Xi^2 + Yr^2 + Yi^2`` of the two polarizations' column outputs.
``|X|`` is at most ``8 * 92 sqrt(2) + 2 sqrt(2)``, about 1,044, so
``P`` is below ``2^22``. Real snapshots give at most ``2^20`` (every sample
``-8-8j``). The accumulators add ``P`` and saturate at
``2^32 - 1``.

Sizing
======

``LANES`` was set from the first synthesis of the full RTL at both sizes
(run record 01). Both come out well above the 30,000 placed cells that the
statement of work estimates, and two lanes are the nearer.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Logic cells
     - Flops
     - Scan-inserted area (um^2)
     - Placed cells, estimated
   * - 4
     - 38,467
     - 4,766
     - 647,211
     - 47,000 to 49,000
   * - 2
     - 31,560
     - 4,052
     - 539,822
     - 39,000 to 41,000

The block is therefore delivered at ``LANES`` = 2: one snapshot every 128
cycles, and a latency ``L`` of at most 160 cycles. The specification's
throughput and latency goals at two lanes are one snapshot every 128
cycles, sustained, and 160 cycles from the last input beat to the last
accumulator write without backpressure; both are met (the bench measures
128 and 155 cycles in run 25's sign-off). Four lanes remain buildable with
the same RTL.

Units and schedule
==================

``LANES`` (4 planned, 2 accepted) sets the folding. ``STEP = 4 / LANES`` is
the number of cycles that each step below takes. Every unit after the
ingress runs on a fixed schedule with no stall, so the pipeline latency
``L`` is a constant.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work at ``LANES`` = 4
   * - Ingress
     - ``xeng_ingress``
     - checks framing, runs the integration state, tags each processed
       snapshot, hands over one row pair (X and Y beats) per 8 cycles
   * - Row engine
     - ``xeng_row_fft``
     - 16 zero-padded transforms per snapshot; writes bins ``2j`` and
       ``2j+1`` of a row (X and Y) in each cycle
   * - Transpose
     - ``xeng_transpose``
     - two banks, two writes and two reads per cycle, read steering
   * - Column engine
     - ``xeng_col_fft``
     - 32 transforms per snapshot, one column (X and Y) per 4 cycles,
       ``LANES`` beams per cycle
   * - Power
     - ``xeng_power``, one per lane
     - ``P`` of one beam per cycle
   * - Accumulator lane
     - ``xeng_lane``, one per lane
     - read, saturating add, write of one beam per cycle
   * - Readout
     - ``xeng_readout``
     - due time, read and clear of the idle set, output stream
   * - Registers
     - ``xeng_regs``
     - APB3 slave, crossing, core-domain registers

The wrappers hold every kit cell: ``xeng_sram_2p``, ``xeng_clock_gate``,
``xeng_sync`` and ``xeng_reset_sync``. ``xeng_dft16z`` is the transform of
the section above, parameterised by input width and ``F``, shared by both
engines.

Internal interfaces
-------------------

A snapshot's tag is ``{set, channel[1:0], write}``, where ``write`` is high
when the snapshot's accumulator writes are allowed (channel enabled in its
integration, no framing error). The tag is final with row 7 and travels with
the data. A transpose word packs one grid point as ``{Yi, Yr, Xi, Xr}``, 8
bits each, ``Xr`` in bits [7:0].

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Timing
   * - ingress, row engine
     - ``row_valid``, ``row_index[2:0]``, ``row_x[63:0]``, ``row_y[63:0]``,
       ``row_tag[3:0]``
     - one-cycle pulse, at least ``8*STEP`` cycles apart; the beats as they
       arrived
   * - row engine, transpose
     - ``tw_valid``, ``tw_row[2:0]``, ``tw_pair[2:0]`` (``j``),
       ``tw_even[31:0]`` (bin ``2j``), ``tw_odd[31:0]`` (bin ``2j+1``),
       ``tw_tag``
     - ``j`` = 0 to 7, one every ``STEP`` cycles, the first 6 cycles after
       ``row_valid``
   * - transpose, column engine
     - ``cr_valid``, ``cr_kx[3:0]``, ``cr_pair[1:0]`` (``i``), ``cr_lo``
       (row ``2i``), ``cr_hi`` (row ``2i+1``), ``cr_tag``
     - ``kx`` = 0 to 15, ``i`` = 0 to 3, one pair every ``STEP`` cycles
   * - column engine, power
     - ``cb_valid``, ``cb_kx[3:0]``, ``cb_ky[3:0]`` (bin of lane 0), for
       each lane ``l``: ``X`` and ``Y`` of bin ``cb_ky + l``, ``cb_tag``
     - ``16 / LANES`` cycles per column
   * - power, lane ``l``
     - ``pw_valid``, ``pw_kx``, ``pw_ky``, ``pw_power[21:0]``, ``pw_tag``
     - one beam per cycle

Transpose
---------

Grid point (row ``r``, bin ``kx``) goes to bank ``r[0] ^ kx[0]`` at address
``{0, buffer, r[2:0], kx[3:1]}``. The row engine's two words of one cycle
(bins ``2j`` and ``2j+1``) go to different banks, and so do the column
engine's two reads (rows ``2i`` and ``2i+1``). Processed snapshots use
buffers 0 and 1 in turn. Port A of each bank is written, port B is read.

Reads of a snapshot start one ``STEP`` after the first write of its row 7.
Column ``kx`` then reads pair ``i`` at ``(4 kx + i) * STEP`` cycles after
the start. A read can never reach a word before it is written, because the
row engine writes two bins per step and the column engine reads one column
per four steps. The next write to the same buffer comes at least
``8 * STEP`` cycles after the last read, because rows are at least
``8 * STEP`` apart and a whole snapshot lies between.

Each bank's output is registered, then steered: ``cr_lo`` is bank
``kx[0]``, ``cr_hi`` bank ``!kx[0]``, registered again. This steering has no
idle slot, since both banks read in every step.

Accumulators
------------

SRAM ``l`` (0 to 3) of set ``s`` is ``u_acc_s<s>_l<l>``. Beam
``(kx, ky)`` of channel ``c`` lives in SRAM ``ky[1:0]`` at address
``{c, kx, ky[3:2]}``. Port A reads (accumulation or readout), port B writes
(sum, clear or initialisation). At ``LANES`` = 4 lane ``l`` owns SRAM ``l``
of both sets. At ``LANES`` = 2 lane ``l`` owns SRAMs ``l`` and ``l + 2``;
its beams have ``ky[0] = l``.

A lane reads port A at cycle ``t``, registers the SRAM output at ``t+1``,
adds the low 11 bits at ``t+2``, registers the saturated sum at ``t+3`` and
writes it through port B at ``t+4``. The add is split because the SRAM's
clock-to-output leaves too little of the cycle for a 32-bit carry. A beam of one channel is touched once per snapshot and snapshots
are at least 64 cycles apart, so no read meets a pending write.

After ``rst_n`` the initialisation sweep writes zero to all 256 addresses of
all eight SRAMs through port B, one address per cycle, and the stream input
stays closed until it ends.

Readout
-------

The readout keeps up to two closed integrations in closing order, each with
its set and its ``CH_EN`` (interface, "Readout timing"). It finds ``W``
without a latency constant. For each set it counts the processed snapshots
between their first row pair and lane 0's end-of-snapshot pulse, which
comes at the write slot of each snapshot's last beam whether that beam
writes or not. Once a set is closed and its count is zero, a counter runs
16 cycles to ``D``, and the first read is issued four cycles earlier so
that the word is on the port at ``D``.

Words are read in order through port A of the set's four accumulator SRAMs.
Word ``w`` of frequency channel ``c`` is in SRAM ``w[1:0]`` at address
``{c, w[7:2]}``, so each SRAM is read every fourth cycle. The RTL calls this
SRAM index the bank (``read_bank``, ``stage2_bank``). The floorplan's
channels C1 and C2, the rows of logic between the SRAM strips (floorplan,
"Strip stack"), are called stack channels here, to keep them apart from
frequency channels. A word read in cycle ``t`` moves as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
     - Registers loaded at the end of the cycle
   * - ``t``
     - port A read
     - ``stage1_*``
   * - ``t+1``
     - SRAM output
     - the SRAM output registers in the stack channels, ``stage2_*``, and
       each stack channel's copy of the set and ``w[1]``
       (``g_channel[c].select``)
   * - ``t+2``
     - each stack channel picks one of its four words and registers it at
       its east end, and port B clears the address
     - ``g_channel[c].data``, ``stage3_*``
   * - ``t+3``
     - ``w[0]`` picks one of the two stack channels' words
     - the first free entry of the output queue (``entry``)
   * - ``t+4``
     - the word is on ``m_axis`` if no older word is waiting
     -

Stack channel C1 holds SRAMs 0 and 2 of both sets and is served by
``g_channel[0]``. Stack channel C2 holds SRAMs 1 and 3 and is served by
``g_channel[1]``. Every path from an SRAM output register therefore ends in
a register of its own stack channel, and only registered words leave a
stack channel for the queue in the east corridor. The clear stays two
cycles after the read, because by then the word is held in the SRAM output
register and is taken into the stack channel's register at the same edge
as the clear is written.

The select copies of both stack channels, ``stage2_set`` and
``stage2_bank[1]`` all take the same stage 1 values in the same cycle, and
Yosys merges equal flops unless the flop cells themselves carry ``keep``.
The attribute therefore stands on the ``always_ff`` blocks of the first two
stages and of the select copies, which puts it on every flop that they
infer. Set on the variables alone, it keeps only the nets, and the flops
are merged. The synthesis netlist of run 13 holds the six flops apart: ``g_channel[0].select[1:0]``,
``g_channel[1].select[1:0]``, and ``stage2_set`` and ``stage2_bank[1]``
under their port names ``clear_set`` and ``clear_bank[1]``. Its placement
puts each pair of select copies in its own stack channel. A merge would not
show in equivalence checking, so the flop count of the synthesized netlist
is the check.

The output queue has five entries and shifts toward a fixed head. Entry 0
is the port register, so ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` come from its flops and ``m_axis_tvalid`` from
``queue_valid[0]``, with nothing but buffers between them and the ports. A
pop moves every entry one place forward, and an arriving word takes the
first free entry. The next contents are formed both with and without a
pop, and ``m_axis_tready`` only selects one of them, since it arrives late
in the cycle. A read is issued only when the words in the queue and the
reads in the three stages ahead of it leave an entry free. ``m_axis_tready``
is not used for this either, so at full rate the queue holds the word on
the port and three reads are in flight. With four entries the readout would
give four words in every five cycles.

Readouts take the read side one at a time, but their words can share the
stages and the queue. A readout starts its reads when it is due (its
counter has reached the value for ``D - 5``) and the read side is idle or
is issuing the previous readout's last read. Its first read can therefore
follow that last read in the next cycle. The closing order moves on at this
start, not when the previous set is freed. Every word carries its own set,
its ``m_axis_tlast`` and a mark on the readout's last word
(``final_word``), and each clear uses the set of its own word. A set is
free from the cycle after its marked word is accepted (interface,
"Sets"). An integration without frames never enters the closing order and
frees its set at ``D``.

This gives the start rules of the interface. Let the previous readout's
last word be accepted in cycle ``a``.

* If ``a`` is before ``D``, the previous readout issued its last read by
  ``a - 4`` and has at most four words left in the stages and the queue at
  ``D - 4``. The first read at ``D - 4`` finds the read side and an entry
  free, and the first word is on the port exactly at ``D``. With
  ``a = D - 3``, for example, the port is idle in ``D - 2`` and ``D - 1``.
* If ``a`` is ``D`` or later, the first word is on the port in cycle
  ``a + 1`` under any pattern of ``m_axis_tready``, so ``m_axis_tvalid``
  stays high from one readout into the next. Its read waits only for the
  previous last read, issued by ``a - 4``, and for a free entry, which it
  gets once four older words are left, so it is issued by ``a - 3``. The
  interface allows up to four cycles here.

A core reset drops the readout at once. Every register of ``xeng_readout``
has an asynchronous reset, so the sets' busy flags, enables and counters,
the closing order, the read side, the valid bits of all three stages, the
select copies, the stack channels' words and the queue are cleared as
``rst_n`` asserts. ``m_axis_tvalid`` falls with it, the words in flight are
never sent, and both closed integrations are lost. A read or clear in
flight is cut short inside its cycle. During the reset every port B is
enabled for the sweep with address 0 and zero data, and a clear also writes
zero, so whatever an SRAM of the closed set takes at that edge is zero.
The sweep then writes zero to every address of all eight SRAMs, and the
first frame after the reset belongs to the first integration that closes
after the sweep.

This schedule was changed after RTL freeze. The sign-off of run 12c (run
record 12, "12c: the ECO without the split") missed setup by 0.797 ns at 34
endpoints, all in the readout's queue. Until then a single 32-bit 8:1
selection of the registered words fed the queue directly, with its select
(``stage2_set``, ``stage2_bank``) shared with the clear ports. Each word and
its select crossed the mouth of stack channel C1 and fanned out to the
queue in one cycle. The extra stage moves the first read one cycle earlier,
so the port timing of the interface document is unchanged. The change is
in the base revision's RTL, not in an ECO patch, and the blanking revision
builds on the base. Both revisions therefore carry this readout, and the
earlier schedule (four entries, first read at ``D - 3``) is no longer
built.

Latency
-------

Cycle 0 is the acceptance of a snapshot's last beat, with no backpressure.
The figures are the RTL's stage latencies; ``L`` is the sum.

.. list-table::
   :header-rows: 1

   * - Step
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - ingress register to ``row_valid`` of row 7
     - 1
     - 1
   * - row engine to the first write of row 7
     - 6
     - 6
   * - column reads, from one step after that write
     - 64
     - 128
   * - last read to the last pair at the column engine (SRAM, output
       register, steering)
     - 3
     - 3
   * - column engine tail and the last column's outputs
     - 8
     - 11
   * - power
     - 2
     - 2
   * - read, add in two halves, write
     - 4
     - 4
   * - ``L``
     - 88
     - 155

Both are within the bounds (96 and 160). An integration that closes by
count closes with its last beat, so ``C`` comes before ``W`` and its
readout's first word follows ``W`` by exactly 16 cycles when no other
readout is in progress. One closed by clearing ``ENABLE`` after ``W``
starts 16 cycles after the close instead (interface, "Readout timing").

Throughput
----------

A snapshot takes ``64 * STEP`` cycles of input. An integration of ``N``
snapshots therefore lasts ``64 STEP N`` cycles, and its readout of
``256 * channels`` words must end before the integration after next needs
the set. With four channels this needs ``64 STEP N >= 1024 + L + 16 + 8``,
which is ``N >= 18`` at four lanes and ``N >= 10`` at two. The sustained
testbench run uses ``N`` = 20. A
shorter integration is legal and holds beat 0 of the next integration's
first snapshot until its set is free.

APB crossing
============

The registers live in the core domain. The APB side decodes the address,
answers reserved and unmapped offsets itself, and carries every other
access to the core by a four-phase handshake.

* The APB side loads the address, write data and write flag into holding
  registers, which have no reset, and raises ``req``. It starts a request
  only when the synchronised ``ack`` and the synchronised core-reset flag
  are both low.
* The core side synchronises ``req`` with two flops that reset to one, and
  acts on a rise of the synchronised value only, so a request already high
  when the core leaves reset is ignored. It performs the access, holds the
  read data in a register without reset, so that ``rst_n`` cannot change
  it while the APB side takes it, and raises ``ack``, and lowers ``ack``
  when ``req`` falls.
* The APB side ends the access with ``apb_pready`` when it sees ``ack``
  high, taking the held read data (a qualified crossing), lowers ``req``
  and waits for ``ack`` low before the next request.
* The core-reset flag is set at once by ``rst_n`` through a reset
  synchroniser in the ``pclk`` domain, and then passes through ``xeng_sync``
  before any APB logic reads it. That ``xeng_sync`` has no reset, so a
  ``presetn`` that ends together with ``rst_n`` cannot clear the flag while
  the core is still in reset. A request pending while the synchronised
  flag is high ends with ``apb_pslverr``. The ``ack`` synchroniser resets
  to one, so after ``presetn`` no request starts until the core has
  lowered ``ack``.

The minimum ``rst_n`` of 5 ``pclk`` periods covers the flag's reset
synchroniser (2), its ``xeng_sync`` (2) and the edge at which the pending
access is ended (1).

Resets and test
===============

``rst_n`` and ``presetn`` each go through ``xeng_reset_sync`` in their own
domain (asynchronous assertion, release after two edges). In test mode the
reset synchronisers are bypassed, so the reset pins reach the flops
directly, and the clock gates are transparent. The SRAM enables are held off
in test mode.

Every flop is a scan flop. The 8 chains are balanced, and the ``pclk`` flops
form one chain of their own. No chain ends on the first stage of a
synchroniser.

Clock gates (``xeng_clock_gate``, ``sg13g2_slgcp_1``) stop the row engine,
column engine and power lanes, and the readout, while they have no work, and
the APB holding registers except when a request starts. Each accumulator
SRAM's output registers (``acc_q``) load only in the cycle after a read of
that SRAM, the cycle in which its word is valid.

Blanking revision
=================

The blanking revision (variant ``xeng-blank``) adds the RFI group's
blanking statistic in one new unit, ``xeng_blank``. It sums the input power
of each processed snapshot, compares it with a multiple of that channel's
running average and, on a hit, clears the write bit of the snapshot's tag,
so that no lane reads or writes any beam of it. It also counts the hits of
each channel in each integration. The statistic is off after ``rst_n``.
Whether it is on or off, it never changes ``s_axis_tready``, the timing of
the output stream, the pipeline latency ``L`` or the snapshot rate. With
``ON`` = 0 the revision behaves exactly like the base on both streams and
at the base's own offsets (0x000 to 0x010 and every unmapped offset). The
offsets that the base reserves now hold the blanking registers, which
differ from the base in the ways that the interface lists ("Blanking
registers"). The ports and the outline are those of the base.

Snapshot power
--------------

The power of a processed snapshot is the sum of ``re^2 + im^2`` over its
128 four-bit complex samples (16 beats of 8 elements), taken from the
ingress's beat register as the row engine gets them::

  P = sum(re[b][e]^2 + im[b][e]^2, b = 0..15, e = 0..7)

``P`` is exact and lies between 0 and 16,384 (every sample ``-8-8j``), so
it is held in 15 bits. One beat gives at most 1,024 (11 bits).

Decided snapshots
-----------------

Only a decided snapshot can be a hit, and only a decided snapshot changes a
running average or a count. A processed snapshot is decided when all of
these hold:

* ``ON`` was 1 in the cycle in which its beat 0 was accepted,
* it has no framing error,
* no restart has cancelled it.

Discarded snapshots and processed snapshots that are not decided change
nothing in the unit. A snapshot of a channel that its integration does not
enable is decided as usual. Snapshots are decided one at a time in the
order of the input, and each one sees the state that the decided snapshots
before it left, however closely its beat 0 follows the previous snapshot
(see "Schedule").

``ON`` and ``MULT`` are taken in the cycle in which beat 0 is accepted, so a
write performed in that cycle acts from the next snapshot. A later write of
``MULT`` changes neither the hit nor the clipped entry of a snapshot in
flight. Clearing ``ON`` stops the statistic from the next beat 0, and a
snapshot that saw ``ON`` = 1 at its beat 0 is still decided.

A restart is a write that sets ``ON`` from 0 to 1. Performed in core cycle
``t``, it clears ``S`` and ``W`` of all four channels at the end of ``t``
and cancels every snapshot whose beat 0 was accepted in cycle ``t`` or
earlier and whose update cycle (cycle 4, see "Schedule") is ``t`` or later.
A cancelled snapshot is handled as if ``ON`` had been 0 at its beat 0. It is
not a hit, it is not counted and its accumulator writes are those of the
base. After a restart every channel therefore starts a new warm-up, also
when the restart meets an update in the same cycle. A restart leaves the
counts alone.

Running average
---------------

Each channel ``c`` keeps ``S[c]``, 19 bits, which is 16 times its running
average, and a warm-up count ``W[c]`` from 0 to 16. Both are zero after
``rst_n`` and after a restart. A decided snapshot of channel ``c`` updates
them at the end of its update cycle. ``S`` and ``W`` on the right are the
values before the update, ``MULT`` is the value taken at beat 0, and the
divisions round down.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - ``S[c]`` becomes
     - ``W[c]`` becomes
   * - ``W[c]`` below 16
     - ``S + P``
     - ``W + 1``
   * - ``W[c]`` = 16, not a hit
     - ``S - floor(S / 16) + P``
     - 16
   * - ``W[c]`` = 16, hit
     - ``S - floor(S / 16) + floor(MULT * S / 4096)``
     - 16

The first 16 decided snapshots of a channel leave ``S`` at exactly 16 times
their mean, and from then on the average is exponential with a weight of
1/16. A hit enters with its power clipped to the threshold (rounded down),
so a burst of interference moves the average very little, while a real rise
in the signal level is still followed ("Hit rule" gives how fast). With a
constant ``P`` the average settles at exactly ``P`` from below, and from
above it stops at most 15/16 over ``P`` (``S`` from ``16 P`` to
``16 P + 15``). A hit's entry is below its ``P``, so ``S`` never exceeds
``2^18`` and 19 bits cannot overflow. ``ENABLE`` and integration boundaries
do not touch ``S`` and ``W``, so to restart the averages after a long pause
we clear and set ``ON``.

Hit rule
--------

A decided snapshot of channel ``c`` is a hit when ``W[c]`` is 16, ``S[c]``
is at least 2,048 and

::

  4096 * P > MULT * S[c]

with ``S[c]`` before the update and ``MULT`` as taken at beat 0. Both sides
are exact integers (27 and 30 bits), so the compare is
``P > (MULT / 256) * (S / 16)`` with no rounding, and it is strict. A
snapshot whose power equals the threshold is not a hit. A hit suppresses the
snapshot's accumulator writes in every lane. It still counts toward
``INT_LEN``, and its last write slot still times the readout.

``MULT`` is unsigned with 4 integer and 8 fraction bits, and the register
keeps it at 0x110 or above (interface, "Blanking registers"), so the
multiple runs from 1.0625 to 15.996 in steps of 1/256. For noise-like input
``P`` varies by about 9% (``1/sqrt(128)``), so a multiple of 1.5 (``0x180``)
lies about five standard deviations above the mean.

The floor on ``S`` and the lower limit on ``MULT`` keep the statistic from
blanking a channel for good. Without the floor, a channel whose average had
fallen to zero, after a warm-up on all-zero snapshots or a long run of
them, would find every later snapshot a hit, and the clipped entries would
hold the average at zero. Below the floor no snapshot is a hit, so every
snapshot enters with its full power and the average climbs back. Above it,
a multiple of at least 1.0625 makes every hit raise ``S`` by at least 8
(about ``S / 256`` for large ``S``), while a hit needs ``S`` below
``4096 * 16384 / MULT``. A run of consecutive hits of one channel is
therefore bounded whatever its powers are. The longest run starts at
``S`` = 2,048 with every snapshot at 16,384.

.. list-table::
   :header-rows: 1

   * - ``MULT``
     - Multiple
     - Longest run of hits of one channel
   * - ``0x110``
     - 1.0625
     - 1,231
   * - ``0x180``
     - 1.5
     - 145
   * - ``0x200``
     - 2.0
     - 69
   * - ``0x300``
     - 3.0
     - 32
   * - ``0xFFF``
     - 15.996
     - 4

The price of the floor is that a channel whose average stays below 128
(about 0.7 LSB rms per component) is never blanked. At ``0xFFF`` a hit also
needs ``S`` of at most 16,388, an average of at most 1,024.25.

For example, with ``MULT`` = ``0x180`` and a channel that has settled at
``P`` = 1,000 (``S`` = 16,000), a step to ``P`` = 2,000 is blanked for 10
snapshots while ``S`` climbs 16,500, 17,015, 17,547 and so on, and the 11th
(``S`` = 21,764, threshold 2,040.4) is accumulated again. With
``MULT`` = ``0x200`` the same step is never a hit, because 2,000 equals the
threshold. A channel whose 16 warm-up snapshots were all zero has ``S`` = 0.
If ``P`` = 1,024 follows at ``0x180``, the first three snapshots enter in
full (``S`` = 1,024, 1,984, 2,884), the next 44 are hits while ``S`` climbs
to 11,175, and from the 48th on every snapshot is accumulated.

Blanked counts
--------------

Each channel has a running count of the open integration's hits and a
readable count, both 16 bits, and the unit keeps the close number ``SEQ``
(interface, "Blanking registers"). A hit adds one to the running count of
its channel at the end of its update cycle, also when the integration does
not enable the channel. Every 1,232 consecutive decided snapshots of a
channel include one that is not a hit, so a count stays at 65,483 or below
even at ``INT_LEN`` = 0 (65,536 snapshots), and it needs no saturation.

Let ``C`` be the cycle of an integration's close: the acceptance of its last
snapshot's last beat (after an early TLAST, its last zero beat), the
acceptance of beat 0 of a marked snapshot, or the
first cycle with ``ENABLE`` low when no snapshot is in progress. From cycle
``C + 8`` on, the readable counts and ``SEQ`` hold the closed integration's
values and the running counts start again from zero. A read performed in
cycle ``C + 7`` or earlier returns the earlier integration's values, and one
performed in ``C + 8`` or later the closed integration's.

No read sees a partial count. The closed integration's last hit is counted
by cycle ``C + 5``. The next integration's first hit is counted no earlier
than ``C + 118`` at two lanes (``C + 62`` at four), because a snapshot's
last beat comes at least 113 (57) cycles after its beat 0.

``rst_n`` clears the counts, ``SEQ`` and the capture of ``BLANK_COUNT1`` to
``BLANK_COUNT3``, so they read zero until the first close after it.
``presetn``, ``ON``, ``MULT`` and ``ENABLE`` leave them.

Schedule
--------

Cycle 0 is the acceptance of a snapshot's last beat, as in "Latency", and
each row gives the first cycle in which a register holds the step's result.
The decision joins the snapshot's tag when the transpose takes the tag for
the column reads, so the lanes, the readout and ``L`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - beat 0 accepted; ``ON``, ``MULT`` and the channel are taken
     - -57 or earlier
     - -113 or earlier
   * - product ``MULT * S[c]`` starts, in the cycle after beat 0 or in
       cycle 6 of the previous processed snapshot if that is later
     - -52 or earlier
     - -108 or earlier
   * - product complete, after 12 shift-add steps
     - -40 or earlier
     - -96 or earlier
   * - last beat in the ingress's beat register
     - 1
     - 1
   * - its beat power registered
     - 2
     - 2
   * - ``P`` complete and compared
     - 3
     - 3
   * - hit and entry (``P``, or the clipped product on a hit) registered;
       this is the update cycle, at whose end ``S``, ``W`` and the running
       count are written
     - 4
     - 4
   * - ``S``, ``W`` and the running count updated; hit registered again
       beside the transpose
     - 5
     - 5
   * - transpose takes the tag at the first write of row 7, with the write
       bit cleared on a hit
     - 7
     - 7
   * - first beam at the lanes (no read on a hit)
     - 21
     - 24
   * - first accumulator write slot (no write on a hit)
     - 25
     - 28
   * - last accumulator write slot (``L``)
     - 88
     - 155

The decision has two spare cycles (5 and 6) before the transpose needs it.

The input rules allow at most two beats in any ``8 STEP`` cycles, so the
next snapshot's beat 0 can be accepted as early as cycle 1 when TVALID
drops before a last beat. At full rate it comes at cycle ``8 STEP - 1``
(7 at four lanes, 15 at two). The decision needs two things of this
spacing. The next snapshot's product must not start before the previous
snapshot's ``S`` has been written at the end of its cycle 4, and it needs
12 cycles before the next snapshot's own compare. The unit therefore takes
``ON``, ``MULT`` and the channel at beat 0 as usual, and when beat 0 comes
before cycle 6 it holds the product until cycle 6. The product then ends by
cycle 18, while the new snapshot's compare comes no earlier than cycle 117
(61 at four lanes). The new snapshot's first beat power reaches ``P`` at the
end of cycle 3 at the earliest, after ``P`` has been compared and copied
into the entry register in that cycle. So the slice accepts beat 0 exactly
as the base does, and neither the rate of one snapshot per ``64 STEP``
cycles nor ``L`` changes. A discarded snapshot starts no product and changes
nothing in the unit. For a snapshot with an early TLAST, cycle 0 is its last
padded beat, and the snapshot is not decided.

Unit and interfaces
-------------------

``xeng_blank`` sits beside the ingress and the register file. It taps the
ingress's beat register, its step and framing signals and its close event,
takes ``ON``, ``MULT`` and the restart from the register file, and returns
the readable counts, the capture and ``SEQ`` to it. It holds the state of
two snapshots at most, the one being decided and the beat-0 values of the
next. Its only output into the data path is ``blank``, registered near the
transpose, which holds the last decision from cycle 5 until the next
snapshot's cycle 5. The transpose loads ``read_tag`` with
``write & ~blank``.

The product reads ``S[c]`` in each of its 12 steps and keeps no copy. That
is safe because ``S[c]`` cannot change during the product. Every decided
snapshot before it has been written by then, and only a restart could clear
``S[c]``, which also cancels the snapshot whose product it disturbs. The
per-channel ``S`` and ``W``, the running counts, the readable counts and the
capture load through clock gates (``xeng_clock_gate``) to avoid a
multiplexer in front of every flop. ``rst_n`` clears the whole unit, and
``presetn`` does not reach it.

Area
----

The figures are an estimate. They come from a trial mapping of a sketch of
the unit (yosys and ABC to the slow library, with the banks behind clock
gates), with every flop counted as a scan flop (63.5 um^2). The sketch is
not the RTL, which has not been written yet, and placement adds buffers.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Area (um^2)
   * - beat power (16 squares, 16-input tree) and ``P``
     - 30
     - 12,500
   * - product (``MULT`` copy, shifting accumulator, step count) and
       compare
     - 59
     - 6,600
   * - ``S`` and ``W`` of four channels, update, floor
     - 96
     - 10,000
   * - running and readable counts, capture, ``SEQ``, close delay
     - 196
     - 14,300
   * - ``BLANK_CTRL``, sampled values, entry, hit, cancel, ``blank``
     - 42
     - 3,600
   * - register file, decode of the new offsets and wider read data
     - 8
     - 1,000
   * - Total
     - 431
     - about 48,000

That is about 8.8% of the frozen base netlist (545,833 um^2), and it takes
utilisation from 52.1% to about 56.6%. The counts are the largest part. The
beat power tree is the largest block of logic, because the kit has no
full-adder cell and each adder bit maps to several gates.

Placement
---------

The floorplan's budget left room for the unit in the west corridor, but the
base placement fills that corridor to 68.6% of its rows with the row
engine's overflow (floorplan, "Regions"), and the whole unit would take it
to about 103%. The revision therefore does not confine the unit to the
corridor. Only the front end (the beat power tree and ``P``), which reads
the 64-bit beat register, is anchored beside the ingress in the upper west
corridor. That is the corridor from the bottom edge of R4 (575.91 um above
the core's south edge) to the top of its rows (874.85 um), about
49,700 um^2 of rows, of which the front end takes about 13,200 um^2 once
placed. The rest of the unit has narrow connections (``S`` of one channel,
a few control bits and the read data), so placement is free to put it in
the top band or the corridor and to push part of the row engine's overflow
back into the top band.

The densities below are an estimate. They take run 11c's placed cells, add
the unit with the 5.4% that placement added to the base netlist, and assume
that the top band and the west corridor end at the same density.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um^2)
     - Base, placed (run 11c)
     - Revision, estimate
   * - Top band
     - 438,668
     - 71.3%
     - 79%
   * - West corridor
     - 145,435
     - 68.6%
     - 79%
   * - Channels C1 and C2
     - 57,835 each
     - 54.0% and 51.9%
     - unchanged
   * - East corridor
     - 144,779
     - 70.3%
     - unchanged
   * - All rows
     - 844,552
     - 68.1%
     - 74%

The revision's placed database is held to a density of at most 85% in every
region (``make area-report``) and to a setup slack of zero or more on the
input-stream paths at placement, since those paths carry the 3.75 ns input
delay and the unit's front end sits among them.
