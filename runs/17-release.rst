=====================================================
17: release run, and the blanking revision's spine
=====================================================

Run 17 is ``RECORD=1 make signoff THREADS=8`` in a fresh clone of the
repository at commit 1e6fc2f, with an empty build folder. A first start
was stopped four minutes in, during the base's placement, by a scratch
stop script meant for the blanking revision alone, whose pattern also
matched the recipe's shell; the run was started again in a new clone.
The blanking revision's part of ``make signoff`` was then stopped on
purpose as soon as it started, since its global routing was known to
stop (run 16, ``GRT-0232``), and its cores went to the trials below. The
base ran on eight threads from the clean checkout to its sign-off and
views.

Base
====

The base went from the clean checkout to the ECO's GDS in 2 h 55 min on
eight threads, its sign-off and the project's checks took 36 min, and
its views 2 min. Detailed routing ended with 0
violations, and the ECO's three detailed routes each ended with 0. The
whole run gave::

   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   make signoff: xeng pass
   views: pass

and every figure that ``--record`` writes came out equal to run 15c's, so
``runs/signoff.csv`` is unchanged: the base built from a clean checkout is
run 15c's layout. The ECO changed the same nets (``eco_nets``: 910
rerouted, 66 added), and the views give the same insertion delays.

.. list-table:: Run 17, base, worst slack by mode and corner (ns)
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - ``func``
     - +0.108
     - +0.225
     - +1.692
     - +0.110
     - +2.357
     - +0.027
   * - ``shift``
     - +1.797
     - +0.227
     - +3.944
     - +0.110
     - +5.149
     - +0.027

The worst setup paths at slow (``timing/func/slow_1p08V_125C/setup.rpt``)
end at the column and row engines' output registers::

   0.1081 u_col_fft/u_dft/out_y_im[21]$_DFF_PN0_
   0.1093 u_row_fft/u_dft/out_y_re[14]$_DFF_PN0_
   0.1491 u_acc_s0_l2/u_macro

and the worst hold path at fast at ``u_ingress/row_y[30]`` (+0.027 ns).
Static IR drop (``ir/VSS.log`` and ``ir/VDD.log``), with the chip's
TopMetal2 assumed to land at the 108 points of ``power.sources``::

   VSS  Worstcase IR drop: 1.82e-03 V   Percentage drop  : 0.15 %
   VDD  Worstcase IR drop: 1.23e-03 V   Percentage drop  : 0.10 %

The project's checks on the same database::

   chain 7: length 50, 0 of 700 bits wrong
   SCAN PASS
   FOURSTATE PASS
   slow  slew  0.110 ns  sram_clk_buf_2/A        (clock report, func and shift)
   fast  slew  0.069 ns  clkbuf_3_6__f_u_col_fft\/u_dft\/clk_read1/A
   eco_nets: base 40687 nets (339 without wiring), ECO 40753; added 66, removed 0, rerouted 910 of 40687 kept
   topmetal2_check: pass

Commits 6aa9456 and 78c062b, which followed, change only the blanking
revision's flow: rewriting the base's nine stage stamps in the clone at
78c062b left every one unchanged, so the release commit builds the same
base.

Blanking revision: spine mouths
===============================

Cause
-----

Run 16's global routing of the revision (run 15 record) ended its 30
rounds with 38 overflows, every one horizontal, in channels C1 and C2
between x = 820 and 893 um, just west of the spine. The lanes' buses run
along the channels to SRAM pins spread over both strips and leave through
the spine to the top band, so the channels' horizontal tracks are busiest
there in both revisions. The revision's 42,876 um^2 of blanking logic
stands in the west corridor (all of it west of x = 200 um in run 16's
placement), but the cells that it displaces leave channel C1 about 12 points
fuller than the base's after the tree stage, and up to 33 (40 um bins of
row area). A scratch density map of the tree-stage databases of runs 15 (base) and
16 (revision) gave, for channel C1's rows::

   base   160  82 94 75104 81 64 53 44 35 45 64 44 46 45 46 46 44 43 54 55 54 58 58 61 51 ...
   blank  160  68 66 67105 76 73 65 66 68 54 60 63 68 51 65 62 55 52 59 63 61 62 83 65 60 ...

Trials
------

Each trial ran the stock ORFS steps from run 16's databases in a scratch
folder, with the committed configuration and one change, on 3 or 4
threads beside run 17's base.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree stage, end
     - First global route
   * - 16 (run 15 record)
     - density cap 0.80
     - -0.17 ns
     - 38 overflows, 3,551,896 um
   * - 16m3
     - trial 16's tree, Metal3 global-route cut 0.2 in place of 0.3
     - as trial 16
     - 12 overflows, 3,499,812 um
   * - 17
     - soft blockages over the channel rows from 80 um west of the
       spine to 80 um east of it, in global placement only
     - -1.51 ns (TNS -19.22 ns), last legalisation up to 83.5 um
     - 3 overflows, 3,521,815 um
   * - 17b
     - partial blockages of 40% over 180 um either side of the spine
     - -3.64 ns (TNS -52.39 ns), up to 182.6 um
     - 5 overflows, 3,621,945 um
   * - 17g
     - trial 17's tree, Metal3 cut 0.2
     - as trial 17
     - 0 overflows after 19 rounds, 3,478,348 um

