===========
Constraints
===========

The slice has two clock inputs and two timing modes. In functional mode
``clk`` runs the core at 133 MHz and ``pclk`` the APB interface at 50 MHz,
asynchronous to each other. In scan shift both clock ports run at 25 MHz with
``scan_en`` and ``test_mode`` high. Each mode has its own SDC, read by
sign-off, and the implementation flow reads a third one that closes both
modes at once.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Purpose
   * - ``constraints/xeng_func.sdc``
     - sign-off, mode ``func``
     - functional timing, ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/xeng_shift.sdc``
     - sign-off, mode ``shift``
     - scan shift, ``scan_en`` and ``test_mode`` held at 1
   * - ``constraints/xeng_flow.sdc``
     - synthesis, floorplan and placement
     - functional clocks with ``scan_en`` and ``test_mode`` free

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Relation
   * - ``clk``
     - ``clk``
     - 7.5 ns
     - 40 ns
     - asynchronous to ``pclk``
   * - ``pclk``
     - ``pclk``
     - 20 ns
     - 40 ns
     - asynchronous to ``clk``

Every clock has an uncertainty of 0.22 ns for setup and 0.05 ns for hold.
Cell and net delays are derated by 5% in both directions (early 0.95, late
1.05). Every input is driven by ``sg13g2_buf_4``, clock ports included, every
output drives 20 fF, and the fanout limit is 8, which is the library's own
default and is stated so that repair honours it.

Both clocks are created on ports and propagated once the tree is built. The
tree is later work; until then the clocks are ideal.

Port budgets
============

