====================================
Runs 23 to 25: release 1.1's layouts
====================================

Release 1.1 recovers power and area in both revisions without changing
their function (README, "Release"). Three changes go into it: the clock
tree of run 22's attempt 2 (register groups under their own buffers,
``sg13g2_buf_8`` trunks 400 um apart and ``sg13g2_buf_4`` leaves), the
ECO's revision steps on both revisions, and the RTL change that gates the
accumulator SRAMs' output registers (README, "RTL freeze"). Each run below
is ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh clone of
the repository with an empty build folder, nothing pulled into the clone
during the run.

Run 23
======

Run 23 ran at e67b20c (clone ``/var/cache/xeng-rel21/main``), from 11:52
to 14:35 for the base.

The base went from the clean checkout to ``SIGNOFF PASS xeng: 29 passed``.
Against release 1.0 (run 20) its power at typical on the workload fell from
75.18 to 63.32 mW, its cell area from 668,115 to 631,500 um^2, and its
setup slack at slow rose from +0.108 to +0.356 ns; hold at fast was
+0.051 ns. Sign-off's goals for release 1.1 (at most 64.0 mW and release
1.0's cell area) passed. Run 21's scripts on run 23's sign-off folder
(``scripts/power_breakdown.py --before`` run 20 ``--after`` run 23) give
the groups:

.. csv-table:: Power at typical on the workload, base (mW)
   :header: Group,run 20 (release 1.0),run 23
   :widths: auto

   clock network,23.62,13.41
   "of it ``sg13g2_buf_16``",21.80,0.00
   registers,14.47,13.62
   combinational,11.62,10.80
   "of it hold delay cells (304 and 267)",0.09,0.08
   SRAMs,25.48,25.48
   total,75.18,63.32

The registers' 0.85 mW is the accumulators' gated output registers, whose
estimate was 0.9 to 1.0 mW. Clock nets of 300 um or more fell from 120 to
88 and their drivers from 4.25 to 1.81 mW. The ECO rerouted 763 nets and
added 42 (release 1.0: 910 and 66).

The project's clock report failed the base at slow in mode func::

   slow  clk  registers  4247  insertion mean 2.230  min 1.916  max 2.837  skew 0.922 ns
   slow  clk  sram pins 20  offset mean 0.645  least 0.582  most 0.726  spread 0.144 ns
   slow  tree  nets 1718  pins 8086  worst slew 0.140 ns at clk_slew_buf_102/A (net clknet_5_19__leaf_clk)  over 0.150 ns: 0
   clock_report: FAIL SRAM spread 0.144 ns over 0.1

The SRAM branch's leaf of the l0 and l2 accumulators arrived 0.125 ns
before the other leaves. The tree stage had balanced them to 0.081 ns on
the placement estimates, and the routing moved them apart. Every other
project check passed: scan shift through all eight chains, the four-state
run, the clock report at every other corner and mode (worst tree pin
0.140 ns at slow, none over 0.150 ns), TopMetal2 and the self-tests.

The blanking revision reached its ECO. The ECO routed clean, then the
antenna check found 9 nets over their ratio, the repair inserted 18
diodes and routed their nets again on the revision's global routing,
which had ended with overflow (its incremental routes may, flow/grt_blank.tcl),
and the next detailed route stopped::

   [WARNING GRT-0115] Global routing finished with congestion.
   [INFO GRT-0015] Inserted 18 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The router refuses guides that a global route marked congested, and only a
route given ``-allow_congestion`` leaves them unmarked. The revision's
incremental routes had it, the antenna repair's route did not.

Fixes
=====

* 676eed9: the revision's route hook gives ``repair_antennas``
  ``-allow_congestion`` too. Trial 24a ran the revision's ECO again with it
  on a copy of run 23's routed revision: 2 antenna nets, 2 diodes, and the
  detailed route after them ended with 0 violations, where run 23's had
  stopped. Its sign-off was stopped to give run 25 the machine.
* b92d826: the ECO delays the earliest SRAM clock leaf while the SRAM pins'
  arrivals spread over 0.08 ns (``ECO_SRAM_SPREAD_MAX``, both revisions;
  constraints document, "The ECO's modes"). Trial 25a, the ECO on a copy
  of run 23's routed base stopped before its detailed route, put two
  ``sg13g2_buf_2`` ahead of the two early leaves::

     eco: SRAM clock spread 0.144 ns at slow
     eco: sram_clk_eco_buf_019299 sg13g2_buf_2 ahead of sram_clk_buf_5, the leaf of u_acc_s1_l2/u_macro
     eco: SRAM clock spread 0.126 ns at slow
     eco: sram_clk_eco_buf_119300 sg13g2_buf_2 ahead of sram_clk_buf_2, the leaf of u_acc_s1_l0/u_macro
     eco: SRAM clock spread 0.033 ns at slow
     eco: SRAM clock offset 0.603 ns at slow

Neither fix acts before the ECO (the revision's global route stage
repairs no antennas), so the stages before it should give run 23's
databases again at the same thread counts.

Run 24 started at 676eed9 and was stopped at placement when the SRAM spread
was found.

Run 25
======

Run 25 ran at b92d826 (clone ``/var/cache/xeng-rel25/main``) from 14:42,
with trials and a CI run beside it for its first hour. The base's ECO
balanced the SRAM leaves as trial 25a had (0.144 to 0.033 ns at its own
estimate, offset 0.603 ns), which shows that the base's databases up to
the ECO were run 23's. The base then ran start to end:
``SIGNOFF PASS xeng: 29 passed`` at 17:32 and ``make signoff: xeng pass``
at 17:33.

.. csv-table:: Base, release 1.0 (run 20) and release 1.1 (run 25)
   :header: Figure,run 20,run 25
   :widths: auto

   power at typical on the workload (mW),75.18,63.32
   "of it clock, registers, combinational, SRAMs (mW)","23.62, 14.47, 11.62, 25.48","13.42, 13.62, 10.80, 25.48"
   cell area (um^2),"668,115","631,518"
   placed cells,"40,577","40,350"
   setup at slow / hold at fast (ns),+0.108 / +0.027,+0.357 / +0.051
   IR drop,0.152%,0.120%
   "register insertion at slow, mean and spread (ns)","2.494, 1.045","2.230, 0.922"
   "register insertion at typical and fast, spread (ns)",,"0.558, 0.362"
   "SRAM offset and spread at slow (ns)","0.662, 0.027","0.597, 0.019"
   worst clock tree pin at slow (ns),0.126,0.140
   hold delay cells,304 (0.09 mW),267 (0.08 mW; run 23's breakdown)
   ECO nets rerouted and added,"910, 66","765, 44"

Every project check passed: scan shift, the four-state run, the clock
report at three corners in both modes, TopMetal2, the rebuffer self-test
and the ECO net count with their failing copies. The spread stayed above
the 0.5 ns aim.

The blanking revision's flow reached its ECO (14 clock
repeaters, 19 weak drivers mended, SRAM spread 0.064 ns and offset
0.658 ns at the ECO's estimate) and was still in it at this record's
commit. ``make signoff`` runs the revision's sign-off only after the base's
sign-off and views, so the revision's release 1.1 figures are not in this
record, and runs 23 to 25 leave its power against the 62.0 mW goal
unmeasured so far.
