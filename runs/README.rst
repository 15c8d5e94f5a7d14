====
Runs
====

``runs/signoff.csv`` holds the main figures of each revision's last
sign-off (release 1.1 with the antenna diodes: both revisions' rows from
run 33, one ``make signoff`` from a clean checkout); ``signoff run --record`` writes it, and the sign-off check ``record`` compares later runs with it. One row per run that decided something. Timing is mode ``func`` at the slow
corner with the flow's parasitics unless the record says otherwise. Each run
has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - ``LANES``
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis
     - 4 and 2
     - synthesis
     -
     -
     -
     -
     -
     - 578,032 and 481,007 um^2 of cells
   * - 02 placement trial
     - 4
     - resize, stopped
     - -1.03 (before repair)
     - -5.24
     - -0.54 (ideal clocks)
     - 31% of tiles (placement estimate)
     - not routed
     - 53.4% of core less macros
   * - 03 placement
     - 4
     - detailed placement
     - +0.012
     - 0
     - -0.211 (fast, ideal clocks, not repaired)
     - 33% of tiles (estimate); trial global route 102
     - not routed
     - 53.6% (56.4% with buffers)
   * - 04 readout region
     - 4
     - global placement, failed
     -
     -
     -
     -
     -
     -
   * - 05 placement
     - 2
     - detailed placement
     - +0.035
     - 0
     - -0.154 (fast, ideal clocks, not repaired)
     - not routed
     - not routed
     - 52.0% (55.1% with buffers), 38,392 placed cells
   * - 06 tree and route trial
     - 2
     - global route, stopped
     - -0.279 (ports not re-timed)
     - -172.1
     - repaired (1,206 buffers)
     - not converged
     - not routed
     - about 65% after the tree
   * - 07 tree and spine
     - 2
     - global route
     - -0.18 after the tree (placement parasitics)
     - -0.27
     - -0.02 (889 hold buffers)
     - first floorplan: not converged; with the spine: 0
     - not routed
     - 60.4% after the tree, before hold repair
   * - 08 route, first whole sign-off
     - 2
     - GDS, whole sign-off (variant base)
     - -2.385 (func, slow, extracted)
     - -44.91
     - -0.225 (slow), -0.113 (fast)
     - 0
     - router 0
     - 62.1%
   * - 09 ECO, whole sign-off
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - -1.019 (func, slow, extracted)
     - -20.32
     - -0.012 (slow), -0.051 (fast); shift met
     - 0
     - kit deck 0, router 0, LVS pass
     - 62.4%, 41,016 placed cells
   * - 10 second ECO, trial
     - 2
     - detailed route, not judged
     - -0.67 (ECO's estimate before routing)
     - -4.8
     - 0.05 (estimate)
     - 0
     - not judged
     - not judged
   * - 11 readout anchors, trials
     - 2
     - global route (11c); 11a stopped in global route
     - 11c: +0.005 after global-route repair (flow SDC); +0.085 at
       placement (func, ideal clocks)
     - 0 (11c)
     - +0.006 (11c, 747 hold buffers at the tree)
     - 11a: not converged; 11c: 0
     - not routed
     - not routed
   * - 12a make signoff, clean checkout
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - -3.427 (func, slow, extracted); -1.69 before the ECO
     - -77.43
     - -0.061 (typical), -0.093 (fast); +0.024 (slow)
     - 0
     - kit deck 0, router 0; 29 opens (ECO clock nets), LVS failed
     - 62.6%, 41,256 placed cells
   * - 12c ECO without the clock split
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - -0.797 (func, slow, extracted), 34 endpoints
     - -6.34
     - +0.043 (fast), met at every corner
     - 0
     - kit deck 0, router 0, LVS pass
     - 62.3%, 41,072 placed cells
   * - 13 readout and clock changes
     - 2
     - global route (fitted RC)
     - -0.20 (own global route), readout +0.077
     -
     - +0.01
     - 0
     - not routed
     -
   * - 13d ties, paired straps, repairs
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - +0.169 (func, slow, extracted)
     - 0
     - +0.043
     - 0
     - kit deck 0, router 0, LVS pass
     - 63.8%, 40,841 placed cells
   * - 13e clock nets on global routes
     - 2
     - global route
     - -0.09
     - -0.13
     - +0.05
     - 0
     - not routed
     -
   * - 13g ECO without the global-route estimate
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - met; hold -0.040 (fast), recovery -0.028
     -
     - -0.040
     - 0
     - not read when recorded; ECO changed 637 nets
     -
   * - 14 base, clean clone of 7c5896d
     - 2
     - GDS after ECO (variant eco), whole sign-off
     - +0.143 (``clk``, extracted); ``rst_n`` path -0.020
     - -0.04 (path delay group)
     - +0.039
     - 0
     - kit deck 0, router 0, LVS pass
     - 63.7%, 40,569 placed cells
   * - 14 blanking revision, registers packed in the upper west corridor
     - 2
     - global route, stopped
     - -1.25 (tree stage)
     - -36.42
     - +0.05
     - not converged after 7 rounds
     - not routed
     - 57.1% before the flow's buffers
   * - 14b blanking revision, registers spread down the corridor
     - 2
     - tree stage, stopped
     - -12.08
     - -779.09
     - +0.05
     -
     - not routed
     -
   * - 14c blanking revision, unit left to the placer
     - 2
     - global route, then routing
     - -0.28 (global route)
     - -0.94
     - -0.04
     - 0
     - not finished
     -
   * - 14d base, second ECO round
     - 2
     - ECO, stopped (RSZ-0074, EST-0005)
     -
     -
     -
     -
     -
     -
   * - 15 base, clock routes round the strips, SRAM margins in the ECO
     - 2
     - whole sign-off of the first ECO round: SIGNOFF FAIL (slack,
       electrical); clock report passes at every corner
     - -0.307 (``rst_n`` recovery); -0.050 on ``clk`` paths
     - -0.614 (recovery), -0.060 (setup)
     - +0.027
     - 0
     - 0
     - 40,551 cells, 667,799 um^2
   * - 15b base, ECO again with the SDC read after the parasitics
     - 2
     - whole sign-off: SIGNOFF FAIL (slack: ``rst_n`` recovery only)
     - -0.307 (recovery); ``clk`` paths met
     - -0.613 (recovery)
     - +0.027
     - 0
     - 0
     - 40,577 cells, 668,082 um^2
   * - 15c base, reset-path buffers upsized in the ECO
     - 2
     - whole sign-off: SIGNOFF PASS
     - +0.108
     -
     - +0.027
     - 0
     - 0
     - 40,577 cells, 668,115 um^2
   * - 15 blanking revision, split clock buffers, then run 14c's slew repair
     - 2
     - tree stage; global route stopped (``GRT-0116``)
     - -6.73, then -3.57 (tree stage)
     - -178.75, then -108.11
     - +0.05
     - 804
     - not routed
     -
   * - 16 blanking revision, placement density capped at 0.80
     - 2
     - global route: 38 overflows let through, then the incremental
       route after repair stopped (``GRT-0232``)
     - -0.17 (tree stage)
     - -0.67
     - +0.05
     - 38
     - not routed
     -
   * - 17 base, ``make signoff`` from a clean checkout of 1e6fc2f
     - 2
     - whole sign-off: SIGNOFF PASS, every project check passes, views
     - +0.108
     -
     - +0.027
     - 0
     - 0
     - 40,577 cells, 668,115 um^2 (run 15c's figures)
   * - 17 blanking revision, spine mouths held free, Metal3 cut 0.2
     - 2
     - global route with 1,506 overflows let through; stopped before
       detailed routing
     - -0.35 (tree stage); +0.021 at the 0.2 margin after repair
     - -2.21 (tree stage)
     - -0.075
     - 1,506
     - not routed
     -
   * - 19c, 19d blanking revision, west corridor held to 70% and 60%
     - 2
     - tree stage, failed (``DPL-0036``)
     -
     -
     -
     -
     - not routed
     -
   * - 19f blanking revision, tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4``
     - 2
     - first global route
     - -0.03 (tree stage)
     - -0.07 (tree stage)
     - +0.05 (tree stage)
     - 32
     - not routed
     - 674,224 um^2 of cells after the tree (run 17: 701,137)
   * - 19 blanking revision, no non-default rules, no repair at global route
     - 2
     - ECO and sign-off: SIGNOFF OPEN, slack listed (29 passed), views
     - -0.153 (recovery -0.572)
     - -0.372 (recovery -1.143)
     - +0.051 (fast)
     - 28 (global route)
     - 0
     - 42,811 cells, 679,449 um^2
   * - 20a to 20f ECO trials on run 19's routed revision
     - 2
     - ECO (20b: and sign-off, recovery -0.570 via the shift SDC's bound)
     - +0.107 (20b; ECO estimate +0.12)
     -
     - +0.016 (20b, fast)
     -
     - 0
     -
   * - 20 both revisions, clean clone, ECO commits pulled, revision's ECO by hand
     - 2
     - sign-off: SIGNOFF PASS xeng and xeng-blank, every project check, views
     - base +0.108, revision +0.126
     - 0
     - base +0.027, revision +0.047 (fast)
     - 28 (revision, global route)
     - 0
     - base 40,577 cells, 668,115 um^2; revision 42,815 cells, 679,545 um^2
   * - 21 power breakdown of run 20's layouts
     - 2
     - analysis of run 20's sign-off (no flow run)
     -
     -
     -
     -
     -
     - base 75.2 mW, revision 65.4 mW at typical
   * - 22a to 22f2 tree trials, attempt 1 (cells by level)
     - 2
     - tree stage from run 20's placement
     - 0.00 (22a, base) to -0.04 (22f2, revision); 22c revision -1.89
     - -0.06 at worst (22c to 22f2 excepted)
     - +0.05
     - not routed
     - not routed
     - estimate 65.8 mW base, 65.1 mW revision (22f2); spread 1.40 and 1.46 ns
   * - 22g, 22h tree trials, gated trees left to the slew repair
     - 2
     - tree stage from run 20's placement
     - -0.70 (22g), -0.04 (22h)
     - -8.60 (22g)
     - +0.03, +0.04
     - not routed
     - not routed
     - estimate 68.2 and 68.0 mW base; 21 and 24 tree pins over 0.150 ns
   * - 22r to 22r4 tree trials, attempt 2 (register groups, small leaves)
     - 2
     - tree stage from run 20's placement
     - 0.00 (22r2 base), +0.01 (22r2 revision)
     - 0.00
     - +0.05
     - not routed
     - not routed
     - estimate 63.5 mW base, 64.9 mW revision (22r2); spread 0.72 and 0.94 ns
   * - 23 release 1.1 candidate, clean clone of e67b20c
     - 2
     - base: sign-off, SIGNOFF PASS xeng, clock report failed (SRAM spread 0.144 ns); revision: ECO stopped (DRT-0352)
     - base +0.356
     - 0
     - base +0.051 (fast)
     - 0 (both, global route)
     - 0 (base)
     - base 631,500 um^2 of cells, 63.3 mW
   * - 24a, 25a ECO trials on copies of run 23's layouts
     - 2
     - 24a: revision's ECO routed after the antenna repair; 25a: base's ECO before routing
     - +0.35 (25a, ECO estimate)
     -
     - +0.05 (ECO estimate)
     -
     - 0 (24a)
     - SRAM spread 0.144 to 0.033 ns (25a)
   * - 24 clean clone of 676eed9
     - 2
     - stopped at placement, superseded by run 25
     -
     -
     -
     -
     -
     -
   * - 25 release 1.1, clean clone of b92d826
     - 2
     - base: SIGNOFF PASS xeng, every project check; revision: in its ECO at the session's end
     - base +0.357
     - 0
     - base +0.051 (fast)
     - 0 (base, global route)
     - 0 (base)
     - base 40,350 cells, 631,518 um^2, 63.3 mW
   * - 26 clean clone of 8c508e2
     - 2
     - stopped with the base in its ECO: the revision's power over its goal (trial 26a)
     -
     -
     -
     -
     -
     -
   * - 26a run 25's revision, ECO and sign-off finished
     - 2
     - SIGNOFF FAIL xeng-blank: port register skew 0.597 ns (bar 0.5), power 62.21 mW (goal 62.0); every project check passed
     - +0.113
     - 0
     - +0.033 (fast)
     - 0 (global route)
     - 0
     - 667,700 um^2, 62.2 mW
   * - 27 clean clone of d0ae29f
     - 2
     - stopped in detailed routing: the port register skew of trial 26a
     -
     -
     -
     -
     -
     -
   * - 26b trial 26a's revision, ECO again with 664d59b's port register step
     - 2
     - sign-off: clocks pass (port registers 0.421 ns); only record (release 1.0's rows) failed and goals open (power 62.20 mW, pending); every project check passed
     - +0.116
     - 0
     - +0.027 (fast)
     - 0 (global route)
     - 0
     - 667,640 um^2, 62.2 mW
   * - 28 release 1.1 candidate, clean clone of 88d6a5e
     - 2
     - ended with its machine before the revision's sign-off; the base had printed SIGNOFF PASS (runs 26 and 27 record; logs lost)
     -
     -
     -
     -
     -
     -
   * - 29 both revisions with the read-data mend, clean clone of 446e83b
     - 2
     - base: ECO input parasitics failed on net18019, ECO run again at 15afc78, sign-off not ended; revision: SIGNOFF FAIL on electrical, clocks, frozen (base missing) and the stale power row (run 29 record)
     - +0.069 (revision)
     - 0
     - +0.029 (revision, fast)
     - 0
     - 0 (revision)
     - revision 660,599 um^2, 60.96 mW
   * - 30 release 1.1, both revisions, clean clone of eecc48e
     - 2
     - base: SIGNOFF PASS xeng, every project check and views pass; revision: every item passed, SIGNOFF FAIL only on its two pending rows; with them removed, SIGNOFF PASS xeng-blank on the same layout (run 30 record)
     - +0.354 (base), +0.069 (revision)
     - 0
     - +0.043, +0.025 (fast)
     - 0
     - 0
     - 637,469 and 660,630 um^2, 63.06 and 60.96 mW
   * - 31a antenna diodes, both revisions, from 464df4d's tree stage at b1eb366
     - 2
     - base: SIGNOFF PASS xeng, every project check and views pass (the strict antenna check after cfa432a's path fix); revision: SIGNOFF FAIL on SRAM pin slew and capacitance and setup (run 31 record)
     - +0.212 (base), -0.086 (revision)
     - 0 (base), -0.103 (revision)
     - +0.043, +0.036 (fast)
     - 0
     - 0
     - 642,539 and 666,730 um^2, 63.14 and 61.10 mW
   * - 31b ECO again at 0eaac3b
     - 2
     - base: SIGNOFF PASS xeng, every project check and views pass; revision: SIGNOFF FAIL on setup alone (run 31 record)
     - +0.393 (base), -0.0015 (revision)
     - 0 (base), -0.0015 (revision)
     - +0.043, +0.038 (fast)
     - 0
     - 0
     - 642,895 and 667,706 um^2, 63.15 and 61.12 mW
   * - 31c revision's ECO again at 2570b46
     - 2
     - revision: SIGNOFF FAIL on one fanout buffer's capacitance (303 fF against 300), listed in signoff/pending (run 31 record)
     - +0.158
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 668,381 um^2, 61.17 mW
   * - 33a to 33c ECO electrical rounds, trials in a clone of 7598016
     - 2
     - base: round reads 0 pins within 5%; revision: round names fanout18027/X at 303.02 fF; 219c400's mending routed clean on the revision's second extraction (run 33 record)
     -
     -
     -
     -
     - 0 (router)
     -
   * - 33 both revisions, one clean make signoff of 219c400
     - 2
     - base: SIGNOFF PASS xeng; revision: SIGNOFF PASS xeng-blank after two mending rounds; every project check and views pass in both (run 33 record)
     - +0.393 (base), +0.157 (revision)
     - 0
     - +0.043, +0.036 (fast)
     - 0
     - 0
     - 642,895 and 668,430 um^2, 63.15 and 61.17 mW
