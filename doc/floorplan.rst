=========
Floorplan
=========

The slice is a 1.6:1 rectangle, wider east to west, with its ten SRAMs in a
stack of five rows along the south edge. The logic that feeds the stack sits
in a band across the top, the lanes that read, add and write the
accumulators sit in two channels inside the stack, and the power lanes, the
register file and the readout sit in corridors at the stack's west and east
ends. The input stream enters on the west edge beside the top band, the
output stream leaves on the east edge, and APB, clocks, resets and scan
enter from the north. The south edge abuts the next slice and carries no
pin.

.. image:: layout.png

The flow that builds it is ``flow/config.mk`` with its hook scripts, run by
``make`` (``make place`` for the placed database). The scripts find the
SRAMs by master name and their roles by instance name, so they hold as long
as the RTL keeps the names below.

Die and core
============

The block is delivered at ``LANES`` = 2 (specification, "Sizing"), and the
die is sized for it. The four-lane size keeps its own die in
``flow/config.mk``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``LANES`` = 2 (delivered)
     - ``LANES`` = 4
   * - die
     - 1826.40 x 1141.56 um (aspect ratio 1.600)
     - 1905.12 x 1190.70 um
   * - core inset
     - 14.4 um (30 sites) east and west, 11.34 um (3 rows) north and south
     - the same
   * - core less macros (962,666 um^2 of SRAMs)
     - 1,048,632 um^2
     - 1,228,933 um^2
   * - scan-inserted netlist at the floorplan
     - 545,819 um^2, 34,507 cells
     - 640,661 um^2, 41,008 cells
   * - utilisation
     - 52.0%
     - 52.1%

Utilisation is always the standard-cell area over the core less the
macros. The die is sized so that the scan-inserted netlist covers 52% of
that area: the cell area is that of the floorplan stage, after ABC's buffers
are removed, every flop is swapped for its scan twin and the tie cells are
split, so it is the netlist that placement starts from. With a core of
``1.6 H - 28.8`` by ``H - 22.68`` um for a die of ``1.6 H`` by ``H``,
``545,819 / 0.52 + 962,666`` um^2 of core gives ``H`` = 1141.8 um. We take
the die height on the row grid (0.42 um steps) and the width as 1.6 times
the height on the site grid (0.48 um), which gives 1826.40 x 1141.56 um and
52.05% on the netlist that the sizing used.

The stack sets a floor that this size clears: the rows of strips, channels
and gaps are 854.85 um high and 1445.66 um wide (two strips and the spine),
so the top band is about 264 um high and each corridor about 176 um wide. A smaller netlist shrinks
only the top band and the corridors.