The soft blockages took the channels' rows from x = 800 to 1,000 um from
46 to 75% full to 1 to 23% after detailed placement, and the placer's fixed area rose by 13,681 um^2
(``GPL-0017``). Trial 17's blockages first stopped detailed placement,
since the tie-cell script counts every blockage as an obstacle
(``FLW-0996``, no free site beside ``u_acc_s0_l0`` for a tie); the
committed script therefore removes them after global placement, as the
trials then did. Trial 17's three overflows stood in the empty mouth
itself (x = 864 to 871 um), so the last of them is wiring, not cells, and
trial 17g gave Metal3 more capacity. Commit 6aa9456 makes both changes
for the revision only (``flow/spine_mouths.tcl``,
``flow/grt_pre_blank.tcl``).

Trial 17g then went on through the repair at global route. The setup
repair inserted 271 buffers and resized 387 cells (``WNS`` +0.127 ns at
its 0.2 ns margin), and its legalisation moved cells up to 178.5 um. The
incremental route after it ran its 50 rounds in 45 minutes and stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 5%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

on 13 edges one track over, all at x = 850 to 871 um in the two channels.
Commit 78c062b lets the revision's global routes end with overflow and
gives the incremental routes 10 rounds (``flow/grt_blank.tcl``), since the
stock script passes them no ``-allow_congestion``.

The revision in run 17
----------------------

Run 17's blanking revision is its flow in the release clone, pulled to 6aa9456 and
then 78c062b, with ``make REV=blank THREADS=6 gds`` (synthesis to the
tree stage at 6aa9456, global routing again at 78c062b). Its tree stage
ended at -0.35 ns (TNS -2.21 ns), better than any trial, but its first
global route went the other way: 1,044 overflows after 5 rounds (trial
17g: 94), 303 after 20, then 2,065 after 25, and 1,506 at the end, 790 of
them on Metal4 and 472 on Metal5::

   Metal2          132853         80887           60.88%             0 /  1 / 166
   Metal3          274524        180685           65.82%             3 /  0 / 78
   Metal4          227027         63121           27.80%             0 /  3 / 790
   Metal5          316810         82864           26.16%             3 /  0 / 472
   Total           951214        407557           42.85%             6 /  4 / 1506

The overflow lay over the west strips and channel C1 (x = 200 to 800 um,
y = 0 to 400 um), most of it on edges of zero capacity over the SRAMs, and
the nets named most often are the input stream's (``s_axis_tdata``, 461
times in the report) and the row engine's outputs (``row_y``). Both
revisions place the ingress in the lower west corridor (centroid at
y = 203 um here, 178 um in trial 17 and 281 um in the base), so the
stream's 64 nets run about 700 um down the corridor from their pins
beside the top band; in this placement the corridor could not carry them,
and the router took them over the strips. The two placements differ only
in the placer's thread count (6 here, 3 in the trials) and in that the
committed blockage also covers the spine's own width in the channels.
The repair at global route then reached +0.021 ns at its margin (9
endpoints short of it) and left one hold miss of -0.075 ns at
``u_row_fft/held_y[46]``.

Trial 18 held the ingress's 191 registers and clock gates near the
stream's pins (an extra anchor group over x = 20 to 175 um, y = 800 to
1,120 um, in a scratch copy of ``flow/anchors.tcl``), with the committed
settings otherwise, from run 17's floorplan on four threads. The corner
then had no room: the tree stage's last legalisation moved cells up to
422 um and ended at -4.06 ns (TNS -234.50 ns), and global routing stood
at 2,422 overflows after 20 rounds (run 17: 303), now in the top-west
corner, where the nets named most often were again the stream's
(``s_axis_tdata``) and the APB read data. It was stopped there. Moving
the ingress up only moves the congestion to the corner, so the west
corridor needs less logic, not a better place for the ingress.

The revision's flow was started again from global routing in the same
clone, on six threads after the base's sign-off, to see whether detailed
routing clears that overflow. Its global routing reproduced the same
1,506 overflows, and two hours after its start it was still in the incremental
routes after the repair, so detailed routing had not started when this
record was written.

What was not run
----------------

The revision's layout is not signed off. Its trials ran outside the
flow's folders and are not reproducible from make; run 17 shows that the
committed settings do not carry over to another placement of the same
netlist.