Every port delay counts from the mean arrival of its clock at the registers
(``at_mean_arrival`` of the sign-off kit's ``sdc.tcl``), so that the budgets
stay right after the tree is built. Before the tree this is the plain clock
edge. The minimum delay of every port is 0. The hand-off views carry each
mode's SDC once for every corner, with that reference written out as a
register clock pin, so that they read without the sign-off kit
(integration document, "Views").

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in and out
     - ``shift`` in and out
   * - input stream ``s_axis_*``
     - ``clk``
     - 3.75 ns
     - 8 ns
   * - output stream ``m_axis_*``
     - ``clk``
     - 3.0 ns
     - 8 ns
   * - APB ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 8 ns
   * - ``rst_n``
     - ``clk``
     - 3.75 ns
     - 8 ns
   * - ``presetn``
     - ``pclk``
     - 3.75 ns
     - 8 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.75 ns
     - 8 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 3.75 ns
     - 8 ns

The shift budget is 20% of the 40 ns shift period on every port. Scan chain
7 holds the ``pclk`` flops, so its ports are timed against ``pclk``. The
resets and the quiet scan ports keep the budget of any other core port in
functional mode, so that no port is left without a delay.

Mode settings
=============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - ``func``
     - 0
     - 0
     - scan multiplexers pass ``D``, reset synchronisers and clock gates
       work, SRAMs enabled by the logic
   * - ``shift``
     - 1
     - 1
     - scan multiplexers pass ``SCD``, reset pins reach the flops directly,
       clock gates open, SRAM enables held low
   * - flow
     - free
     - free
     - both the functional and the shift paths of every scan flop are timed

Neither reset is held by case analysis in any mode.

Exceptions
==========

Every exception stands in all three files with the same comment.

.. list-table::
   :header-rows: 1

   * - Constraint
     - Paths
     - Reason
   * - ``set_max_delay 7.5 -ignore_clock_latency``
     - ``pclk`` to ``clk`` and ``clk`` to ``pclk``
     - The APB request, acknowledge, held fields and read data cross between
       asynchronous clocks. A bound of one core period, independent of the
       trees, keeps the held fields settled at least one core cycle before
       the synchronised request is acted on, and the read data before the
       synchronised acknowledge.
   * - ``set_false_path -hold``
     - to ``D`` of ``u_regs/u_request_sync`` and ``u_regs/u_ack_sync``
       first stages
     - A first stage samples a foreign clock's signal, so its hold check
       against that clock has no meaning. The held fields and read data keep
       their hold checks.
   * - ``set_max_delay 32.0 -ignore_clock_latency`` (``shift`` only)
     - from ``rst_n`` to ``pclk`` registers
     - In ``shift`` the port budget of ``rst_n`` is 8 ns (20% of the
       40 ns shift period), so the 7.5 ns bound between the clocks could
       never hold for it (run 08: -4.82 ns). Its bound is the shift period
       less that budget. In ``func`` the 7.5 ns bound applies.
   * - ``set_false_path -hold``
     - from ``rst_n`` to ``pclk`` registers
     - ``rst_n`` sets the APB side's core-reset flag at once and is released
       there through the flag's own synchroniser.
   * - ``set_false_path -hold`` (flow only)
     - from ``scan_en`` and ``test_mode``
     - Both are static in every mode that sign-off times, so hold buffers on
       their trees would serve no mode.

There is no clock group and no full false path, so every crossing keeps a
setup bound.

The flow's SDC
==============

The flow closes one SDC in which ``scan_en`` and ``test_mode`` are free, so
that the functional path into each scan flop's ``D`` and the shift path into
its ``SCD`` are both timed and both get hold repair. Its clocks are the
functional ones, which makes every shift path a 7.5 ns or 20 ns path, far
tighter than the 40 ns of shift. The scan ports therefore take 20% of their
functional clock's period (1.5 ns against ``clk``, 4 ns against ``pclk``)
rather than of the shift period, and ``scan_en`` and ``test_mode`` are timed
like a scan input. With ``test_mode`` free, ``rst_n`` also reaches every
core flop through the reset synchronisers' test bypass, a path that only
shift uses, so it too gets 20% of the core period in the flow rather than
3.75 ns. Hold does not depend on the period, so hold repair in the flow
covers shift hold too.

Scan replacement recreates every flop, and the SDC that the floorplan stage
writes back loses the exceptions on flop pins. The make flow therefore hands
the project's own flow SDC to placement again.

SRAM clock branch
=================

The SRAM clock pins get their own branch of the tree, arriving earlier than
the mean register clock by an offset ``d``. We derive ``d`` at the slow
corner from the SRAM's Liberty and the scan flop (``sg13g2_sdfrbpq_1``).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - Value
   * - SRAM clock to output
     - 5.32 ns
   * - SRAM address setup, data setup
     - -0.6 ns, -0.8 ns
   * - SRAM enable (``MEN``, ``WEN``) setup
     - 0.45 ns
   * - SRAM address hold, data hold
     - 0.85 ns, 1.03 ns (fast corner 0.34 ns, 0.40 ns)
   * - scan flop clock to output, 23 fF
     - 0.39 ns (fast corner 0.17 ns)
   * - scan flop setup
     - about 0.25 ns

Read path, from an SRAM output to its register: the data leaves at
``-d + 1.05 x 5.32`` and must arrive by ``7.5 - 0.22 - 0.25``. The slack is
``1.44 + d`` less the wire, so every ns of offset is a ns of read slack.

Hold at the SRAM inputs: a register's output, at ``0.95 x 0.39 = 0.37`` ns
after the mean edge, must come ``hold + 0.05`` after the SRAM's edge at
``-d``. For the address this needs ``d >= 0.85 + 0.05 - 0.37 = 0.53`` ns,
for the data ``d >= 0.71`` ns. The enables need no offset.

Setup at the SRAM inputs: a register's output through the port multiplexers
(about 1.5 ns) must arrive by ``7.5 - d - 0.22 - 0.45``. With ``d`` = 0.5 ns
this leaves about 4 ns, so the offset does not bind here until it passes
4 ns.

We take ``d`` = 0.5 ns, balanced within 0.1 ns among the ten SRAMs. It lets
the address hold be met by a register's own clock to output, leaves about
0.2 ns of hold padding on the data inputs (the write-data multiplexers of
the accumulators give part of it), and adds 0.5 ns to the read slack. At the
fast corner the offset shrinks with the buffer delays to about 0.25 ns,
against an address hold of 0.34 ns and a clock to output of 0.17 ns, so
hold repair at the fast corner adds little. A larger offset would help the
read path further but moves the SRAMs away from the registers they exchange
data with in the same cycle, which sign-off holds within 500 ps of the mean
where a design has macros.

The clock tree stage realises the branch in three steps.

* Before the tree (``flow/cts_pre.tcl``) the twenty SRAM clock pins are
  taken off ``clk``, so that the tree builder balances the registers and
  clock gates alone.
* After the tree (``flow/sram_clock.tcl``) the pins are grouped by strip
  side and by the channel or band that they face: six groups of two or
  four pins, one ``sg13g2_buf_8`` leaf each, all driven by one
  ``sg13g2_buf_16`` trunk above the stack's middle, whose wires run down
  the spine between the strips. The trunk is fed from the clock port's
  net through a chain of delay cells.
* The script then reads the late arrival at the slow corner in the flow's
  session. A leaf more than ``SRAM_SPREAD_NS`` (0.08 ns) earlier than the
  latest gets a buffer ahead of it, and the chain grows, a
  ``sg13g2_dlygate4sd3_1``, a ``sg13g2_dlygate4sd1_1`` or a
  ``sg13g2_buf_2`` at a time by the delay still missing, until the SRAMs'
  mean lies within 0.06 ns above ``SRAM_OFFSET_NS`` (0.5 ns) before the
  registers' mean.

The flow SDC is then sourced again with ``::clock_tree_built`` set, so the
port budgets count from the tree's mean arrival, and timing repair runs at
both corners (``flow/cts_post.tcl``). Repair adds slew buffers to the
branch and moves the registers' mean, which took the offset from 0.443 ns
at tuning to 0.205 ns at the end of the tree stage in run 13d, and routing
took it lower again (0.002 to 0.093 ns at sign-off). After the repairs the
chain is therefore shortened from the trunk's end, one cell at a time,
until the offset is within 0.06 ns of ``SRAM_OFFSET_FINAL_NS`` (0.80 ns),
which leaves room for the loss in routing: 0.17 ns from the tree stage to
sign-off in run 14 (0.641 to 0.473 ns), and 0.23 ns from the tree stage to
global route in run 15's first start (0.572 to 0.346 ns, with a target of
0.65 ns then). A delay cell removed can take
0.2 to 0.4 ns at once (tree trial 15: 0.793 ns), so ``sg13g2_buf_2``
cells go back in, one at a time, while the offset is more than 0.06 ns
over the target, and the trunk is never left on a delay cell: on trial
15's global route a ``sg13g2_dlygate4sd3_1`` driving the trunk's input
read 0.187 ns of slew at its output. On run 13d's placement this
gave 0.611 ns at slow at the tree stage (clock report on the tree
database, 4 of the 6 chain cells removed).