The RTL is now frozen (README, "RTL freeze"). Its scan-inserted netlist
has 545,833 um^2 of cells at the floorplan (34,509 cells), which gives the
same die by the same rule (``H`` = 1141.82 um, 52.1% on the rows' grid),
so the outline above is the frozen one (run 07).

Strip stack
===========

.. list-table::
   :header-rows: 1

   * - Row
     - Bottom edge (um from the core's south edge)
     - West strip
     - East strip
     - Orientation
     - Pins face
   * - R1
     - 0
     - ``u_acc_s0_l0``
     - ``u_acc_s0_l2``
     - MX
     - up, channel C1
   * - R2
     - 216.97
     - ``u_acc_s1_l0``
     - ``u_acc_s1_l2``
     - R0
     - down, channel C1
   * - R3
     - 358.94
     - ``u_acc_s0_l1``
     - ``u_acc_s0_l3``
     - MX
     - up, channel C2
   * - R4
     - 575.91
     - ``u_acc_s1_l1``
     - ``u_acc_s1_l3``
     - R0
     - down, channel C2
   * - R5
     - 717.88
     - ``u_transpose/u_tbank0``
     - ``u_transpose/u_tbank1``
     - MX
     - up, top band

The master's pins lie along its south edge, so R0 faces them down and MX up.
The west strip of each row starts at x = 176.16 um from the core's west
edge and the east strip 40 um after the west one ends (the spine), which
centres the stack to the nearest site.

Each channel is 80 um high: 20 um of halo on each pin edge and 40 um (ten
rows) for the lane's registers and adders between them. A lane's two SRAMs
face each other across its half of a channel, so the read data, the sum and
the write data of one lane stay within 80 um vertically. Back-to-back rows
(R2 and R3, R4 and R5) stand 5 um apart, because
the macro's Metal3 reaches its side edges and its Metal4 supply pins its
north edge, where two abutting macros would short or violate spacing.

The strips block Metal1 to Metal4, and Metal5 is horizontal, so no signal
crosses a strip from south to north. The two strips of each row therefore
stand 40 um apart (``MACRO_SPINE_UM``), and this spine through the whole
stack is left without rows: its Metal2 and Metal4 tracks carry the nets
between channel C1, channel C2 and the top band straight across. Placement
is free and puts some logic that serves both lanes, such as the SRAM port
multiplexers' shared selects and parts of the readout, in the channels;
before the spine such nets took the zero-capacity edges over the strips,
and global routing did not converge (run 07). Other nets between the
channels and the corridors run along the channels.

Halos are hard placement blockages: 20 um on a strip's pin edge and 10 um
on its other edges, clipped to the core. Rows are cut 10 um clear of every
strip (``flow/rows.tcl``), so no sliver of row is left in the 5 um gaps.

Regions
=======

The regions are a budget, not fences: placement is free to use any row, and
the budget shows early where a region is running full. Three groups of
registers are anchored, though (next section). The table gives the rows of
each region, the cells that the budget assigns to it (the floorplan's
scan-inserted netlist) and the cells placed in it after detailed placement
with the anchors (``make area-report`` on run 11c's ``3_place.odb``,
buffers included).

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um^2)
     - Units in the budget
     - Budget (um^2)
     - Placed (um^2)
   * - Top band
     - 438,668
     - ingress, row engine, transpose, column engine
     - 387,804 (88.4%)
     - 312,663 (71.3%)
   * - Channel C1
     - 57,835
     - lane 0 and its SRAMs' wrappers, half the readout's multiplexer
     - 45,273 (78.3%)
     - 31,222 (54.0%)
   * - Channel C2
     - 57,835
     - lane 1 and its SRAMs' wrappers, half the readout's multiplexer
     - 45,273 (78.3%)
     - 30,003 (51.9%)
   * - West corridor
     - 145,435
     - power unit of lane 0, register file, resets
     - 41,303 (28.4%)
     - 99,796 (68.6%)
   * - East corridor
     - 144,779
     - power unit of lane 1, readout
     - 57,072 (39.4%)
     - 101,786 (70.3%)

The top band's budget is 88% of its rows, so the row engine's and the
column engine's last stages spill into the corridors: placed, the top band
holds 71% and the corridors about 70% each. Placement puts both power
units in the east corridor, beside the east ends of their channels, and
the row engine's overflow in the west corridor; the anchors keep it so.

Anchors
=======

The first global placement runs without ports, and the scan chains are
stitched from its result. Left free there, the readout settled in the
west corridor, away from its output ports on the east edge, and its
word multiplexer spread over both channels; after routing its worst setup
path ran 1.1 mm east and back, at -1.02 ns after the ECO (run 09).
``flow/anchors.tcl`` therefore fixes five groups of registers before the
first global placement and releases them after the second:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Box (um, x0 y0 x1 y1)
   * - readout
     - the output queue (``entry``, ``m_axis_*``, ``queue_valid``) and its
       clock gate, 189 cells
     - 1670 250 1800 450, between the channels' heights, beside the ports
   * - readout, channel C1
     - the word register and select copy of ``g_channel[0]``, 34 cells
     - 1560 158 1665 216, at the east end of channel C1
   * - readout, channel C2
     - the word register and select copy of ``g_channel[1]``, 34 cells
     - 1560 517 1665 575, at the east end of channel C2
   * - power unit, lane 0
     - the output registers ``pw_*``, 34 cells
     - 1670 30 1800 230, beside channel C1's east end
   * - power unit, lane 1
     - the output registers ``pw_*``, 34 cells
     - 1670 470 1800 690, beside channel C2's east end

Anchors are spread evenly over their box's rows, each with at least its
own width free beside it, so other cells share the rows. Holding the
readout alone pushed both power units into the west corridor and the
column engine's output stages after them into channel C2, whose nets to
the top band overflowed over the strips in global routing (run 11a). With
the power units held too, the readout's queue and most of its logic stand
in the east corridor and the column engine stays in the top band (run
11c).

The readout's channel registers follow the change of its schedule after
run 12c (specification, "Readout"). Each channel's word is chosen and
registered where the accumulator banks' read data leave the channel, so
only a registered word crosses to the queue. At global route in run 13
the readout's worst endpoint had +0.08 ns, from the ``m_axis_tready``
input budget, where run 12c's routed base missed by 1.69 ns from
``u_readout/clear_set`` to the queue.

Pins
====

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Range
     - Layer
   * - ``s_axis_*``
     - west
     - beside the top band, from 20 um above the stack to the core's top
     - Metal3
   * - ``m_axis_*``
     - east
     - beside the east corridor, from the core's bottom to the stack's top
     - Metal3
   * - ``apb_*``
     - north
     - west third, above the register file's corridor
     - Metal2
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - within 50 um of the centre, above the middle of the top band
     - Metal2
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - east third
     - Metal2
   * - none
     - south
     -
     -

``flow/pins.tcl`` sets the ranges, and the pin placer orders the pins
within them after global placement.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch (VDD to VDD)
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um
   * - TopMetal1
     - vertical straps over the whole core, the block's supply pins
     - 6.0 um
     - 100.8 um, VSS 12 um after VDD (a pair, 6 um apart)
   * - Metal5
     - horizontal straps over each SRAM, alternating VDD and VSS
     - 2.0 um
     - 20 um, VSS 10 um after VDD
   * - TopMetal2
     - nothing
     -
     -

The rails join the TopMetal1 straps by via stacks at every crossing. Over
each strip the Metal5 straps cross the macro's upright Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and join them and the TopMetal1 straps
above. ``VDDARRAY!`` joins ``VDD``. The chip's TopMetal2 grid lands on the
TopMetal1 straps, which are the block's pins; the block puts nothing on
TopMetal2, so the kit's TopMetal2 spacing rule for wide lines (5 um where
either line is over 5 um wide and they run side by side for over 50 um) is
the chip's to meet there.

