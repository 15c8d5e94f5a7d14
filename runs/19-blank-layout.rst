======================================
Run 19: the blanking revision's layout
======================================

Run 17 left the blanking revision at global routing: its first global
route ended with 1,506 overflows over the west strips and the lower west
corridor, and trial 18 showed that moving the ingress only moved the
congestion (run 17's record). This record gives the trials that followed
and the revision's run on the frozen floorplan.

The trials ran in scratch clones of the repository at 8a2c20e, each with
its own build folder, the base's databases of run 17 linked in, and run
17's revision databases through the floorplan copied in. The stamps of a
clone's revision differ from the release clone's, because they hash
``REV_VARS`` with its absolute paths, so the copied stamps of synthesis
and the floorplan were written again with those stages held old
(``make -o``); the stages themselves did not run again.

Placement and the thread count
==============================

The revision's placement does not depend on the thread count. Run on 3, 4
and 8 threads, the committed flow's global placement put every cell of the
revision at the same place as run 17's on 6 threads (instance names and
locations of ``3_3_place_gp.odb``, compared as sorted lists), and its
tree stage ended at -0.35 ns in all three, as in run 17. Run 17's record
put the difference between trial 17 and run 17 down to the thread count
or the blockages' extent; it is the extent. Trial 17's blockages, added to
the database by a scratch script, ran between the side halos' inner edges
(x = 813 to 903.47 um and 923.68 to 1,013 um), and the committed ones run
from 80 um west of the spine to 80 um east of it across the halos and the
spine. That change of empty area was enough for the placer to find
another placement, which shows how little margin the revision's global
routing had.

Less logic in the west corridor
===============================

Trial 19c held the global placer to 70% of the rows over the west corridor
beside the stack (x = 14.4 to 180.64 um, y = 11.34 to 866.19 um, a partial
blockage that ``spine_mouths_release.tcl`` removes after global
placement), and trial 19d to 60%. Both stopped in the tree stage: the
legalisation after the tree's repair found no room for every cell
(``DPL-0036``). The cells that the screen moved out of the corridor filled
the top band and the channels, which had none to spare.

Trial 19c first stopped for another reason. Its tree stage's rebuffer-chain
strip found none of seven ``rebuffer*`` cells inside ``g_lane[0].u_power``
by name (``STA-0349``), passed ``remove_buffers`` no cell, and the resizer
then removed every buffer of the design, the tree too (``RSZ-0026``: 7,096
buffers), before the stage crashed. Commit 632711a hands the resizer the
timer's own cells and stops the strip if more cells go than it gave
(constraints document, "Register skew"). The base's tree stage, run again
with the change from run 17's placed database, gave run 17's cells at run
17's places.

Smaller clock buffers
=====================

After the tree stage, run 17's revision held 701,137 um^2 of cells, 83% of
the rows, against the base's 659,014 um^2 (78%). Of the revision's cells,
56,292 um^2 were 1,241 ``sg13g2_buf_16`` of the clock tree, as many as
every other clock and repair buffer together: the tree builder puts that
buffer at the root of each of the 95 gated trees and at every level under
it when it is not told which buffers to use. The trials below rebuilt the
tree from run 17's placed database with other buffers (``CTS_ARGS``), the
rest of the flow as committed at 632711a, on four threads. The overflows
are the totals of the congestion report after 5 rounds of the first global
route and the router's own total at its end (30 rounds, ``GRT-0096``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree buffers (root, levels, sinks)
     - Cells after the tree
     - Tree stage, end
     - First global route
   * - run 17
     - stock: ``buf_16`` throughout
     - 701,137 um^2
     - -0.35 ns (TNS -2.21 ns)
     - 1,259 after 5 rounds, 1,506 at the end
   * - 19a
     - ``buf_16``, ``buf_16``, ``buf_4``
     - 696,960 um^2
     - -0.34 ns (TNS -2.24 ns)
     - 1,066 after 5 rounds, stopped
   * - 19b
     - ``buf_16``, ``buf_16``, ``buf_8``
     - 697,971 um^2
     - -0.28 ns (TNS -1.69 ns)
     - 1,268 after 5 rounds, stopped
   * - 19e
     - ``buf_16``, ``buf_8`` asked for, ``buf_8``
     - 696,240 um^2
     - -0.27 ns (TNS -0.59 ns)
     - 758 after 5 rounds, 110 at the end
   * - 19f
     - ``buf_8``, ``buf_8``, ``buf_4``
     - 674,224 um^2
     - -0.03 ns (TNS -0.07 ns)
     - 277 after 5 rounds, 32 at the end