``scripts/clock_report.tcl`` (``make clock-report``, and ``make signoff``
on the final database) measures the result one corner at a time: the
registers' mean insertion delay, their spread (skew), and each SRAM pin's
offset before the mean, all midway between the early and the late
arrival. It fails at the slow corner unless the mean offset lies between
0.4 and 0.7 ns and the SRAM pins lie within 0.1 ns of each other. The run
records give the figures of each build.

Register skew
-------------

The tree is built to the clock slew bar, not to a skew target. The port
budgets count from the registers' mean arrival, so the skew that they need
is that of the port registers, which sign-off holds within 0.5 ns of the
mean. Between registers, setup and hold repair take the spread as it is,
and it costs only hold buffers and setup margin. In run 13d the registers'
arrivals spread over 1.391 ns at slow (mean 2.550 ns), most of it from the
buffers of the clock slew repair, hold repair covered it (+0.043 ns at
sign-off), and one input-stream register stood 0.608 ns before the mean,
over the port bar.

The tree stage therefore balances the port registers. A register counts as
one when its D input comes from a data port (``s_axis_*``, ``m_axis_*``,
``apb_*``) or its output reaches one, through logic; 356 are found. Any that
is clocked more than 0.3 ns before its clock's mean arrival at slow, on the
placement estimates, gets a ``sg13g2_buf_2`` on its own clock pin, one stage
a round. The 0.2 ns left under the 0.5 ns bar covers the difference
between the estimates and the extraction (run 13d: 0.04 ns on that register,
up to 0.17 ns on the spread). On run 13d's placement three registers were
balanced and the earliest port register came within 0.273 ns of the mean.

