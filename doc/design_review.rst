===============
Design review
===============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan added three
cases. Each finding below holds a failing case that was worked through the
plan, the fix that the specification now carries, and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - DR-1
     - Four channels at ``INT_LEN`` = 16: the 1,024-word readout ends after
       the integration after next wants its set, so the input is held about
       85 cycles at every other boundary (66.7 cycles per snapshot).
     - high
     - Full rate needs ``64 INT_LEN >= 1024 + L + 16 + 8``, so 18 or more
       with four channels; the sustained run uses 20. Beat 0 is held while
       its set is busy.
     - ``workload`` (``snapshot_cycles``), ``integration`` (hold at 16)
     - ``workload`` passes at 20 (128 cycles per snapshot at two lanes, so 16 needs no hold there); holds are checked in ``integration`` at ``INT_LEN`` = 1
   * - DR-2
     - ``INT_LEN`` = 1 or a marker right after a boundary: a set is reused
       or read out twice while its readout is still running.
     - high
     - A set is busy from its close until its readout has cleared it.
       Readouts run one at a time in closing order.
     - ``integration`` (``INT_LEN`` = 1, back-to-back markers,
       ``m_axis_tready`` low for longer than an integration)
     - passes
   * - DR-3
     - ``ENABLE`` cleared mid-integration and set again: the partial sums
       stay in the set and a later frame carries both parts.
     - high
     - Clearing ``ENABLE`` closes the open integration, which is read out
       and cleared as usual.
     - ``enable``
     - passes
   * - DR-4
     - A core reset of two cycles between two ``pclk`` edges during an APB
       write: the request is never answered and the bus hangs.
     - high
     - A core-reset flag in the ``pclk`` domain ends a pending access with
       PSLVERR; the minimum ``rst_n`` covers the flag's synchronisers.
     - ``core_reset`` (minimum ``rst_n`` in each cycle of a transfer)
     - passes
   * - DR-5
     - ``presetn`` after the core has caught a request: the held address
       and data are cleared under the core, which writes a wrong register.
     - medium
     - The holding registers have no reset and load only when a request
       starts.
     - ``apb_reset`` (``presetn`` in each cycle of a write)
     - passes
   * - DR-6
     - ``LANES`` = 2 with lane ``ky[1:0]`` leaves half the beams without a
       lane and only six macros.
     - high
     - All eight accumulator SRAMs at both sizes, SRAM ``ky[1:0]``; at two
       lanes lane ``ky[0]`` owns SRAMs ``ky[0]`` and ``ky[0] + 2``.
     - first synthesis at both sizes (run record)
     - ten macros at both sizes (run 01)
   * - DR-7
     - At ``LANES`` = 2 the bench gives 128 cycles per snapshot and about
       157 cycles of latency, against locked goals of 64 and 96.
     - medium
     - Two lanes are chosen only after the goals are reissued. The latency
       table is given for both sizes.
     - specification, "Latency"; ``workload``
     - two lanes chosen (run 01); the goals were reissued for two lanes
       (128 cycles per snapshot, 160 of latency) and the bench's 128 and
       155 meet them (run 12c)
   * - DR-8
     - With 20 um halos the top band needed 84% of its rows at the base
       and 93% with the blanking logic.
     - high
     - An area budget per region, power lanes, registers and readout in
       the corridors, a blanking reserve in the upper west corridor.
     - first synthesis (area per region), global placement (density map)
     - top band at 74% of its rows (run 01); global placement spreads it into the corridors (run 03); the readout's queue and the power units' output registers anchored in the east corridor, top band 71% placed, corridors about 70% (run 11c)
   * - DR-9
     - The locked ceiling of 60,000 cells lets a netlist of twice the
       estimate pass the size check.
     - low
     - None. The ceiling allows for synthesis settings. ``LANES`` is set
       from the counted cells, not from the ceiling.
     - first synthesis (cell counts at both sizes)
     - counted at run 01
   * - R2-1
     - ``rst_n`` falls just before a ``pclk`` edge while a write waits. The
       core-reset flag asserts asynchronously into the APB state machine,
       so PREADY can rise without PSLVERR.
     - high
     - The flag passes through ``xeng_sync`` before any APB logic reads
       it. No request starts while it is set, and the minimum ``rst_n``
       is 5 ``pclk`` periods.
     - ``core_reset`` (reset a fraction of a ns before a ``pclk`` edge)
     - passes
   * - R2-2
     - ``CH_EN`` = 0111 with channels in rotation: the closing snapshot is
       of channel 3 and writes nothing, so a readout timed from the last
       real write never starts and the input stops for good.
     - high
     - The readout is due 16 cycles after the closing snapshot's last write
       slot, whether it writes or not, or after the close if that is later.
       The latency figure uses integrations closed by ``INT_LEN`` only.
     - ``integration`` (``CH_EN`` = 0111 in rotation)
     - passes
   * - R2-3
     - ``ENABLE`` cleared while the input is idle: if the close waits for
       the next snapshot's first beat, the partial integration is never
       read out.
     - medium
     - Clearing ``ENABLE`` closes at once when no snapshot is in progress,
       otherwise after that snapshot's TLAST. A disabled slice accepts and
       discards input.
     - ``enable`` (cleared while idle)
     - passes