The straps stand in VDD and VSS pairs 6 um apart, VDD centred at
50.4 + 100.8k um and VSS at 62.4 + 100.8k um. With the two nets spread
evenly, 50.4 um apart, one net's first or last strap was always 50.4 um
further in than the other's, so the east rail ends ran 58.8 um past the
last VSS strap and the west corridor's VDD rails 90.5 um past their only
stack. Paired, every point of a rail lies within 50.4 um, half the pitch,
of a stack of each net (power grid record, run 13).

Pitch
-----

The static drop limit is 3% per rail, 36 mV at the typical corner's 1.2 V,
which the block and the chip's grid above split between them. A vectorless estimate on the placed
database (typical corner, 20% input activity, no clock tree) gives 230 mW,
of which 207 mW is in the standard cells. Over the core less the macros
that is 0.17 W/mm^2, or ``J`` = 1.4e-7 A/um^2 at 1.2 V, which we use
everywhere as the worst case.

* Metal1 rails, fed at TopMetal1 straps 100.8 um apart: each rail carries
  one row's current, ``i = J x 3.78 um = 5.4e-7 A/um``, through
  ``0.135 / 0.44 = 0.31 ohm/um``. The drop midway is
  ``i r P^2 / 8 = 0.21 mV``.
* Via stacks from a rail to a strap carry ``i x P = 54 uA`` each through
  about 8 ohm, 0.43 mV.
* TopMetal1 straps, 6 um wide (0.0035 ohm/um), each serving a 100.8 um wide
  stripe: if the chip feeds them only every 200 um along their length, the
  drop between feeds is ``J x 100.8 x 0.0035 x 200^2 / 8 = 0.25 mV``.
* SRAMs: an SRAM draws up to about 8 mA with both ports busy at full rate
  (the estimate gives 2.3 mW each). Seven VDD straps of Metal5 cross it,
  each joined to seven TopMetal1 straps, and a Metal4 pin lies within 9 um
  of any point of a strap. The lateral drop on Metal5 is under 0.2 mV, and
  the current per strap is far below Metal5's 2 mA/um.

So the drop inside the block is about 1 mV, under 3% of the 36 mV budget,
and the rest is left to the chip's grid. The pitches are therefore set by the
routing, not by the drop. Metal5 is the only signal layer that crosses the
strips, so it carries no straps between them: over the standard cells the
rails reach the TopMetal1 straps directly, and Metal5 stays free for the
horizontal traffic in the channels and the top band. Over a strip the
straps take 2 um in 10 um, 20% of its Metal5 tracks, which leaves about 260
tracks per strip for signals crossing it. The 20 um pitch guarantees two
VDD straps over the 47 um tall ``VDD!`` pin field of each orientation. The
TopMetal1 pitch of 100.8 um (27 rows) keeps the via stacks, which block
Metal2 to Metal5, to 6% of the core's width.

These are estimates from hand figures. The sign-off drop analysis runs on
the routed layout.

Clocking
========

