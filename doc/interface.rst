==========================
Ladyfish-XENG: interface
==========================

The slice ``xeng`` takes snapshots of an 8x8 dual-polarization array on a
64-bit AXI4-Stream, forms 256 beam powers per snapshot and integrates them
for four frequency channels. Integrated frames leave on a 32-bit
AXI4-Stream. An APB3 port on its own clock sets the integration and reads
the status. Everything a testbench needs to predict the outputs is given
here. The arithmetic of the two transforms is given in the specification
(section "Arithmetic"), and it is the same bit for bit in the RTL, the
reference model and the testbench. In the same way, the rules of the
blanking statistic are given in the specification's "Blanking revision".

Ports
=====

All stream ports are sampled on the rising edge of ``clk``, all APB ports on
the rising edge of ``pclk``. Every output is driven from a flip-flop.
Either clock may run slower than rated, as long as ``pclk`` is not faster
than ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz (7.5 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - one grid row of one polarization
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a snapshot (beat 15)
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - [1:0] channel, [2] integration marker; read on beat 0 only
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - one accumulated beam power
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last word of a frame (word 255)
   * - ``m_axis_tuser``
     - out
     - 2
     - clk
     - channel of the frame
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     -
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     -
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - held low in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     - scan chain outputs, tied low in the RTL and stitched in layout

Input stream
============

A snapshot is 16 beats. Beat ``b`` carries grid row ``r = b >> 1`` in
polarization ``p = b & 1`` (0 is X, 1 is Y), so the order is row 0 X, row 0
Y, row 1 X and so on. Bits ``[8e+3:8e]`` of ``s_axis_tdata`` hold the real
part and bits ``[8e+7:8e+4]`` the imaginary part of element column ``e``
(0 to 7), both 4-bit two's complement. ``s_axis_tuser`` is read on beat 0
only. ``s_axis_tlast`` is expected on beat 15, and the beat after any
accepted ``s_axis_tlast`` is beat 0 of the next snapshot.

A beat is accepted in a cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low during ``rst_n``
and the initialisation sweep that follows it (256 cycles). It rises at the
259th rising ``clk`` edge after ``rst_n`` rises, and ``STATUS.INIT_DONE``
at the 258th. After that:

* While a snapshot is processed, at most two beats are accepted in any
  ``8 * STEP`` consecutive cycles, where ``STEP = 4 / LANES``. The block is
  delivered with ``LANES`` = 2 (specification, "Sizing"), so ``STEP`` is 2
  and a snapshot takes at least 128 cycles. With ``s_axis_tvalid`` held high
  and no set busy, exactly 16 beats are accepted in every ``64 * STEP``
  cycles. Below that rate, a beat of a processed snapshot, and beat 0
  while ``ENABLE`` is high, is accepted in the first cycle that this rule
  allows, the zero beats counted, unless beat 0 is held or examined as
  below.
* Beat 0 of a snapshot that would start an integration is held (ready low)
  while the set that the integration needs is busy (see "Sets").
* A snapshot that is discarded (``ENABLE`` low, or waiting for the marker) is
  accepted at one beat per cycle and has no other effect, apart from a
  framing error.

Framing errors
--------------

A snapshot whose ``s_axis_tlast`` comes before beat 15, or is missing on
beat 15, is a framing error. It sets ``STATUS.FRAME_ERR`` and increments
``FRAME_ERRORS``. A processed snapshot with a framing error still counts as
one snapshot of its integration, and its accumulator writes are suppressed.
If ``s_axis_tlast`` came early, the remaining beats are taken as zero.
They pass as fast as the two-beat rule allows and count in it, and beat 0
of the next snapshot waits until the last of them has passed. If it
came late, beats after beat 15 are accepted and dropped until
``s_axis_tlast``. The marker and channel of such a snapshot act as usual.

Output stream
=============

A frame is 256 words, one per beam, for one channel of one integration.
Word ``w`` is beam ``(kx, ky) = (w >> 4, w & 15)``, where ``kx`` is the bin
of the row transform and ``ky`` the bin of the column transform.
``m_axis_tdata`` is the beam's sum over the integration's snapshots of that
channel of ``|X|^2 + |Y|^2``, saturated at ``2^32 - 1``, where ``X`` and
``Y`` are the beam's two polarizations as the specification's arithmetic
gives them. ``m_axis_tuser`` is the channel and ``m_axis_tlast`` is high on
word 255.

A readout emits one frame for each channel enabled in the integration's
``CH_EN``, in ascending channel order, and clears every word that it emits.
``m_axis_tvalid``, once high, stays high with the word unchanged until it
is accepted. One word is offered per cycle while ``m_axis_tready`` is high.

Integration
===========

``INT_LEN`` (0 meaning 65,536) and ``CH_EN`` are latched when an integration
starts, and changes take effect at the next integration. Snapshots of every
channel count toward ``INT_LEN``. A snapshot of a channel that is not
enabled in its integration is processed with its accumulator writes
suppressed.

.. list-table::
   :header-rows: 1

   * - Event at beat 0 of a snapshot
     - Outcome
   * - ``ENABLE`` low
     - snapshot discarded
   * - ``ENABLE`` high, no integration open, marker low
     - snapshot discarded (waiting for the marker)
   * - ``ENABLE`` high, no integration open, marker high
     - a new integration starts with this snapshot
   * - integration open, marker low
     - snapshot added; the integration closes after its last beat if it is
       the ``INT_LEN``-th (after an early ``s_axis_tlast``, its last zero
       beat)
   * - integration open, marker high
     - the open integration closes, ``STATUS.EARLY_MARK`` is set, and a new
       integration starts with this snapshot
   * - integration closed by count, next snapshot, any marker
     - a new integration starts with this snapshot; no marker is needed and
       ``STATUS.EARLY_MARK`` is not set

After ``ENABLE`` rises the slice waits for a marked snapshot. A closed
integration is always followed by the next snapshot starting a new one while
``ENABLE`` stays high.

Clearing ``ENABLE`` closes the open integration at once if no snapshot is in
progress (no beat of a snapshot accepted since the last ``s_axis_tlast``,
and no zero beats still to pass after an early one), and otherwise when
that snapshot ends: at its ``s_axis_tlast``, or after an early one with its
last zero beat. The closed integration is read out as usual. Setting
``ENABLE`` again starts a new wait for the marker. Clearing ``ENABLE``
during a readout does not affect the readout.

Sets
----

The accumulators form two sets, 0 and 1. The first integration after reset
uses set 0 and each later one uses the other set. A set is busy from the
close of its integration until its readout's last word is accepted on
``m_axis``, and it is free from the next cycle. The clears in the SRAMs come
earlier and do not free the set. Beat 0 of a snapshot that starts an
integration is held while the set that the integration needs is busy.
Readouts run one at a time, in the order in which their integrations
closed.

Readout timing
--------------

Let ``W`` be the cycle of the last accumulator write slot of an
integration's last snapshot. The slot exists whether or not that snapshot
writes (channel not enabled, framing error). ``W`` is ``L`` cycles after the
acceptance of the snapshot's last beat, where ``L`` is the slice's fixed
pipeline latency (at most 96 at ``LANES`` = 4 and 160 at
``LANES`` = 2). Let ``C`` be the cycle in which the
integration closed. The readout is due at ``D = max(W, C) + 16``.

* If no other readout is in progress at ``D``, the first word is on the
  port (``m_axis_tvalid`` high) exactly in cycle ``D``.
* Otherwise the first word is on the port within 4 cycles after the
  previous readout's last word is accepted.
* An integration whose ``CH_EN`` is zero has no frame. Its set is free at
  ``D``.

A readout is in progress at ``D`` if its last word is accepted in cycle
``D`` or later. When readouts follow each other, ``m_axis_tvalid`` can stay
high from the last word of one into the first word of the next, so the
first word of a readout is found by its place in the frame order, not by a
rise of ``m_axis_tvalid``. The latency figure that the testbench reports is
the cycle of a readout's first word, less the cycle of the last beat and 16,
over integrations closed by ``INT_LEN`` whose readout found no other readout
in progress.

Accumulator arithmetic
----------------------

For every processed snapshot that is not suppressed, every beam of the
snapshot's channel in the snapshot's set becomes
``min(old + |X|^2 + |Y|^2, 2^32 - 1)``. A readout returns the value and
leaves zero.

Registers
=========

Addresses are byte offsets on ``apb_paddr``. Bits [1:0] are ignored. Fields
not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x004
     - ``INT_LEN``
     - RW
     - 0x0014
     - [15:0] snapshots per integration, 0 means 65,536
   * - 0x008
     - ``CH_EN``
     - RW
     - 0xF
     - [3:0] one bit per channel
   * - 0x00C
     - ``STATUS``
     - RW1C / RO
     - 0
     - [0] ``EARLY_MARK`` (W1C), [1] ``FRAME_ERR`` (W1C), [2] ``INIT_DONE``
       (RO), [3] ``OPEN`` (RO, an integration is open), [5:4] ``BUSY`` (RO,
       one bit per set)
   * - 0x010
     - ``FRAME_ERRORS``
     - RO, clear on write
     - 0
     - [15:0] framing errors since reset, saturating at 0xFFFF; any write
       clears it
   * - 0x020
     - ``BLANK_CTRL``
     - reserved; RW in the blanking revision
     - 0 in the base
     - base: reads zero. Blanking revision: [0] ``ON``, [15:4] ``MULT``
       (see "Blanking registers")
   * - 0x030 to 0x03C
     - ``BLANK_COUNT0`` to ``BLANK_COUNT3``
     - reserved; RO in the blanking revision
     - 0
     - base: read zero. Blanking revision: [15:0] ``COUNT``, [23:16]
       ``SEQ`` (see "Blanking registers")

Any other offset ends the access with ``apb_pslverr`` and no effect.
Reserved offsets end with ``apb_pready`` and no error. In the blanking
revision 0x020 and 0x030 to 0x03C are registers like 0x000 to 0x010, and
0x014 to 0x01C and 0x024 to 0x02C stay unmapped.

Register updates from the stream side and from APB in the same cycle:

* A write of 1 to ``EARLY_MARK`` or ``FRAME_ERR`` in the cycle in which the
  stream sets it leaves the bit set (the set wins).
* A write to ``FRAME_ERRORS`` in the cycle of an increment leaves 0 (the
  clear wins, the error is lost from the count but ``FRAME_ERR`` is set).
* ``CTRL``, ``INT_LEN`` and ``CH_EN`` take effect in the core cycle in which
  the write is performed. ``INT_LEN`` and ``CH_EN`` are latched at beat 0 of
  a snapshot that starts an integration, so a write in that same cycle
  misses it. ``ENABLE`` is read at beat 0 of each snapshot in the same way,
  so a write of ``CTRL`` in the cycle in which beat 0 is accepted acts from
  the next snapshot (or, when it clears ``ENABLE``, closes the integration
  after this snapshot's TLAST).
* Blanking revision. A write of ``BLANK_CTRL`` that meets a snapshot's
  beat 0 or its update, and a read of ``BLANK_COUNT0`` that meets a close,
  have the outcome that the specification gives for the core cycle in which
  they are performed ("Decided snapshots" and "Blanked counts"). At the
  ports the windows under "Timing freedom" apply.

Blanking registers
------------------

These fields exist in the blanking revision only, and the bits not listed
read as zero. A snapshot that is a hit is suppressed like one with a
framing error.

.. list-table:: ``BLANK_CTRL`` (0x020)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - ``ON``
     - RW
     - 0
     - blanking statistic on; a write that sets it from 0 to 1 is a restart
       (specification, "Decided snapshots")
   * - [15:4]
     - ``MULT``
     - RW
     - 0x200
     - multiple of the running average, ``MULT / 256``; a write of a value
       below 0x110 stores 0x110, so the field holds 0x110 to 0xFFF

.. list-table:: ``BLANK_COUNT0`` to ``BLANK_COUNT3`` (0x030 + 4 ``n``)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [15:0]
     - ``COUNT``
     - RO
     - 0
     - hits of channel ``n`` in the integration that ``SEQ`` names
   * - [23:16]
     - ``SEQ``
     - RO
     - 0
     - integrations closed since ``rst_n``, modulo 256, up to and including
       the one that ``COUNT`` belongs to

A read of ``BLANK_COUNT0`` returns channel 0's count of the integration that
closed last, and in the same core cycle copies the counts of channels 1 to
3 of that integration and its ``SEQ`` into a capture. Reads of
``BLANK_COUNT1`` to ``BLANK_COUNT3`` return the capture, which reads zero
until the first read of ``BLANK_COUNT0`` after ``rst_n``. Writes to these
four registers are ignored.

Software therefore reads ``BLANK_COUNT0`` first and then the other three,
and gets the four counts of one integration, the ``SEQ``-th to close since
reset. To see every integration it must read ``BLANK_COUNT0`` after each
close and before the next one, and a step of more than one in ``SEQ`` between
two such reads shows how many integrations were missed. Integrations whose
``CH_EN`` is zero have no frame but are closed and numbered like the
others.

With ``ON`` = 0 the revision differs from the base at offsets 0x020 and
0x030 to 0x03C only:

* ``BLANK_CTRL`` reads 0x0000_2000 after ``rst_n`` (the base reads zero),
  and it stores what is written, with the lower limit on ``MULT``. A write
  with bit 0 set turns the statistic on.
* ``BLANK_COUNTn`` reads ``SEQ`` in bits [23:16], which counts closes
  whatever ``ON`` is. ``COUNT`` reads zero as long as ``ON`` has stayed 0
  since ``rst_n``.
* An access to these offsets crosses to the core like one to ``CTRL``, so
  ``apb_pready`` comes after the handshake ("APB transfers") instead of in
  the first ``ACCESS`` cycle. While the core domain is in reset, and for
  four ``pclk`` cycles after, such an access ends with ``apb_pslverr`` as a
  mapped access does, where the base ends it with ``apb_pready`` and no
  error.

Both streams, ``s_axis_tready``, the latency and every other offset are
those of the base.

APB transfers
-------------

Every access to ``CTRL``, ``INT_LEN``, ``CH_EN``, ``STATUS`` and
``FRAME_ERRORS``, and in the blanking revision to ``BLANK_CTRL`` and
``BLANK_COUNT0`` to ``BLANK_COUNT3``, crosses to the core clock through a
four-phase request and acknowledge, so ``apb_pready`` is low for some
``pclk`` cycles: 3 to 6 wait states at the rated clocks, more only for the
first access after ``presetn`` (Resets). Accesses to reserved and unmapped
offsets are answered on the APB side in the first ``ACCESS`` cycle. The
slice takes a transfer from ``apb_psel`` in either phase and does not read
``apb_penable``, which APB3 holds high in every ``ACCESS`` cycle; a transfer
whose ``SETUP`` cycle fell inside the synchronised ``presetn`` is so still
served, and one to a reserved or unmapped offset then ends at the fourth
rising ``pclk`` edge after ``presetn`` rises.

While the core domain is in reset, and for four ``pclk`` cycles after, a
mapped access ends with ``apb_pslverr`` high, and a write has no effect.
An access already waiting for the core when ``rst_n`` asserts also ends
with ``apb_pslverr``, with one exception. If the core had performed the
access just before the reset, its acknowledge may already be inside the
``pclk`` synchroniser, and the access may then end with ``apb_pready`` and
no error at one of the first three rising ``pclk`` edges after ``rst_n``
falls. Which of the two outcomes occurs in that window is free. A write
that ends so took effect and was then cleared by the reset. A read that
ends so returns the register as it stood before the reset. Any access
that ends later than those three edges ends with ``apb_pslverr``. A read
that ends with an error returns undefined ``apb_prdata``.

Timing freedom
==============

Where the exact cycle of an outcome depends on a crossing or on the
pipeline's state, the following windows apply, and the order inside them is
free.

.. list-table::
   :header-rows: 1

   * - Event
     - Allowed window
   * - beat 0 of a snapshot whose treatment depends on its marker
     - ready may stay low for one cycle while the beat is examined
   * - beat 0 held for a busy set
     - accepted within 8 cycles after the set becomes free
   * - beats 1 to 15 of a discarded snapshot
     - beat 1 may wait one cycle, later beats are taken every cycle
   * - ``STATUS`` and ``FRAME_ERRORS`` after the stream event
     - updated within 4 cycles
   * - ``BLANK_CTRL`` write around a snapshot's beat 0 (blanking
       revision)
     - a write whose transfer overlaps the acceptance of beat 0 acts from
       that snapshot or from the next
   * - restart around a snapshot's update (blanking revision)
     - a write that sets ``ON`` from 0 to 1 and whose transfer overlaps
       cycle 4 after the snapshot's last beat may cancel the snapshot or
       not, and in both cases every channel starts a new warm-up with its
       next decided snapshot
   * - ``BLANK_COUNT0`` read around an integration's close (blanking
       revision)
     - a read whose transfer overlaps the close or the 8 cycles after it
       returns the earlier or the closed integration's ``COUNT`` and
       ``SEQ``, and the capture then holds the same integration's values
   * - framing error with a late TLAST
     - counted at beat 15 or at the TLAST
   * - readout due time of an integration whose last snapshot had an early
       TLAST
     - from the TLAST until its zero beats have passed through
   * - ``m_axis_tvalid`` after ``m_axis_tready`` returns high
     - may be low for up to 6 cycles, then one word per cycle
   * - a mapped access whose ``SETUP`` is sampled at ``pclk`` edge ``n``
       after ``rst_n`` rises
     - ``apb_pslverr`` for ``n`` = 1 to 3, either outcome for 4 and 5, no
       error from 6 on

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 100 ns (5 ``pclk`` periods)
     - every register of the core domain: registers, sets, readout,
       pipeline, stream ports; then starts the initialisation sweep
     - the APB interface, which answers with ``apb_pslverr`` meanwhile
   * - ``presetn``
     - 40 ns (2 ``pclk`` periods)
     - the APB interface: its state, request and ``apb_pready``
     - every core register and the traffic on both streams

Both resets assert asynchronously and release synchronously to their own
clock. ``rst_n`` alone ends any frame in progress, since the accumulators
are cleared by the sweep. ``presetn`` alone during a write that the core has
already taken lets that write complete, and changes no other register. The
next access after ``presetn`` waits until the core has finished the earlier
one.

During ``rst_n`` low and the initialisation sweep, ``s_axis_tready`` and
``m_axis_tvalid`` are low. During ``presetn`` low, ``apb_pready`` is low.