Final RTL drop (blanking revision)
==================================

The drop's plan was reviewed by one reviewer who had only the requirements
and the changed plan, and who worked concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - BR-1
     - ``ON`` is set before data flows, so a channel's 16 warm-up
       snapshots are all zero and ``S`` = 0. Every later snapshot with any
       power is a hit whose clipped entry is zero, and the channel is
       blanked for good at every ``MULT``. After settling at ``P`` = 1,000,
       117 zero snapshots leave ``S`` at 15, and at ``MULT`` = 0x180 the
       same lock follows (``S`` held at 16, threshold 1.4).
     - high
     - No snapshot is a hit while ``S`` is below 2,048 (an average of 128),
       so such snapshots enter in full. ``MULT`` is held at 0x110 or above,
       so every hit raises ``S`` by at least 8 and a run of hits of one
       channel is bounded (145 snapshots at 0x180, 1,231 at the limit).
     - ``blank_floor``
     - passes on the revision's bench (run so-blank, 16 of 16)
   * - BR-2
     - ``ON`` is cleared and set again, or ``MULT`` written, between a
       snapshot's beat 0 and its update. The plan allowed a hit decided on
       the old ``S`` with the update applied to the cleared one (warm-up
       skipped, then 87 snapshots blanked), and a product that read ``S``
       while it was cleared (threshold 500 instead of 1,500).
     - medium
     - A restart (``ON`` from 0 to 1) performed in cycle ``t`` clears ``S``
       and ``W`` and cancels every snapshot whose beat 0 came in ``t`` or
       earlier and whose update cycle is ``t`` or later. The hit and the
       clip use ``MULT`` as taken at beat 0. ``S`` can change during a
       product only by a restart, which cancels that snapshot.
     - ``blank_restart``
     - passes on the revision's bench (run so-blank, 16 of 16)
   * - BR-3
     - ``s_axis_tvalid`` drops between beats 14 and 15, and the next
       snapshot's beat 0 is accepted at cycle 1, which the input rules
       allow. Its product overwrites the one that the previous compare
       needs at cycle 3 and reads ``S`` before the update.
     - medium
     - The input rules stay as they are. The product starts in the cycle
       after beat 0, or in cycle 6 of the previous processed snapshot if
       that is later, and ends by cycle 18, long before its own compare.
       Discarded snapshots start no product and change nothing.
     - ``blank_spacing``
     - passes on the revision's bench (run so-blank, 16 of 16)
   * - BR-4
     - Reading the four counts takes 43 to 64 core cycles. A close between
       the reads gives (3, 5, 0, 0) from two integrations, and at
       ``INT_LEN`` = 1, or with two closed integrations waiting, the host
       cannot tell which integration it read.
     - medium
     - ``BLANK_COUNTn`` carries ``SEQ`` in [23:16], the closes since
       ``rst_n`` modulo 256. A read of ``BLANK_COUNT0`` copies the other
       three counts and ``SEQ`` into a capture, which reads of
       ``BLANK_COUNT1`` to ``BLANK_COUNT3`` return.
     - ``blank_counts``
     - passes on the revision's bench (run so-blank, 16 of 16)
   * - BR-5
     - The west corridor is 68.6% full with the row engine's overflow, so
       the 45,000 um^2 reserve is free only in the budget. Placing the unit
       there takes the corridor above 90%, beside the input paths with
       their 3.75 ns input delay, and the plan gave neither the corridor's
       rows nor its density after the revision.
     - medium
     - Area estimated from a trial mapping at about 48,000 um^2 (56.6%
       utilisation). Only the unit's front end is anchored beside the
       ingress, and the top band and west corridor are estimated at 79%,
       all rows at 74%. The revision's placement is held to 85% per region
       and to a setup slack of zero or more on the input paths.
     - the revision's global placement (region densities, input-path
       setup), ``blank_workload``
     - ``blank_workload`` passes on the revision's bench (run so-blank).
       The finding held: anchored in the reserve, the corridor reached 81
       to 106% of its rows and global routing did not converge (run 14),
       and spread down the corridor the tree stage's legalisation failed
       (run 14b). Left to the placer, the unit sits in the west corridor's
       lower half and every region stays under 92% of its rows in 100 um
       bins; placement +0.01 ns, global route -0.28 ns after repair (run
       14c). The netlist is 57.1% of the core less the macros (run 14c,
       ``make check-floorplan``). On the netlist that the corrected
       frozen DEF gives (run 15), the tree stage's legalisations moved
       cells up to 313 um and left -6.73 ns, and -3.57 ns with run 14c's
       clock slew repair, after which global routing stopped with 804
       overflows. With a clock tree of ``sg13g2_buf_8`` and
       ``sg13g2_buf_4`` (26,913 um^2 less) the revision routes (run 19):
       the west corridor holds 85.1% of its rows after the ECO, and the
       layout misses setup by 0.153 ns and recovery by 0.572 ns, neither
       on an input path. On the same routed layout, run 20's ECO (weak
       drivers mended before its setup repair, the shift SDC's ``rst_n``
       bound no longer in force in func, clock repeaters) gives
       ``SIGNOFF PASS xeng-blank``: setup +0.126 ns, recovery +0.264 ns,
       hold +0.047 ns, and the west corridor at 84.9% of its rows. The
       finding is closed by run 20.
   * - BR-6
     - With ``ON`` = 0 the base testbench's register and reset cases fail
       on the revision: 0x020 reads 0x2000 and stores writes, and the
       blanking offsets wait for the crossing and end with PSLVERR during a
       core reset.
     - low
     - The equality with the base covers the streams and the base's own
       offsets. The interface lists each difference at the blanking
       offsets.
     - ``blank_reset``
     - passes on the revision's bench (run so-blank, 16 of 16)
   * - BR-7
     - The count switch was given three times in three forms, one of which
       reads as visible from ``C + 9``, and other values were repeated, one
       of them wrong (0xFFFF reachable only at ``INT_LEN`` = 0).
     - low
     - Each rule is stated once. The specification gives the exact cycle
       (the closed integration's counts from ``C + 8``), the interface the
       window at the port. A count cannot reach 0xFFFF, so it has no
       saturation.
     - ``blank_counts`` (reads across every close at each ``pclk`` phase)
     - passes on the revision's bench (run so-blank, 16 of 16)

Readout change after RTL freeze
===============================

The changed readout plan (specification, "Readout") was reviewed by one
reviewer who had only the requirements and the changed plan and worked
concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Outcome
   * - RO-1
     - Back-to-back readouts with the first still sending at ``D``: if the
       next readout's reads waited for the previous set to be free, its
       first word would come 5 cycles after the last acceptance, and the
       interface allows 4.
     - high
     - None in the RTL, whose next readout starts its reads in the cycle
       after the previous last read and puts its first word on the port
       one cycle after the last acceptance. The specification now states
       this rule and that the closing order moves on at the start.
     - ``integration`` (``INT_LEN`` = 1 with four channels, readouts back
       to back with ``m_axis_tready`` high), ``stalls``,
       ``readout_overlap`` (sub-cases 6 to 12)
     - passes. In ``readout_overlap`` the next readout's first word comes
       exactly one cycle after the last acceptance whenever that is at
       ``D`` or up to 127 cycles later (the ``integration`` run ends with
       it).
   * - RO-2
     - The previous readout's last word accepted 1 to 4 cycles before
       ``D``: with gated reads the first word would come after ``D``, where
       the interface requires exactly ``D``.
     - medium
     - As RO-1. The read at ``D - 4`` finds an entry free, because at most
       four older words are left then.
     - ``readout_overlap``
     - ``readout_overlap`` passes. With the last word accepted 1 to 4
       cycles before ``D``, after a stall in mid-readout or on the last
       word, the first word is on the port exactly at ``D`` (the
       ``integration`` run ends with it).
   * - RO-3
     - ``m_axis_tready`` low on the last word of a set while the next
       integration's beat 0 waits: the interface freed the set at the
       clear, the specification at the acceptance, up to a whole stall
       apart.
     - medium
     - Both documents free the set from the cycle after its last word is
       accepted, which the RTL does. Each queue entry carries its set and
       a mark on the readout's last word.
     - ``stalls`` (``+seed=1``, ``+seed=2``: last words held while beat 0
       waits), ``integration``
     - passes
   * - RO-4
     - ``keep`` on the select copies and stages 1 and 2: set on the
       variables, it keeps only the nets, and Yosys merges the six equal
       flops into two.
     - medium
     - ``keep`` stands on the ``always_ff`` blocks, so it reaches the flop
       cells.
     - synthesis netlist's flop count (run 13)
     - six separate flops, and each pair of select copies placed in its
       own stack channel (run 13)
   * - RO-5
     - ``rst_n`` with a word in every stage: what happens to the words in
       flight, to a clear cut short and to a closed integration waiting
       was not stated.
     - medium
     - The specification states it. Every readout register has an
       asynchronous reset, the words and both closed integrations are
       dropped, and the sweep zeroes every SRAM.
     - ``core_reset`` (``rst_n`` in mid-readout), ``both_resets``, the
       four-state reset run
     - ``core_reset``, ``both_resets`` and the four-state run pass. The
       four-state run first failed to build, because Icarus rejected the
       word select of ``g_channel[c].data``; the select now reads the flat
       accumulator vector.
   * - RO-6
     - Change after RTL freeze: the plan did not say which revision
       carries it, and an ECO patch alone would leave the base with the
       old schedule.
     - medium
     - The base RTL carries the change, and the blanking revision builds
       on the base.
     - every bench run, on the base RTL
     - stated in the specification
   * - RO-7
     - Five-entry queue: nothing said that ``m_axis_*`` are driven from a
       register, and a pointer queue would drive them through a 5:1
       multiplexer.
     - low
     - The queue shifts toward a fixed head, and entry 0 is the port
       register.
     - synthesis netlist (run 13), sign-off port check
     - ``m_axis_*`` come from entry 0 and ``queue_valid[0]`` through
       buffers only (run 13)
   * - RO-8
     - ``ENABLE`` cleared after ``W``: the first word follows ``C``, not
       ``W``, by 16 cycles.
     - low
     - The Latency section limits the 16 cycles after ``W`` to
       integrations closed by count.
     - ``enable`` (cleared while idle)
     - passes
   * - RO-9
     - Readouts back to back: ``m_axis_tvalid`` stays high, so "rises" and
       "first TVALID" do not hold.
     - low
     - The interface words both start rules and the latency figure by the
       first word on the port.
     - ``integration`` (``INT_LEN`` = 1 with four channels),
       ``readout_overlap`` (sub-cases 1 and 5 to 12)
     - passes. ``readout_overlap`` finds each first word by its place in
       the frame order while ``m_axis_tvalid`` stays high from one readout
       into the next (the ``integration`` run ends with it).
   * - RO-10
     - "Channel" named both a frequency channel and a routing channel of
       the stack, and "bank" both an accumulator SRAM and a transpose
       bank.
     - low
     - The Readout section says stack channel and SRAM, and names the
       RTL's ``bank``.
     - none, wording only
     - done