Every clock net keeps at most 8 loads, the Liberty limit, and a clock net
that reaches farther than 300 um gets a ``CLOCK_LONG_CELL`` driver: run
13d's slowest routed clock nets were 300 to 470 um long behind
``sg13g2_buf_8`` buffers of the slew repair. Release 1.0 took
``sg13g2_buf_16`` for it, and release 1.1 ``sg13g2_buf_8`` (see "Clock
tree" below).

Distances in the tree stage run along the route that a clock wire can
take. The SRAMs obstruct Metal1 to Metal4, and Metal5 runs east to west,
so no vertical wire crosses a strip row: a clock net whose driver lies in
one channel or band and a load in another is routed round the strips,
through the spine or a corridor. In run 14 all 25 tree pins over the bar at
slow (worst 0.445 ns) sat at the end of such nets, 340 to 360 um apart on
the placement estimate and about 1,000 um routed with 0.2 to 0.3 pF of
wire, and the SRAM branch's leaf for channel C1's west strip, fed across
two strip rows, arrived 0.25 ns after the others. The estimate ignores the
strips, so it read all of them short. A load farther than ``CLOCK_SPLIT_UM``
(400 um) along its route therefore gets a ``CLOCK_LONG_CELL`` on the way: at
the gap's mouth on the load's side where the route goes round a strip,
else at the mouth on the driver's side, else halfway; a point less than
``CLOCK_NEAR_UM`` from either end is skipped, so that a buffer legalised
beside a mouth is not followed by another there. Every clock net below
then runs within one channel, band or gap, where the estimate holds. On
run 14's placement this added 277 buffers to the register tree and 7 to
the SRAM branch in four rounds (tree trial 15), and with the slew repair's
bar at 0.10 ns (``CLOCK_SLEW_NS``) 355 and 7 (run 15).

The blanking revision's tree stage has no split (``TREE_VARS`` in the
Makefile). At 57% of the core less the macros, its rows could not take
the split's buffers: in run 15 the legalisations after the tree stage's
repairs moved cells up to 313 um and left -6.73 ns. Its routed pins over
the bar get the ECO's repeaters instead ("The ECO's modes").

The revision's tree is also built of smaller buffers. The tree builder
picks ``sg13g2_buf_16`` for the root of each gated tree and every level
under it unless told otherwise, and on the revision's 95 trees that came
to 1,241 ``sg13g2_buf_16`` of 56,292 um^2, 8% of its cells after the tree
stage, on rows that the revision fills to 83% (run 17). ``TREE_VARS`` gives
the builder ``sg13g2_buf_8`` for roots and levels and ``sg13g2_buf_4`` at
the sinks (``CTS_ARGS``, which also repeats the cluster size and buffer
distance). On run 17's placement that took 26,913 um^2 off the cells and
the tree stage from -0.35 ns to -0.03 ns, its worst clock load slew at the
slow corner on the fitted estimates from 0.130 to 0.142 ns, and the first
global route from 1,506 overflows to 32 (blank trial 19f, runs record
"Run 19"). Release 1.0's base kept the stock choice. Release 1.1 builds
both revisions' trees this way (see "Clock tree" below).

