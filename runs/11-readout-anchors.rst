==========================================
11: readout anchored in the east corridor
==========================================

Trials in scratch build folders, from run 09's floorplan (the frozen
netlist, unchanged), 8 threads. They decide how the readout is held near
its ports and which clock fixes go where. None reached detailed routing.

Why
===

Run 09's setup misses (-1.019 ns, 61 endpoints) were all in the readout's
output queue. At run 09's placement the readout's 1,360 cells stood in the
west corridor, and its output queue fed ports on the east edge. The
readout was already there after the first global placement, which runs
without ports (``3_1_place_gp_skip_io``: 801 readout cells west, 690 in the
channels, none east), and the scan chains are stitched from that result,
so the second global placement kept it.

Trial 11a: the readout's output queue held east
===============================================

``flow/anchors.tcl`` fixes (status FIRM) the readout's queue flops and its
clock gate in a box of the east corridor, 1670 to 1800 um by 250 to 450 um,
before the first global placement, and releases them after the second.
The first version matched 116 cells (the queue's entry 0 flops are named
``m_axis_*`` by synthesis and were missed; the second version matches 151).

Placement (``3_place.odb``), cells of each unit by region, before (run 09's
placement) and after:

.. list-table::
   :header-rows: 1

   * - Unit
     - West corridor
     - East corridor
     - Channels
     - Top band
   * - readout
     - 1,356 → 31
     - 0 → 1,294
     - 328 → 341
     -
   * - lanes (power units and lane logic)
     - 416 → 4,080
     - 5,170 → 1,091
     - 760 → 1,440
     - 1 → 0
   * - column engine
     - 33 → 1,085
     - 1,494 → 2,278
     - 10 → 687
     - 11,922 → 11,455
   * - register file
     - 294 → 0
     - 0 → 270
     - 0 → 1
     - 187 → 223

The readout moved east as intended, and its worst path at placement (func
SDC, ideal clocks, placement parasitics) met with +0.34 ns::

   u_readout/clear_set$_DFF_PN0_ -> u_readout/entry[46]$_DFFE_PN0P_/D   slack 0.34

But the two power units, which stood in the east corridor before, moved
to the west corridor, and the column engine's output stages followed them
into the west corridor and channel C2. Setup at placement was -0.438 ns on
17 endpoints in the column engine (``read_beat_d1[0]`` to ``out_y_re``, 39
stages, 6.4 ns of cells) against +0.01 ns before.

Global routing did not converge: after 30 extra iterations and a second
round the overflow remained, on zero-capacity edges over the strips, from
the column engine's nets between channel C2 and the top band::

   violation type: Horizontal congestion
       srcs: net:u_col_fft/u_dft/net16070
       comment: capacity:0 usage:1 overflow:1
       bbox = (1080.0000, 43.2000) - (1087.2000, 50.4000)

It was stopped.

The clock tree in this trial was also slower: the registers' mean insertion
at slow was 3.04 ns against 2.28 ns (run 07), with seven delay buffers on
one of the root's branches for latency balancing, and the SRAM branch's
chain grew to 8 cells (offset 0.457 ns).

Trial 11b: far clock loads split at the tree stage
==================================================

``flow/clock_split.tcl`` puts the loads of a clock net that stand far from
its driver under a buffer of their own. Run at the tree stage of 11a on
every clock net with loads more than 450 um from the driver, it added 353
buffers on 186 nets. Against the same tree without it, tree repair then
inserted 1,983 hold buffers instead of 968, and left setup at -2.73 ns
instead of -2.55 ns. The split at the
tree stage was dropped. It was then moved to the ECO, on the sign-off
parasitics, and only on nets whose loads see more than 0.2 ns of slew at
the slow corner (later turned off, run 12). On run 09's layout that selects 23 nets and adds 45
buffers::

   clock_split: clknet_3_1_0_g_lane\[0\].u_power\/clk_sum: load slew 0.420 ns, 3 of 4 groups moved under buffers
   [INFO FLW-0981] clock_split: 45 buffers on 23 clock nets (load slew over 0.2 ns, groups of 80 um, farther than 450 um)

That ECO trial (run 09's base layout, the func SDC, three corners) reached
-0.78 ns and hold met before routing, as run 09's did, and was stopped in
detailed routing.

Trial 11c: readout and power units held east
============================================

The anchors now hold the power units' output registers too, each beside
the east end of its lane's channel (1670 to 1800 um by 30 to 230 um for
lane 0, 470 to 690 um for lane 1), with the readout between them::

   [INFO FLW-0975] anchors: group readout, 151 cells fixed in (1670 250 1800 450) um
   [INFO FLW-0975] anchors: group power0, 34 cells fixed in (1670 30 1800 230) um
   [INFO FLW-0975] anchors: group power1, 34 cells fixed in (1670 470 1800 690) um

Cells of each unit by region after detailed placement, run 09's placement
against 11c's:

.. list-table::
   :header-rows: 1

   * - Unit
     - West corridor
     - East corridor
     - Channels
     - Top band
   * - readout
     - 1,356 → 396
     - 0 → 966
     - 328 → 344
     -
   * - lanes (power units and lane logic)
     - 416 → 222
     - 5,170 → 5,172
     - 760 → 930
     - 1 → 2
   * - column engine
     - 33 → 0
     - 1,494 → 183
     - 10 → 0
     - 11,922 → 13,335
   * - row engine
     - 1,610 → 3,179
     -
     - 0 → 1
     - 6,712 → 5,136

The power units stay east as in run 09, the readout's queue and most of
its logic stand east beside its ports, and the column engine stays in the
top band; the row engine's overflow takes the west corridor instead. The
396 readout cells left in the west corridor are its read-side control,
beside the ingress that closes integrations; its worst path now starts
there (``clear_set`` at (156, 238) um) and runs through the multiplexer
at the west strips' pins to the queue in the east.

.. list-table::
   :header-rows: 1

   * - Stage (flow SDC, slow; hold at fast)
     - Run 07/08
     - 11c
   * - placement: setup WNS, func SDC, ideal clocks
     - +0.01
     - +0.085 (readout +0.218)
   * - tree: registers' mean insertion, SRAM offset, chain
     - 2.276, 0.493 ns, 6 cells
     - 2.470, 0.497 ns, 5 cells
   * - after the tree's repair: setup, hold, hold buffers
     - -0.18, -0.02, 889
     - -0.01, +0.04, 747
   * - global route: overflow, extra iterations
     - 0, 13
     - 0, 6
   * - after global-route repair: setup, hold
     - -0.086, +0.023
     - +0.005, +0.006

The tree stage's repair now runs without gate cloning (``SKIP_GATE_CLONING``)
and so does the placement repair (``flow/place_repair.tcl``). 11c was
adopted: the committed flow is its configuration, and the whole chain was
then run from a clean checkout (run 12).

What failed or went unchecked
=============================

- 11a did not route, and its tree was slower; its figures stand only as
  the reason for 11c.
- The tree-stage split was not carried past the tree.
- 11c was stopped after global routing; its later stages are run 12's.
- The readout's worst path at placement (+0.218 ns) still crosses from the
  west corridor to the east; routing decides whether the anchors are
  enough.
