=========================================
06: stock clock tree and global route trial
=========================================

A trial outside the flow's make targets, to learn what the tree and the
router do with run 05's database before the tree is designed. It copied run
05's results and ran the stock ORFS stages with the flow's settings, except
that timing repair after the tree was left on::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow-trial-cts \
        NUM_CORES=8 LANES=2 SKIP_CTS_REPAIR_TIMING=0 do-4_1_cts do-4_cts do-5_1_grt

Clock tree
==========

The stock tree took 21 s (clusters of 8, buffers 100 um apart) and put
6 to 10 buffers on the paths to the core flops. Repair after it read::

   Iter | ... |    WNS   |   StTNS    | Endpts | Worst
      0 |     |   -2.336 |     -201.5 |     93 | g_lane\[1\].u_lane/bottom_3\[10\]
  final |     |   -0.279 |     -172.1 |      7 | m_axis_tdata[5]
   [INFO RSZ-0046] Found 3998 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1206 hold buffers.
   Design area 1647829 um^2 82% utilization.

The remaining setup misses are the output stream ports. The flow SDC was
not read again after the tree, so the port budgets still count from the
ideal clock and not from the mean arrival (constraints document, "Port
budgets"). The worst hold endpoints in the repair log were the ingress's
row registers (``u_ingress/row_y[25]`` at -2.88 ns, fed from the input
port, whose budget also still counts from the ideal clock) and scan inputs
(``SCD``). We did not break the 3,998 endpoints down further. The 1,206 hold buffers and the tree brought the standard cells
from 55% to about 65% of the core less the macros, which the die must
allow for at freeze.

Global route
============

With the platform's own layer adjustments (6 to 7.5% on Metal2 to
Metal5, against run 03's 0.65, 0.5, 0.15 and 0.15), the router ran its 30
extra iterations to remove overflow, dropped the non-default rule of two
clock nets, and started a second round. We stopped it there, after about
ten minutes, as not converging::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_readout/gated_clk
   [INFO GRT-0102] Start extra iteration 6/30

Next
====

* Re-read the mode SDC after the tree (``set ::clock_tree_built 1`` in a
  POST_CTS_TCL hook), then repair, as the closing notes of the sign-off
  tool describe.
* Build the SRAM clock branch with its offset before hold repair.
* Put run 03's layer adjustments into the flow, and settle the readout's
  region (run 04), before the next global route.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - global route, stopped
     - -0.279 ns after the tree (ports not re-timed)
     - -172.1 ns
     - repaired at the tree (1,206 buffers)
     - not converged
     - not routed
     - about 65% of core less macros