The levels followed the root buffer: with ``-tree_buf sg13g2_buf_8`` and the
root left at ``sg13g2_buf_16`` (trial 19e), 905 of the levels' buffers
were still ``sg13g2_buf_16``. With every buffer of the tree at
``sg13g2_buf_8`` or ``sg13g2_buf_4`` (trial 19f), the tree took 33,726 um^2,
the cells 26,913 um^2 less than run 17's, and each region of the floorplan
3 to 5% less cell area. The worst clock load slew at the slow corner on the fitted
estimates rose from 0.130 to 0.142 ns, under the clock report's 0.150 ns
bar and over the tree repair's own 0.12 ns target, which its four rounds
did not reach. Trial 19f's first global route ended with 32 overflows and
3,367,562 um of wire (run 17: 3,871,008 um), 20 of them on Metal5, in
channel C1 just west of the spine, where trial 16's had been. Commit
9796623 makes trial 19f's tree the revision's (``TREE_VARS``); the base
keeps the stock tree.

The revision's run
==================

Run 19 is the revision's flow continued from trial 19f's databases in its
clone, pulled to each commit below before the stage that it changes; the
stamps of every earlier stage stayed equal, so no earlier stage ran again.
The base is run 17's, linked in.

The first attempt at the global route stage (at 9796623) repaired setup
to +0.155 ns at its 0.2 ns margin on the global-route estimates (184
buffers inserted, 336 cells resized) and left one hold miss of -0.128 ns
at ``u_row_fft/held_y[54]`` (``RSZ-0064``). Its antenna repair then
inserted 88 jumpers and 94 diodes, and the incremental route after it took
the non-default rules off one clock net after another (``GRT-0273``), four
in 40 minutes with no other output; run 17's second attempt had stopped in
the same place. The stage was stopped. Commit fd2abb6 leaves the
revision's antennas to the repair after detailed routing, and e007af3
gives the revision's ECO the same global-route settings as its global
route stage (``ECO_GRT_TCL``), so that its incremental routes end with any
overflow. The second attempt, at e007af3, met the same loop in the
incremental route after the repair in ``flow/grt_post.tcl``, although that
route was already allowed to end with overflow, and was stopped too.
Commit d4ca6d8 takes the non-default rules off all 214 clock nets that the
tree builder gave them, at the start of the revision's global route stage
(``flow/grt_blank.tcl``, ``FLW-0918``). The stage then ran again from the
tree stage's database, at d4ca6d8, on seven threads.

Global routing, with the rules off and no repair, ended after its 30 rounds
with 28 overflows (4 on Metal2, 9 on Metal3, 3 on Metal4, 12 on Metal5)
and 3,333,916 um of wire, in 10 minutes. On its estimates the unrepaired
layout stood at -1.28 ns (TNS -33.13 ns), hold -0.078 ns, with 51 slew and
31 capacitance misses. Detailed routing went from 16,243 violations after
its first pass to none (2,582,315 um of wire), as the base's did from
16,431; its antenna repair then found 180 violations (the base 29),
inserted 347 diodes and routed again to no violation, in 1 h 26 min on
seven threads.

The ECO read the sign-off parasitics of that layout: -0.62 ns and hold
-0.05 ns before repair. It buffered 136 nets for slew, capacitance and
fanout (91 buffers), upsized 8 drivers, buffered 24 pins for slew and 22
SRAM outputs for capacitance, upsized one buffer on the ``rst_n`` path to
``u_regs/u_core_flag`` (recovery -0.388 ns), inserted 38 hold buffers and,
for setup, 13 buffers and 39 larger cells. Its own estimate after the
repair was +0.04 ns and hold +0.05 ns, and its detailed routing went from
4,641 violations to none before its antenna rounds.

Sign-off
========

