=======================================
01: first synthesis at both lane counts
=======================================

The full RTL (commit f633606, with the ingress and lane edits then in the
working tree) was synthesised at ``LANES`` = 4 and ``LANES`` = 2 with the
flow's settings: hierarchy kept, ABC's area script (which maps for delay)
at 7.5 ns, one flop master (``sg13g2_dfrbpq_1``) so that every flop has a
scan twin with the same pins.

::

   make synth              # LANES = 4, build/flow
   make synth LANES=2      # build/flow-lanes2
   make area-report PLACED=build/flow/results/ihp-sg13g2/xeng/base/1_synth.odb

Both took about 1 minute in Yosys. Both netlists hold the ten SRAMs:
``u_transpose/u_tbank0``, ``u_transpose/u_tbank1`` and
``u_acc_s{0,1}_l{0..3}`` (the review's DR-6).

Cell counts
===========

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - ABC buffers
     - Logic cells
     - Flops
     - Cell area (um^2)
     - Scan-inserted area (um^2)
     - Placed cells, estimated
   * - 4
     - 40,363
     - 1,896
     - 38,467
     - 4,766
     - 578,032
     - 647,211
     - 47,000 to 49,000
   * - 2
     - 33,291
     - 1,731
     - 31,560
     - 4,052
     - 481,007
     - 539,822
     - 39,000 to 41,000

The scan-inserted area counts each flop at the scan flop's 63.5 um^2 in
place of 49.0 um^2. The estimate of placed cells takes the logic cells,
adds the tie cells that the floorplan splits out (about 2,600, one per tied
SRAM input) and then 15 to 20% for the tree and repair. The placement run
(record 03) gave 45,291 cells at ``LANES`` = 4 before the tree, inside this
range once the tree is added.

Both sizes are well above the 30,000 placed cells that the statement of
work estimates. ``LANES`` = 2 saves only 17% of the area, because the row
engine does not fold with ``LANES`` and the column engine shrinks by 11%;
most of the saving is the two power lanes.

Area by unit at ``LANES`` = 4
=============================

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um^2)
     - With scan (um^2)
     - Region
   * - ``u_col_fft``
     - 15,200
     - 1,802
     - 221,852
     - 248,009
     - top band
   * - ``u_row_fft``
     - 8,618
     - 1,039
     - 125,502
     - 140,583
     - top band
   * - ``u_ingress``
     - 980
     - 188
     - 15,782
     - 18,511
     - top band
   * - ``u_transpose``
     - 611
     - 175
     - 12,051
     - 14,591
     - top band
   * - ``g_lane[0..3].u_power``
     - 4 x 2,483
     - 4 x 132
     - 4 x 29,254
     - 4 x 31,170
     - corridors
   * - ``g_lane[0..3].u_lane``
     - 4 x 409
     - 4 x 110
     - 4 x 8,272
     - 4 x 9,869
     - channels
   * - top level (SRAM output registers, port multiplexers, sweep)
     - 1,379
     - 265
     - 21,352
     - 25,198
     - channels
   * - ``u_readout``
     - 1,477
     - 218
     - 22,308
     - 25,472
     - east corridor
   * - ``u_regs`` and the reset synchronisers
     - 464
     - 111
     - 8,587
     - 10,198
     - west corridor

At ``LANES`` = 2 the column engine is 198,220 um^2, the two lanes 9,380
and 9,228 um^2, and the row engine, ingress, readout and registers are
unchanged.

Area by region at ``LANES`` = 4
===============================

From the floorplan's netlist (scan flops in place, ABC buffers removed, tie
cells split), against the rows of the die that this run sized
(``make area-report PLACED=.../2_floorplan.odb``):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um^2)
     - Cells (um^2)
     - Of rows
     - Planned (um^2)
   * - Top band
     - 550,081
     - 409,392
     - 74.4%
     - 340,000
   * - Channels C1, C2
     - 112,866
     - 77,354
     - 68.5%
     - 70,000
   * - West corridor
     - 194,987
     - 69,945
     - 35.9%
     - 60,000
   * - East corridor
     - 194,750
     - 83,970
     - 43.1%
     - 70,000

The top band is 20% over its planned area and above the 70% at which the
floorplan moves the column engine's output stages into the upper east corridor.
The corridors have room for them. Placement is not fenced, and record 03
shows that global placement spreads the top band's logic into the corridors
by itself.

Decisions
=========

* The die is sized from this netlist at 52% (floorplan document, "Die and
  core"): 1905.12 x 1190.70 um.
* The first sizing, from the synthesised area before tie splitting and the
  latest RTL edits (552,258 um^2 plus scan), gave 1893.12 x 1183.14 um and
  53.4% on the floorplan's netlist; the die was enlarged once.
* Tie cells: the SRAM wrappers tie 262 inputs per SRAM (``A_DLY``, ``B_DLY``,
  masks and BIST pins), and the floorplan gives each its own tie cell, about
  19,000 um^2 in all. Sharing ties would break the kit's fanout limit of 8.

Not run
=======

The choice of ``LANES`` is not this run's to make: the locked throughput and
latency goals are set for ``LANES`` = 4. Synthesis with another ABC script
or a faster adder map was not tried.
