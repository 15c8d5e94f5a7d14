==============================================
12: make signoff from a clean checkout
==============================================

``make signoff`` in a fresh clone of the repository, with an empty
``HOME`` and an empty build folder, 8 threads. It rebuilt the level from
synthesis to GDS, ran the ECO and the finishing again, then the whole
sign-off run in both modes at every corner and the project's own checks::

   git clone <repository> main && cd main
   RECORD=1 make signoff THREADS=8

12a is the chain at commit ad8cc28 (anchors, ECO on the func SDC at three
corners with far clock loads split). 12b and 12c are the same folder after
later commits that changed only ``flow/eco.tcl`` and the ECO's settings:
the content stamps reran only the ECO, its finishing and the sign-off.

12a: the whole chain
====================

Stage times (end of each stage, from 09:10):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (the flow's own, slow corner)
   * - synthesis, floorplan
     - 09:12
     - the frozen netlist; the same die
   * - placement (with the anchors)
     - 09:22
     - setup +0.08 ns, TNS 0 (flow SDC, placement parasitics)
   * - tree
     - 09:25
     - SRAM offset 0.497 ns, chain of 5 cells; -0.01 / +0.04 ns after
       repair, 747 hold buffers
   * - global route
     - 09:34
     - 0 overflow; +0.005 / +0.006 ns after repair
   * - detailed route, antenna rounds
     - 10:28
     - first pass 27 min to 0 violations, then two antenna rounds; 0
       violations, 0 antenna pins
   * - finishing, GDS (variant base)
     - 10:31
     -
   * - ECO, finishing, GDS (variant eco)
     - 11:13
     - see below
   * - whole sign-off and own checks
     - 11:58
     - see below

These figures equal trial 11c's through global routing, as the same
inputs at the same thread count should.

The ECO read sign-off's SPEF of the base layout::

   eco: before
   worst slack max -1.69
   worst slack min -0.06
   [INFO FLW-0981] clock_split: 54 buffers on 31 clock nets (load slew over 0.2 ns, groups of 80 um, farther than 450 um)
   [INFO RSZ-0038] Inserted 41 buffers in 130 nets.
          0* | ... |   -1.615 | ... |     64 | u_readout/m_axis_tdata\[13\]$_DFFE_PN0P_/D
       final | ... |    0.050 | ... |      0 | u_col_fft/u_dft/out_y_re\[10\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 173 hold buffers.
   [INFO RSZ-0032] Inserted 3 hold buffers.          (mode shift)
   eco: wires removed from 2915 nets
   worst slack max 0.05                              (ECO's estimate)
   worst slack min 0.04

Sign-off verdict::

   SIGNOFF FAIL xeng (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, record

The project's own checks all passed: scan shift (8 chains, 0 bits wrong),
four-state reset run, area, the clock report at three corners (SRAM
offset 0.467 ns at slow, spread 0.045 ns; 0.348 ns typical; 0.276 ns
fast) and the TopMetal2 check.

What failed, and why
--------------------

- ``routing``, ``lvs`` and ``parasitics``: 29 nets open, all
  ``eco_clk_far_*_net``. The ECO split the far clock loads before
  ``global_route -start_incremental``, so incremental global routing never
  saw the new nets, and detailed routing left them in pieces::

     fail opens: 29 of 41462 signal nets open: eco_clk_far_3_net (clkbuf_4_14_0_u_row_fft/clk_row/A on Metal1 at 403.970 1022.695 um does not reach eco_clk_far_3_buf/X), ...

  Commit 6a759d4 moves the split after the start of the incremental
  route (12b).
- ``slack``: setup -3.427 ns at 92 endpoints, all in the readout::

     fail setup/func/slow_1p08V_125C: -3.4274 ns (at least 0), u_readout/clear_set$_DFF_PN0_/Q to u_readout/m_axis_tdata[27]$_DFFE_PN0P_/D; 92 of 8881 endpoints miss

  The path's worst stage is ``u_readout/_1695_`` (``sg13g2_a21oi_1``,
  channel C1's east end at (1620, 200) um) driving 430 fF to
  ``u_readout/_1700_`` in the east corridor at (1693, 412) um: 3.90 ns,
  5.5 ns of slew. Before the ECO the same net had 85 fF in sign-off's
  SPEF, and the base layout's setup was -1.69 ns. The ECO's legaliser moved
  ``_1700_`` by 2 um, so the net was rerouted, and detailed routing took
  it round the congested mouth of channel C1 into the east corridor. The
  ECO judged its repairs with its own estimates for changed nets (+0.05 ns
  before routing), so it did not see the detour. In a scratch timing
  session on the base layout (func SDC, slow), the same net reads 85 fF
  with sign-off's SPEF, 66 fF with global-route parasitics and 52 fF with
  placement parasitics, and the worst slack -1.69, -0.15 and -0.14 ns: the
  flow's estimates before detailed routing miss about 1.5 ns on the
  readout.
- Hold: -0.093 ns at fast (17 endpoints) and -0.061 ns at typical (5),
  flop to flop in lane 0 (``power_2[17]`` to ``middle_power_3[6]``),
  under clock nets left open; recovery -0.016 ns (``u_core_reset`` to
  ``u_readout/clear_addr[6]``). The pending row for hold at slow matched
  nothing and the command asked for its removal.
- ``clocks``: 13 register clock pins over 150 ps at typical, worst 239.6
  ps (``u_row_fft/u_dft/out_y_im[2]``), against 57 pins and 335 ps in run 09,
  with clock nets still open.
- ``electrical``: 70 pins over the slew limit and 35 over the capacitance
  limit at slow, worst ``u_readout/_1700_/A2`` at 5.55 ns.

Passed: drc (kit deck, 0), antenna, grid, ir (0.17%), power (67.9 mW on
the workload), corners, gatesim, equiv, rtl, mutants, coverage, bench,
crossings, structure, sdc, constrained, exceptions, faults.

12b: the ECO again, with the split in order
===========================================

Commit 6a759d4 moved the far clock-load split after
``global_route -start_incremental``. The incremental route then stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit cd68400 let it end with the congestion (``-allow_congestion``).
Detailed routing then reached 0 violations, antenna repair found 33 pin
violations and inserted 54 diodes, and the next detailed route refused
the new guides::

   [INFO ANT-0001] Found 33 pin violations.
   [INFO GRT-0015] Inserted 54 diodes.
   [ERROR DRT-0352] Input route guides are congested.

Commit 44db978 turns the split off (``CLOCK_FAR_SPLIT = 0``) and restores
the plain end of the incremental route, so that the ECO runs as in 12a
without the split's nets.

12c: the ECO without the split
==============================

Commit 44db978, the same build folder; the stamps reran the ECO, its
finishing and the sign-off (13:00 to 14:35). The ECO::

   eco: before
   worst slack max -1.69
   worst slack min -0.06
   [INFO RSZ-0038] Inserted 41 buffers in 130 nets.
   eco: 4 clock buffers added
       final | ... |    0.057 | ... |      0 | u_col_fft/u_dft/out_y_im\[23\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 50 hold buffers.
   eco: wires removed from 979 nets

Without the split's buffers, 979 nets were rerouted against 2,915 in
12a. Detailed routing reached 0 violations, and its antenna round
(24 pins, 61 diodes) ended with 0 violations and 0 antenna pins.

Sign-off verdict::

   SIGNOFF FAIL xeng (not signed off): 26 passed; failed: slack; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - 12a
     - 12c
   * - setup, func, slow
     - -3.427 ns, 92 endpoints
     - -0.797 ns, 34 endpoints, all in the readout's queue
   * - hold, worst (func and shift)
     - -0.093 ns (fast)
     - +0.043 ns (fast), met at every corner
   * - recovery
     - -0.016 ns
     - met
   * - routing, LVS, parasitics
     - 29 opens
     - pass
   * - clock-pin slew at typical
     - 239.6 ps, 13 pins
     - 339.9 ps, 107 pins (worst ``u_readout/entry[56]``)
   * - electrical at slow
     - 70 slew, 35 capacitance pins
     - 40 slew, 26 capacitance pins
   * - SRAM clock offset at slow (own script)
     - 0.467 ns, spread 0.045 ns
     - 0.441 ns, spread 0.137 ns: fails the script's 0.1 ns bar
   * - power, IR
     - 67.9 mW, 0.17%
     - 67.3 mW, 0.17%
   * - placed cells, cell area
     - 41,256, 656,769 um^2
     - 41,072, 653,400 um^2 (62.3%)

Slack failed, rather than stood open, because three rows of
``signoff/pending`` (recovery and hold, from 12a) matched nothing; they
were removed and the pending rows rewritten from 12c. A re-check with the
new rows on the same layout (``--only slack,clocks,electrical,goals --out
build/pending-check``) read slack, clocks and electrical as OPEN; goals
could not be judged in that run, since its figures come from checks that
``--only`` left out (``error bench_snapshot_cycles: this run measured no
figure``), and the two goal rows are 12c's unchanged. The whole run was not
repeated with the new rows. ``runs/signoff.csv`` was recorded from 12c.

The project's own checks: scan shift (8 chains, 0 bits wrong),
four-state, area, the clock report at typical and fast and the TopMetal2
check passed; the clock report at slow failed on the SRAM spread::

   slow  clk  sram pins 20  offset mean 0.441  least 0.368  most 0.505  spread 0.137 ns
   clock_report: FAIL SRAM spread 0.137 ns over 0.1

What failed or went unchecked
=============================

- 12b and 12c reran only the ECO onward in the clean folder; the chain
  from synthesis to the base GDS ran from the clean checkout once (12a).
- The readout still misses setup, and the flow cannot see it before
  detailed routing.
- The SRAM clock spread after the ECO was not traced to its nets.
- The clock-pin slew grew from 13 to 107 pins without the split; which
  nets carry it was not listed.