After each timing repair of the tree stage, chains of four or more
``rebuffer*`` cells in series are removed and repair runs once more
(``flow/rebuffer_chains.tcl``): repair had strung 17 ``sg13g2_buf_1``
cells on one side path in tree trial 15b, worth 2.8 ns of delay.
The cells are handed to the resizer as the timer's own objects. By name,
``remove_buffers`` found none of seven cells that repair had added inside
``g_lane[0].u_power``, whose names the database holds with their escapes
doubled, and with no cell it removed every buffer of the design, the tree
too (blank trial 19c: 7,096 buffers, then a crash). A cell that the timer
cannot find now stays in place with a warning, and the strip stops with
``FLW-0979`` if the resizer removes more cells than it was given.
``scripts/rebuffer_chains_selftest.tcl``, run by ``make signoff`` on each
revision's placed database, puts four ``rebuffer*`` buffers in series in
front of one flop and expects the strip to remove those four alone, and, in
a second session with the removal made to take every buffer, expects it to
stop with ``FLW-0979``. Both cases pass on run 17's placed databases of
both revisions, and the second fails with the script as it was before. With the change, the base's tree
stage rebuilt from run 17's placed database gives the same cells at the same
places as run 17's (trial 19, compared instance by instance), so the base's
signed-off layout stands.

Clock tree
==========

Both revisions build the core clock's tree the same way, from the
floorplan's groups of registers rather than from one tree over the die.
Its levels, from the ``clk`` port down:

.. csv-table::
   :header: Level,Cell,Placed,Set by
   :widths: auto

   root tree,``sg13g2_buf_8``,"by the tree builder, trunk buffers 400 um apart",``CTS_ARGS``
   clock gates,``sg13g2_slgcp_1``,"at the centre of their registers, one copy for each group no wider than 250 um",``flow/clock_gates.tcl``
   register groups,``sg13g2_buf_8``,"at the centre of each group of ungated registers no wider than 250 um",``flow/clock_regions.tcl``
   each gate's and group's tree,``sg13g2_buf_8``,by the tree builder within the group,``CTS_ARGS``
   leaves,``sg13g2_buf_4``,over at most 8 registers,"``CTS_ARGS``, ``CLOCK_LEAF_CELL``"

