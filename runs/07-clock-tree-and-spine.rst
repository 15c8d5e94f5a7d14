=====================================================
07: clock tree with its SRAM branch, and the spine
=====================================================

The first build of the flow's own clock tree stage on the frozen RTL
(commit 75611e2 for the RTL, flow of commits 2d659a1 and 10ba82a). It
decided the tree's buffer spacing, showed that the SRAM branch meets its
offset, and found why global routing did not converge, which changed the
floorplan.

Tree trials
===========

Four trials ran the tree stage without timing repair on run 05's placement
(``XENG_CTS_REPAIR=0``, build folders ``cts-a`` to ``cts-d``), and
``scripts/clock_report.tcl`` read each at the slow corner with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk buffer spacing
     - Register insertion, mean (ns)
     - Register spread (ns)
     - SRAM offset (ns)
   * - stock tree (run 06)
     - 100 um
     - 2.89
     - 0.70
     - -0.16 (SRAMs after the registers)
   * - a
     - 100 um
     - 2.62
     - 0.71
     - 0.48
   * - b
     - 100 um, ``-balance_levels``
     - the same as a (the option is obsolete: CTS-0132)
     -
     -
   * - c
     - 200 um
     - 2.08
     - 0.74
     - 0.44
   * - d
     - 300 um
     - 2.02
     - 0.81
     - 0.48

The flow takes 200 um, the longest that the sign-off tool's closing notes
report as serving on this kit; 300 um saves 0.06 ns of insertion and adds
0.07 ns of spread. The spread comes mainly from the clock gates, which the
tree builder places on its macro tree ahead of their own subtrees.

Tree on the frozen RTL, first floorplan
=======================================

``make cts`` (the stage as committed in 2d659a1) on the new placement
(WNS -0.01 ns after placement) gave::

   sram_clock: 20 pins in 6 groups: 4 4 2 4 4 2
   sram_clock: round 4 registers 2.125 SRAMs 1.609 offset 0.516 ns
   sram_clock: chain 4 cells (sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2), offset 0.516 ns
   worst slack max -2.93         (SDC sourced again, before repair)
   worst slack min -0.51
       final |  0 |  33 |  23 |  0 | 18 | +0.0% |  0.010 | ...
   [INFO RSZ-0032] Inserted 381 hold buffers.
   worst slack max 0.00
   worst slack min 0.03

The clock report at the three corners on that database (placement
parasitics, ``make clock-report``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register insertion, mean (ns)
     - Register spread (ns)
     - SRAM offset, mean (ns)
     - SRAM spread (ns)
   * - slow
     - 2.024
     - 0.826
     - 0.474
     - 0.035
   * - typical
     - 1.386
     - 0.638
     - 0.323
     - 0.051
   * - fast
     - 1.026
     - 0.545
     - 0.239
     - 0.061

The offsets follow the derivation in the constraints document (0.5 ns at
slow, about 0.25 ns at fast). The scan shift simulation failed on this
database with the kit's cell models (330 to 370 bits wrong on chains 1 to
6): in Icarus their UDP flops change Q in the same step as the clock
edge, so a zero-delay tree races the chain. With cell models derived from
the Liberty by Yosys (non-blocking flops) all eight chains pass, and the
cut chain (``BREAK=1``) still fails with 362 bits wrong.

Global route: no convergence
============================

Global route with adjustments of 0.5, 0.4, 0.15 and 0.15 on Metal2 to
Metal5 ran its 30 extra iterations, dropped a clock net's non-default rule
and started again, with overflow rising (14,163 at iteration 25). It was
stopped. Two scratch global routes of five iterations on the same database
(``build/grtx``) read::

   with the tree's non-default rules    Total  879915  363004  41.25%  10 / 6 / 2316
   without them (138 nets)              Total  879915  358726  40.77%   9 / 4 / 2223

Sorting the second run's 2,003 congestion markers by place: 1,468 of the
overflow sat on vertical edges of zero capacity over the SRAM rows, about
31 nets a column between y = 223 and 497 um (across R2 and R3, from
channel C1 to channel C2) and five between channel C2 and the top band. The
nets were the SRAM port multiplexers' shared selects (for example
``net14896``, driving ``B`` pins at y = 196 and y = 548), readout cells
placed in both channels (``u_readout/_1836_`` at (1001, 536) driving
``u_readout/_1837_`` at (1000, 196)), and clock-tree nets whose buffers
the tree builder put in a channel. Placement does not see that a strip
blocks every vertical layer, so it places such logic between the
channels, and the router's only legal path is round the stack. The rest
was horizontal overflow along the channels (334).

Decision
========

* The two strips of every row now stand 40 um apart (``MACRO_SPINE_UM``),
  with no row in the gap, so that nets cross the stack in its middle
  (floorplan document, "Strip stack"). The stack is 1445.66 um wide and
  the corridors 176 um.
* Metal3's adjustment is 0.3, to give the channels' east-west edges more
  room.
* The outline is unchanged: the frozen netlist (545,833 um^2 at the
  floorplan, 34,509 cells) gives the same die by the floorplan document's
  rule.

Rebuilt from the floorplan with these changes, the tree stage read
``offset 0.493 ns`` with a chain of six cells, and after repair
``worst slack max -0.18``, ``worst slack min -0.02`` (889 hold buffers).
Global route then converged in 13 extra iterations with no overflow::

   Metal2          132143         74539           56.41%             0 /  0 /  0
   Metal3          234815        142682           60.76%             0 /  0 /  0
   Metal4          228009         48495           21.27%             0 /  0 /  0
   Metal5          316855         82832           26.14%             0 /  0 /  0
   Total           911822        348548           38.23%             0 /  0 /  0

Run 08 continues from this global route.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - global route (second floorplan)
     - -0.18 ns after the tree's repair
     - -0.27 ns
     - -0.02 ns (889 hold buffers)
     - 0 (first floorplan: not converged)
     - not routed
     - 60.4% of core less macros after the tree, before hold repair