``RECORD=1 scripts/make_signoff.sh build/flow-blank 7
signoff/xeng-blank.toml`` on the ECO's layout, at 25a87ff, with the
revision's pending rows emptied in the clone so that every miss showed,
then ``make REV=blank views``::

   FAIL  slack        40 of 42 items passed, 301 s
        fail recovery/func/slow_1p08V_125C: -0.57185 ns (at least 0), rst_n to u_regs/u_core_flag/stage1$_DFF_PN0_/RESET_B; 2 of 4678 endpoints miss, by 1.143 ns in all
        fail setup/func/slow_1p08V_125C: -0.15331 ns (at least 0), u_col_fft/u_dft/out_y_re[11]$_DFF_PN0_/Q to g_lane[0].u_power/square_yr[19]$_DFF_PN0_/D; 4 of 9987 endpoints miss, by 0.3718 ns in all
   SIGNOFF FAIL xeng-blank (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record

Every other check passed: DRC with the kit's deck (0), LVS, antenna,
routing, the frozen table against the base's final layout, clocks,
electrical, corners, IR, power, gate-level simulation, equivalence, the
bench, coverage and mutants. The figures that ``--record`` wrote to
``runs/signoff.csv`` (``xeng-blank`` rows):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19, blanking revision
     - Run 17, base
   * - setup, func, slow
     - -0.153 ns (data), -0.572 ns (recovery)
     - +0.108 ns
   * - hold, worst corner
     - +0.051 ns (fast)
     - +0.027 ns (fast)
   * - power, typical, workload
     - 65.2 mW
     - 75.2 mW
   * - IR drop
     - 0.157% (1.88 mV)
     - 0.152% (1.82 mV)
   * - placed cells, area
     - 42,811 cells, 679,449 um^2
     - 40,577 cells, 668,115 um^2
   * - wire
     - 2,573,356 um
     - 2,570,910 um
   * - DRC, router
     - 0, 0
     - 0, 0

The recovery miss runs through ``hold19246``, a 0.80 ns
``sg13g2_dlygate4sd3_1`` on ``rst_n`` that a hold repair added; without it
the path has +0.22 ns. The ECO upsizes the buffers on a reset path but
does not take delay cells out::

   3.7500    6.6903 ^ input external delay
   0.0758    6.7661 ^ rst_n (in)
   0.7955    7.5616 ^ hold19246/X (sg13g2_dlygate4sd3_1)
   0.2550    7.8165 ^ input2637/X (sg13g2_buf_8)
   0.0198    7.8363 ^ u_regs/u_core_flag/stage1$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                     -0.5719   slack (VIOLATED)

The setup miss ends in lane 0's power unit, whose squarer's last
``sg13g2_xnor2_1`` drives 71.6 fF to the register (0.80 ns); the ECO's own
estimate after its repair was +0.04 ns. Both stand in ``signoff/pending``
with these figures. A second whole run on the same layout with those two
rows (``--out build/so-blank-open``) ended::

   OPEN  slack        40 of 42 items passed, 297 s
   SIGNOFF OPEN xeng-blank (not signed off): 29 passed; open: slack; not applicable: lock, rebuilt, levels, faults

No second ECO round has run.

The project's checks: scan shift, four-state, the rebuffer-chain
self-test in both cases, the frozen check and its self-test, the ECO net
count (589 nets rerouted and 188 added, against the base's 910 and 66) and
the TopMetal2 check pass. The project's clock report fails at every corner
and in both modes: 10 tree pins over its 0.150 ns slew bar at the slow
corner, the worst 0.279 ns at ``clkbuf_leaf_1_clk/A`` (net
``clk_slew_net_136``), and the SRAM clock offset at 0.707 ns, 7 ps over
its 0.7 ns bar::

   clock_report: FAIL SRAM offset 0.707 ns outside 0.4 to 0.7; 10 clock tree pins over 0.150 ns slew, worst 0.279 ns at clkbuf_leaf_1_clk/A (net clk_slew_net_136)

The smaller buffers and the routes without the non-default rules cost that
slew: the tree stage's estimate had been 0.142 ns. Sign-off's own
``clocks`` check passes. The area report places 82.1% of the top band's
rows, 62.4% and 66.3% of the channels', 85.1% of the west corridor's and
82.2% of the east corridor's. The views passed their own check; the
insertion delays at the clock port are 2.715, 1.706 and 1.157 ns for
``clk`` and 0.832, 0.530 and 0.365 ns for ``pclk`` at slow, typical and
fast.

What was not run
================

``make signoff`` from a clean checkout has not run at any commit with
these changes, so run 19 is a continuation in a clone, not the release's
whole run. The layout picture in the README is still the base's. No
second ECO round was tried on the two slack misses, and the clock tree's
slew was not repaired after routing.

Afterwards
==========

Run 20 took this routed layout, unchanged, through a changed ECO and
closed both slack misses and the clock report: ``SIGNOFF PASS
xeng-blank`` (runs record, run 20). The recovery miss came from the ECO
timing mode func with the shift SDC's 32 ns bound on ``rst_n`` still in
force, not from the missing second ECO round that the section above
names.