``clk`` and ``pclk`` enter in the middle of the north edge, above the
middle of the top band, where most of the core flops are. The tree is
built at the clock tree stage, which is later work: the SRAM clock pins get
their own branch, balanced among themselves and arriving 0.5 ns before the
mean register arrival at the slow corner, as the constraints document
derives. The tree's leaves need ``CTS_CLUSTER_SIZE`` of 8 at most, the
kit's fanout limit, and its trunk ``CTS_BUF_DISTANCE`` of about 100 um.

Scan
====

Every flop is swapped for ``sg13g2_sdfrbpq_1`` before the power grid is
built (``flow/scan_replace.tcl``), with its ``SCE`` on ``scan_en``. After
global placement ``flow/scan_stitch.tcl`` stitches eight chains by
location:

* chains 0 to 6 hold the ``clk`` flops, cut into equal lengths from one
  serpentine order over 60 um bands of the core;
* chain 7 holds the ``pclk`` flops, in the same order;
* a synchroniser's stages stay together in shift order, so a first stage
  feeds only its second stage and no chain ends on a first stage;
* chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and the RTL's tie
  on ``scan_out[i]`` is removed.

In run 03 the chains held 699 or 700 ``clk`` flops each and the ``pclk``
chain 50 flops, so a pattern shifts in 700 cycles, 28 us at 25 MHz.

Blanking revision
=================

The blanking revision is built on the base's floorplan, not on one derived
again. ``make REV=blank`` (``build/flow-blank``) writes the base's database
after global placement, the first that has its pins placed, as DEF with
every cell but the SRAMs removed and the SRAMs' signal pins disconnected
(``flow/frozen_def.tcl``). Reading a DEF joins pins to nets by name, and
the base's tie nets carry generated names that the revision's own tie
nets reuse, so with those connections left in, run 14c's revision had an
SRAM's BIST enable on another SRAM's tie-high net. The revision's
floorplan step reads it in place of the pin, macro, row and grid scripts
(``flow/frozen_floorplan.tcl``): outline, rows, tracks, pins, SRAM
placement, halo blockages and every shape of the power grid come from it.
The stock flow would place the pins again after the first global
placement, so the pin placer is replaced by a check that every pin has its
place (``flow/frozen_pins.tcl``), and the grid step only connects the
cells' supply pins (``flow/frozen_pdn.tcl``).

The plan reserved 45,000 um^2 for the blanking unit in the upper west
corridor, beside the ingress, but the base's placement already fills that
corridor to about 70% with the row engine's overflow. Two placements that
held the unit's 382 registers and 14 clock gates there failed (run 14
record). Packed at half a register's width into the corridor's upper
300 um, the corridor reached 81 to 106% of its rows in 100 um bins and
global routing did not converge. Spread from the ingress down the corridor
at the base anchors' spacing, the top band filled to about 90%, and the
tree stage's last legalisation moved cells up to 487 um (setup -12.08 ns).
The revision therefore keeps the base's anchors only and leaves the unit to
the placer, which puts it in the west corridor's lower half (centroid at
x = 79, y = 273 um) with every region under 92% of its rows in 100 um bins;
its tree stage then ended at -0.05 ns and global routing converged (run
14c).

On the corrected floorplan (run 15) the global placer's routability loop
raised the revision's target density to 0.889 (base 0.795), and the tree
stage's legalisations found no room for the tree's and the repairs'
buffers: cells moved up to 313 um, and global routing stopped at 804
overflows. The revision's global placement therefore caps that density at
0.80 (``PLACE_VARS`` in the Makefile), which took the tree stage to
-0.17 ns (blank trial 16). Its global routing then ended with 38
overflows, all horizontal and all in the channels just west of the spine
(x = 820 to 893 um), and in run 16 the incremental route after the repair
stopped on them (``GRT-0232``).

The lanes' buses run along the channels to SRAM pins spread over both
strips and leave through the spine to the top band, so every channel's
horizontal tracks are busiest at the spine. The revision's extra 43,000
um^2 of cells stand in the west corridor, but they push other logic into
the channels, so that after the tree stage channel C1's rows are about 12 points
fuller than the base's. Its global placement therefore holds every cell out of the channel
rows for 80 um either side of the spine (soft blockages that only the
global placer sees, ``flow/spine_mouths.tcl``), and its global routing
keeps back 20% of Metal3 in place of 30% (``flow/grt_pre_blank.tcl``),
since the mouths then hold few cells whose pins need it. With both, trial 17g routed
with 0 overflow. The repair at global route still brought back 13 edges
one track over at x = 850 to 871 um, on which the incremental route
stopped after 50 rounds, so the revision's global routes may end with
overflow and leave it to detailed routing (``flow/grt_blank.tcl``).