The builder balances the gates' and the groups' trees against each other
with delay buffers on the root tree, as it balances any gated tree. A
group no wider than 250 um lies within one band, channel or corridor, so
none of its nets crosses a strip row, which no vertical wire crosses. Only
the root tree's nets reach across the strips, through the spine and the
corridors. The slew repair (``flow/clock_slew.tcl``) then works to 0.12 ns
on the estimates: a gate gets a buffer beside it, the loads of a net over
the bar are grouped under new ``sg13g2_buf_8``, and in the base a load
farther than 400 um along its route gets an ``sg13g2_buf_8`` on the way
(see "Register skew"). The SRAM branch follows as before ("SRAM clock
branch"), and the ECO adds a repeater where a routed pin is over 0.14 ns
("The ECO's modes").

The base's routed tree of release 1.1 (run 30, the project's clock report
on sign-off's extraction, mode func):

.. csv-table::
   :header: Corner,Register insertion mean (ns),Spread (ns),SRAM offset (ns),SRAM spread (ns),Worst tree pin (ns)
   :widths: auto

   slow,2.198,0.783,0.555,0.054,0.133
   typical,1.362,0.481,0.351,0.034,0.091
   fast,0.902,0.318,0.234,0.029,0.067

Release 1.0's base read 2.494 ns and 1.045 ns at slow. The blanking
revision's tree of release 1.1 (run 30):

.. csv-table::
   :header: Corner,Register insertion mean (ns),Spread (ns),SRAM offset (ns),SRAM spread (ns),Worst tree pin (ns)
   :widths: auto

   slow,2.354,1.134,0.642,0.032,0.148
   typical,1.453,0.684,0.397,0.021,0.092
   fast,0.957,0.440,0.259,0.021,0.065

Release 1.0's revision read 2.800 ns and 1.110 ns at slow. The spread is
above the 0.5 ns that the tree aims at in both revisions, and the groups'
trees are balanced by the tree builder alone: a group of few registers
comes out late, as the revision's reset synchroniser did (0.597 ns after
the mean in trial 26a), and so does a gated branch far from its leaf
(``acc_q[0]``, 0.575 ns in run 29); the ECO's port register step brings
such registers forward. The route round the strips still costs the
base 88 clock nets of 300 um or more, whose drivers draw 1.81 mW (run 23,
against 120 nets and 4.25 mW in release 1.0; run 21's scripts).

The clock nets' routing rules differ by revision. The base keeps the rule
that the tree builder gives the nets near each tree's root: double
spacing at the default width on Metal1 to Metal5, on 403 of its 1,718
clock nets in run 23, none of them a leaf, and the default rule on the
rest. No net is shielded, since the flow has no shielding
command. The blanking revision takes the rule off every clock net before
global routing, because its incremental routes took the rules off one net
at a time and stalled (``GRT-0273``, runs 17 and 19; ``flow/grt_blank.tcl``).
Sign-off does not judge crosstalk, so the reason for a rule comes from the
extraction. In run 23's typical extraction of the base, the nets without a
rule carry 47.6% of their capacitance as coupling to other nets (12.4 pF of
26.1 pF, three quarters of it to signal nets), and those with the rule 0.1%,
with 0.125 fF per um in all against 0.178 fF per um (run 21's scripts on
run 23's sign-off folder; runs record, run 23). In release 1.0's revision,
with no rule at all, the share was 48.2% (run 21). The rule thus removes
the clock's coupling where it is applied. Why the extraction finds no
coupling at all on those nets, rather than a smaller share, was not
traced. The leaves, with 42.9% coupling over 15.0 pF, are where a rule
would gain most. They keep the default rule, as the tree builder leaves
them; a rule on them was not tried.

Release 1.0's trees were built over the whole die. The base took the
builder's ``sg13g2_buf_16`` at every level, 1,175 cells drawing 16.2 mW of
its 23.6 mW of clock power, and its slew repair added 364 cells and
5.9 mW, most of them on routes round the strips (run 21). The registers'
arrivals spread over 1.05 ns at slow. The tree trials of run 22 gave the
cells and the groups above.

The ECO's modes
===============

The ECO (``flow/eco.tcl``) repairs the routed layout on sign-off's
extraction in both modes in one session: hold in ``shift`` with the shift
SDC, then setup and hold in ``func`` with the func SDC read over it. The
timer adds what each ``read_sdc`` gives to what stands, so clocks, delays
and case settings are replaced but path exceptions stay, and the one
exception that only ``shift`` has (the 32 ns bound from ``rst_n`` to the
``pclk`` registers) stayed in force in ``func``. The ECO then timed
``u_regs/u_core_flag``'s recovery from ``rst_n`` against 32 ns
(+23.87 ns), and a hold repair was free to put a 0.80 ns
``sg13g2_dlygate4sd3_1`` on ``rst_n`` for a removal margin at
``u_core_reset``; sign-off, one mode at a time, found the path at
-0.572 ns (run 19) and -0.570 ns (trial 20b, run 20's record). Before
the func SDC is read, the ECO now unsets every exception that the shift
SDC has and the func SDC lacks, by its ``-from`` and ``-to``, and stops on
one that it cannot read so. On run 19's routed layout the ECO then reads
the path at +0.273 ns and puts no delay cell on ``rst_n`` (trial 20e), and
sign-off read +0.264 ns in run 20. The base's ECO runs the same code; with
it, run 20's base ECO wrote the same database as run 17's, byte for byte.

Nets that the repairs make have no wire until the ECO's incremental
global route, so its steps time them without one. In run 29's blanking
revision the first ``repair_design`` split a fanout with an
``sg13g2_buf_1`` that drove both transpose SRAMs' ``A_ADDR[4]``, 740 um
apart; the SRAM driver step read the pins under its bar, the global route
gave 1.56 ns, and sign-off found 1.686 ns against the macro's 0.5952 ns.
After the global route of the changed nets the ECO therefore runs the
SRAM driver step (``eco_mend_pins``) once more, on those routes. If it
changes a cell, the changed cells are legalised with every other cell
locked, the wires of the nets that they touch go, and the incremental
global route runs again. On run 29's blanking revision (trial 30a) it
took that buffer to ``sg13g2_buf_4`` and its neighbour on ``A_ADDR[3]``
to ``sg13g2_buf_2``, and the second global route left no pin over a limit.
Run 30's ECO did the same, and its sign-off found no pin over; the
revision's worst SRAM pin was ``u_acc_s0_l0``'s ``A_ADDR[7]`` at
0.518 ns. In the base the second mending found nothing to do.

The session times the nets that the repairs touch on estimates, and these
can read well under sign-off's extraction. The ECO therefore reads the
SRAM pins first, on its input extraction, before any edit. A pin over
its bar there counts as over in the first mending, whatever the session
reads later. In run 31a's blanking revision two address pins behind
``sg13g2_o21ai_1`` (no larger size) read 0.597 and 0.579 ns there. The
mending read them under 0.456 ns and left them, and sign-off found 0.694
and 0.685 ns. SRAM outputs count as over from 25% under their 64 fF
(``ECO_MACRO_CAP_MARGIN``; inputs stay at 20%). In the same run,
``u_acc_s1_l0/u_macro/A_DOUT[20]`` read 50.6 fF at the ECO and 68.28 fF at
sign-off. Before the second mending, setup is repaired again on the
global routes of the changed nets, and hold after it
(``ECO_ROUTED_SETUP_MARGIN``). The base repairs to 0.2 ns there and the
revision to 0.35 ns. In the revision, a path through the weak driver
step's new buffers and a chain of ``sg13g2_buf_1`` fanout buffers read
+0.07 ns on these routes and -0.086 ns at sign-off (run 31a). Repaired to
0.2 ns, it read over 0.17 ns and then -0.0015 ns at sign-off (run 31b).

The ECO's last readings are of the global routes, and its detailed
routing and antenna repair come after them. In run 31c sign-off found
``fanout18027/X``, a fanout buffer that the ECO's ``repair_design`` had
added, at 303 fF against its 300 fF. So the ECO ends in electrical
rounds on the extraction that sign-off uses (``flow/eco_electrical.tcl``,
from the Makefile's ECO recipe). The sign-off command's parasitics run
extracts the ECO's finished layout. The round then lists every signal pin
within 5% of its slew or capacitance limit, or over its fanout limit,
antenna diodes aside, at the three corners in ``shift`` and in ``func``.
With none listed, the layout stands. Otherwise the driver of each listed
pin's net goes up one drive strength, and a pin whose driver has no
larger size gets a buffer beside it. ``repair_design`` runs only for a
fanout over its limit: in trial 33b it left ``fanout18027/X`` and
``_0778_/Y`` as they were, since its own wire estimate read their loads
under the extraction. The SRAM diode step follows the new nets, and the
changed cells are legalised with the rest locked. The changed nets are
then routed again, and the layout is finished, streamed and extracted
again. There are up to three mending rounds (``ECO_ELECTRICAL_ROUNDS``),
then one that only lists. In run 33 the base's first round listed none.
The revision's first round upsized ``fanout18027``, ``_0778_``,
``fanout18082`` and ``fanout18086``; its second buffered
``u_acc_s0_l1/u_macro/B_ADDR[7]`` (0.583 ns, whose driver has no larger
size); its third listed none, and sign-off passed.

The ECO has six more steps, switched on for both revisions by
``ECO_STEPS`` in the Makefile. They came with the blanking revision's
tree, and release 1.0's base ran without them:

* ``ECO_CLOCK_SLEW`` 0.14 ns: clock pins over it get a repeater of their
  driver's size, one per group of far pins, placed where the tree stage
  would place it on the route round the strips (``flow/clock_slew.tcl``'s
  procedures, read without its main body). The revision's clock nets are
  routed without non-default rules, and run 19's sign-off found 10 tree
  pins over the clock report's 0.150 ns bar at slow, all at the end of
  routes of 500 to 920 um from an ``sg13g2_buf_16``. Where the route from
  the driver to the repeater is still over 400 um (the tree stage's
  ``CLOCK_SPLIT_UM``), a second repeater goes on the way. Run 20: 8
  repeaters, worst tree pin 0.143 ns at slow.
* ``ECO_SRAM_SPREAD_MAX`` 0.08 ns: while the SRAM clock pins' arrivals at
  slow spread over it, an ``sg13g2_buf_2`` goes in at the input of the
  driver of the earliest pin, which delays that leaf's SRAMs alone. In run
  23 the routed base's SRAM leaves came apart after the tree stage had
  balanced them on the estimates: the l0 and l2 accumulators arrived
  0.125 ns before the rest, a spread of 0.144 ns against the 0.1 ns bar.
* ``ECO_SRAM_OFFSET_MAX`` 0.68 ns: while the SRAM branch's offset before
  the registers' mean is over it, an ``sg13g2_buf_2`` goes in at the input
  of the branch's trunk. With three corners loaded, the offset is taken
  from the late arrivals and divided by the late derate (1.05), which gives
  the clock report's midway arrival at slow. Run 19 ended at 0.707 ns,
  over the 0.7 ns bar of the SRAM clock branch's section; run 20 at
  0.569 ns.
* ``ECO_WEAK_SLACK`` 0.3 ns: on every path to an endpoint under it at
  setup, a driver of over 0.03 pF at over 0.5 ns of slew goes up one drive
  strength (not into the flow's don't-use list), or gets an
  ``sg13g2_buf_4`` beside it that takes its loads, before the setup
  repair. In run 19 the ECO's repair read +0.04 ns and sign-off
  -0.153 ns behind an ``sg13g2_xnor2_1`` driving 72 fF; in run 20 it
  mended 30 drivers, the repair reached +0.121 ns and sign-off read
  +0.126 ns.
* ``ECO_RESET_SPLIT``: a reset pin that still misses setup-side after the
  repairs, behind a delay cell, is moved ahead of the delay cell through
  its own ``sg13g2_buf_8``. With the exceptions unset it had nothing to do
  in run 20.
* ``ECO_PORT_SKEW_MAX`` 0.40 ns: a register on a port path in mode func
  (a timed path from a data input to it, or from it to an output, so the
  case analysis on ``scan_en`` and ``test_mode`` counts) that arrives at
  slow more than 0.40 ns after the registers' mean loses the tree
  builder's delay buffers (``delaybuf_*``, one load each) on its clock
  path, nearest first, while the estimate is over; a buffer stays where
  any register below it is within the bound. Sign-off holds such
  registers within 0.5 ns of the mean. In trial 26a the revision's reset
  synchroniser, a register group of two under its own buffer, arrived
  0.597 ns after the mean behind three delay buffers; the step takes two
  off (0.392 ns at its estimate) and finds nothing to do in the base
  (runs 26 and 27 record). A register still over with no such buffer has
  its clock pin moved up one level, from its leaf buffer's output to that
  buffer's input net (below the same clock gate), where the leaf drives
  other loads too. In run 29's revision ``acc_q[0]``, the last register
  of a scan chain and so on a port path in func, arrived 0.575 ns after
  the mean: its gated branch has two clock repeaters ahead of the gate and
  two tree levels below it. The move takes 0.175 ns off at the ECO's
  estimate (trial 30a), and run 30's sign-off read 0.412 ns.

Checks in the flow
==================

After synthesis, ``flow/check_sdc.tcl`` reads each of the three SDC files
on the netlist in a session of its own. The build stops when any object
that an SDC names matches nothing, or when ``check_setup`` reports anything
(an unconstrained endpoint, an unclocked register, a port without a delay).
After the scan chains are stitched, the placement stage repeats the
``check_setup`` test on the flow's SDC.
