==========================================
09: ECO on the routed layout, whole sign-off
==========================================

The ECO stage (``flow/eco.tcl``, commit 444a4b7) on run 08's routed
layout, then the whole sign-off run on its result, flow variant ``eco``,
in both modes (``func``, ``shift``) at the slow, typical and fast corners,
and the project's own checks (``make signoff``, ``RECORD=1``).

::

   make gds THREADS=8              # ECO from variant base, finish, GDS
   RECORD=1 make signoff THREADS=8

ECO
===

The ECO read the sign-off command's SPEF of run 08's layout at each corner
(its ``--only parasitics`` run). Its first timing report equals the
sign-off's (``worst slack max -2.39``, ``worst slack min -0.23``). Then::

   [INFO RSZ-0034] Found 96 slew violations.
   [INFO RSZ-0035] Found 7 fanout violations.
   [INFO RSZ-0036] Found 85 capacitance violations.
   [INFO RSZ-0038] Inserted 39 buffers in 182 nets.
   eco: split clknet_4_6_0_u_row_fft\/u_dft\/clk_read1, 10 loads
   eco: split clknet_0_clonenet_1_g_lane\[0\].u_power\/clk_square, 16 loads
   eco: split clknet_0_u_readout\/gated_clk, 32 loads
        0* | ... |   -2.381 |  -196.7 |  -59.7 | 286 | u_readout/entry\[107\]$_DFFE_PN0P_/D
     final | ... |   -0.784 |  -189.1 |  -11.3 |  28 | u_readout/entry\[107\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 77 hold buffers.
   [INFO RSZ-0033] No hold violations found.        (mode shift)
   eco: wires removed from 2031 nets
   [INFO GRT-0015] Inserted 88 diodes.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0001] Found 0 pin violations.

Repair of the readout's setup stopped at -0.784 ns by its own estimate,
with ``makeBufferedNet failed for driver u_readout/clear_set$_DFF_PN0_/Q``
among its warnings. The ECO took about 45 minutes on eight threads, most of
it in the three detailed routes. Standard cells: 62.4% of the core less
the macros (``Design area 1616756 um^2``).

Whole sign-off
==============

``signoff run signoff/xeng.toml --record`` (whole, files of variant
``eco``, configuration of commit 444a4b7), about 38 minutes on eight
threads, most of it in the kit's DRC deck::

   SIGNOFF FAIL xeng (not signed off): 26 passed; failed: slack, clocks, electrical; open: goals; not applicable: frozen, rebuilt, levels, record

Passed: lock, design, size, structure, placement, antenna, grid, equiv,
crossings, bench, macros, parasitics, corners, coverage (99.3% of lines,
98.6% of branches), constrained, exceptions, sdc, routing (0 router
violations), gatesim (24 items, synthesised and final netlists), power,
ir, rtl, lvs, mutants (96.7%, control 90.0%), drc (0 markers, density not
run), faults. ``record`` wrote 16 figures to ``runs/signoff.csv``.

Failed, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - slack setup/func/slow
     - -1.019 ns, 61 of 8,883 endpoints, TNS -20.32 ns
     - readout output queue, from ``u_readout/clear_set`` through the word
       multiplexer, spread across both channels and the east corridor
   * - slack recovery/func/slow
     - -0.315 ns, 2 endpoints
     - ``rst_n`` into ``u_regs/u_core_flag`` under the 7.5 ns bound; the
       flow SDC budgets ``rst_n`` at 1.5 ns, the func SDC at 3.75 ns
   * - slack hold/func/slow and fast
     - -0.012 ns (1 endpoint), -0.051 ns (2)
     - lane write data into SRAM ``B_DIN`` after the ECO's reroute
   * - electrical slew, capacitance (both modes)
     - 93 slew and 35 capacitance pins at slow (worst 4.44 ns against
       2.507; 602 fF against 300)
     - nets buffered by their placement estimate and routed longer
   * - clocks slew/typical (both modes)
     - 334.7 ps against 150 ps on 57 registers
     - one leaf net under ``g_lane[0].u_power``'s gate spans 1,600 um
   * - goals (open before)
     - 128 and 155 cycles
     - two lanes

Main figures (``report.json``): 41,016 placed cells, 654,089 um^2 of
cells (62.4% of the core less the macros), die 1826.40 x 1141.56 um
(aspect ratio 1.5999), power 67.41 mW, IR drop 0.18% (2.2 mV), clock
latency 2.134 ns and skew 0.748 ns at slow, port skew 0.485 ns, wire
length 2.56 m, setup -1.0185 ns and hold -0.0507 ns, shift mode met at
every corner (setup +2.288 ns, hold +0.017 ns at the worst corners).

Own checks (``scripts/make_signoff.sh``)
========================================

``make signoff`` continued with the project's checks and ended
``make signoff: FAIL signoff``, the command's verdict being the only
failure::

   SCAN PASS                      (8 chains of the final netlist, 589 to 590 flops and 50)
   FOURSTATE samples=1152 unknown=0
   FOURSTATE PASS
   slow  clk  registers  4126  insertion mean 2.236  min 1.999  max 2.630  skew 0.631 ns
   slow  clk  sram pins 20  offset mean 0.481  least 0.441  most 0.525  spread 0.084 ns
   typ   clk  registers  4126  insertion mean 1.504  min 1.338  max 1.822  skew 0.484 ns
   typ   clk  sram pins 20  offset mean 0.361  least 0.316  most 0.408  spread 0.092 ns
   fast  clk  registers  4126  insertion mean 1.091  min 0.944  max 1.374  skew 0.430 ns
   fast  clk  sram pins 20  offset mean 0.290  least 0.244  most 0.352  spread 0.108 ns
   clock_report: pass             (at each corner; the range is checked at slow)
   total                     41016     4176       654089       654089
   topmetal2_check: pass          (top cell xeng, 34 layers read)

The clock report reads the sign-off run's SPEF of each corner. The SRAM
offset holds at 0.48 ns after the ECO (0.47 ns after the tree, run 07).
The area report's region table shows channel C1 and C2 cells at more than
their rows (106.7%), since the tree, repair and ECO buffers are counted by
the unit of their net, not by where they stand; the placed share is 48%
and 72%.

Where the readout stands
========================

A count of the final database by place (cell origins; a scratch script,
not in the flow) puts 1,360 of the readout's cells in the west corridor,
189 in channel C1, 136 in channel C2 and none in the east corridor, where
the floorplan document budgets it and where its output ports are. The
failing paths run from its registers in the west corridor through the
word multiplexer in the channels. Holding the readout in the east
corridor (a region that the placer accepts, which run 04 did not find) or
registering each channel's word at its east end are the two fixes in view.

What was not checked
====================

* The kit's density rules: not run (``[decks]`` leaves them out by
  default, and no metal fill is inserted).
* The crossings check does not search mode ``shift`` (its note), and
  judges structure only.
* The flow's own IR report was not reconciled with sign-off's.