These settings did not carry over to run 17's placement of the same
netlist, whose global routing ended with 1,506 overflows, most over the
west strips and in the lower west corridor. The two placements differ
only in the blockages' extent (trial 17's stopped at the side halos'
inner edges); the thread count does not change the placement (run 19).
Both revisions put the ingress in the lower west corridor (centroid at
y = 203 um in run 17, 281 um in the base), some 700 um below the stream's
pins, and holding it near the pins moved the congestion to the top-west
corner (trial 18). Holding the global placer to 70% or 60% of the west
corridor's rows left the tree stage's legalisation without room for every
cell (trials 19c and 19d).

What the revision lacked was room. After the tree stage its cells took 83%
of the rows (the base's 78%), and 8% of them were the clock tree's
``sg13g2_buf_16``, which the tree builder puts at the root and every level
of each gated tree unless told otherwise. The revision's tree is therefore
built of ``sg13g2_buf_8`` with ``sg13g2_buf_4`` at the sinks (``TREE_VARS``
in the Makefile; constraints document, "Register skew"). On run 17's
placement that took 26,913 um^2 off the cells, the tree stage from -0.35 to
-0.03 ns and the first global route from 1,506 overflows to 32, all in
channel C1 just west of the spine (trial 19f).

``make check-frozen`` compares the revision's final database with the
base's: every SRAM's master, place, orientation and status, and every
special wire and supply pin shape of VDD and VSS, as sorted lists
(``scripts/check_frozen.tcl``). ``make check-frozen-selftest`` moves one
SRAM of the base by one site in a copy and expects the check to fail on
that SRAM alone. Run 13d's floorplan database against its own final layout
passes, so routing and the ECO add no special shape. Sign-off's own
``[frozen]`` table in ``signoff/xeng-blank.toml`` holds ports, pins, pin
order, outline and the TopMetal1 layer to the base's final layout.

Antenna diodes
==============

``check_antennas`` judges a net into an SRAM by the macro's LEF, which
gives each input's gate area but whose own metal to that gate
(``ANTENNAPARTIALMETALAREA``, up to 41% of the technology LEF's ratio of
200) the check does not count. The kit's antenna deck reads the macro's
metal and gates in the GDS, but counts a driver's diffusion as protection
even where only a higher metal joins it. So a route into an SRAM input
can pass both and still break the rule while its lower layers are
etched.

Before the first global route, ``flow/sram_diodes.tcl`` (from
``flow/grt_pre.tcl``) puts an ``sg13g2_antennanp`` beside every signal
input of each SRAM and beside every cell input that an SRAM output
drives, then legalises every cell. On the base, that is 856 pins: the
address, data, enable and clock inputs, and the read-data registers' ``D``
pins. Inputs driven by a tie cell get none. ``flow/tie_share.tcl`` keeps
each tie cell within 20 um of its pins, and the tie's own diffusion joins
the net from Metal1. The halo keeps each diode 20 um off the SRAM's edge.
The ECO runs the same procedure after its repairs, again after its
second mending, and in each electrical round that mends a pin
(constraints document, "The ECO's modes"). It adds a diode wherever a pin
has none on its net within 80 um, as at a repair buffer put in front of
an SRAM input.

The antennas of each revision's final GDS are checked by the kit's deck
made strict at run time (``scripts/antenna_strict.sh``, in
``scripts/make_signoff.sh``). There, a diffusion protects a net only from
the layer that joins it, every net is held to the ratio of 200 (Ant.b)
and the via ratio of 20 (Ant.d), and any item fails. ``make ci`` runs the
same check on a drawn layout of three gates (``make
antenna-strict-selftest``). It must report the gate with no diode and the
gate whose diode joins only through Metal2. The kit's deck as shipped
must report the first and pass the second.

Checks
======

The flow stops on a macro outside the core, off the manufacturing grid, in
another orientation than R0 or MX, or overlapping another
(``flow/macros.tcl``), and on a supply pin that is not on its net or a grid
that does not reach every macro (``flow/supply_check.tcl``). Constraint
checks are in the constraints document.

``make check-floorplan`` holds a placed database to this document with
``scripts/check_floorplan.tcl``: the utilisation, the die's aspect ratio,
each strip's orientation by role, the rows, R1 flush south and the 80 um
channels, the blockages over the halos and, once cells are legalised, no
cell in a halo, every pin's edge, the eight chains traced pin to pin (count,
balance, the ``pclk`` chain, no chain ending on a first stage, every scan
flop chained), and no signal above Metal5 and nothing on TopMetal2.
