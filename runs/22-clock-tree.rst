====================================
Run 22: a clock tree for release 1.1
====================================

Release 1.0's clock network drew 23.6 mW of the base's 75.2 mW and 13.8 mW
of the blanking revision's 65.4 mW at typical on the workload (run 21).
The base's tree builder had taken ``sg13g2_buf_16`` at every level (1,175
cells, 16.2 mW), and the slew repair after it added 364 cells and 5.9 mW,
most of them on routes round the strip rows. The registers' clock
arrivals spread over 1.05 ns (base) and 1.11 ns (revision) at slow, which
the hold repair paid for. This record gives the tree trials that decided
release 1.1's tree, in two attempts, and what they showed.

How the trials ran
==================

Every trial is the tree stage alone (``do-4_1_cts do-4_cts`` of the
stock flow) from release 1.0's placed databases of run 20, copied into a
folder of its own, with the settings named below given on the command line
over the committed flow of the time. Each was judged at the end of the
stage on three figures:

* power at typical, from the stage's database with the placement
  estimates (``flow/wire_rc.tcl``), release 1.0's workload activity (run
  20's ``activity/activity.tcl``, matched by pin name) and the mode func
  SDC, summed per instance. On release 1.0's own tree databases this read
  75.9 and 65.9 mW, against sign-off's 75.2 and 65.4 mW on the final
  layouts, so the figures below are estimates a little above sign-off's;
* the project's clock report at slow in mode func on the placement
  estimates (``scripts/clock_report.tcl``): the registers' mean insertion
  and spread, the SRAM offset, the tree's nets and the worst tree pin slew;
* the tree stage's own setup and hold slack after its repairs, and the
  hold delay cells that those repairs left.

The estimate scripts were scratch scripts and are not in the project. No
trial was routed. The trial folders were
``/var/cache/xeng-build/t21/<trial>``.

Attempt 1: the cell at each level
=================================

The first attempt kept the builder's structure and chose the cells:
``sg13g2_buf_8`` at the root and on the trunks and ``sg13g2_buf_4`` over
the sink clusters (``CTS_ARGS``), as the revision has had since trial 19f,
``sg13g2_buf_8`` in place of ``sg13g2_buf_16`` for long routes
(``CLOCK_LONG_CELL``), and the slew repair's settings.

.. csv-table:: Attempt 1, base (release 1.0's placement)
   :header: Trial,Change,mW,clock mW,Tree nets,Insertion mean ns,Spread ns,Worst slew ns,Setup / hold ns,Delay cells
   :widths: auto

   run 20,release 1.0's tree stage,75.9,24.3,"1,701",2.574,1.115,0.109,-0.06 / +0.05,287
   22a,"buf_8 trunks 200 um apart, buf_4 leaves, buf_8 long routes",66.9,15.5,"1,705",2.890,1.527,0.135,0.00 / +0.05,447
   22b,"22a with -balance_levels",66.9,15.5,"1,705",2.890,1.527,0.135,0.00 / +0.05,447
   22c,"22a, slew repair to 0.12 ns with buf_4",65.8,14.4,"1,597",2.871,1.647,0.135,0.00 / +0.05,467
   22e,"22c with buf_4 trunks",66.2,14.8,"1,661",3.180,1.539,0.152 (6 over),-0.03 / +0.05,533
   22f,"22c with trunk buffers 400 um apart",65.5,14.1,"1,563",2.659,1.386,0.132,0.00 / +0.05,377
   22f2,"22f, slew repair with buf_8",65.8,14.4,"1,559",2.641,1.400,0.132,-0.01 / +0.05,378

.. csv-table:: Attempt 1, blanking revision
   :header: Trial,Change,mW,clock mW,Tree nets,Insertion mean ns,Spread ns,Worst slew ns,Setup / hold ns,Delay cells
   :widths: auto

   run 20,release 1.0's tree stage,65.9,14.0,"1,572",2.851,1.092,0.142,-0.03 / +0.05,328
   22a,buf_8 long routes,65.5,13.7,"1,625",3.068,1.166,0.142,-0.04 / +0.05,378
   22c,"22a, slew repair with buf_4",65.5,13.3,"1,655",3.128,3.106,0.188 (10 over),-1.89 / +0.03,"1,057"
   22d,"22c with route splits",65.5,13.3,"1,663",3.104,3.048,0.150 (2 over),-2.02 / +0.05,"1,094"
   22f2,"22a, trunk buffers 400 um apart",65.1,13.2,"1,599",2.970,1.460,0.178 (2 over),-0.04 / +0.05,377

The cell choice took 9 mW off the base, and nothing that followed came
near that. With the slew repair's buffers at ``sg13g2_buf_4`` the
revision's tree broke: its spread went past 3 ns and its stage ended at
-1.89 ns, after a rebuffer-chain strip that followed the last repair. The
repair keeps ``sg13g2_buf_8``. Trunk buffers 400 um apart gave fewer nets
and a lower insertion than 200 um in both revisions. ``-balance_levels``
changed nothing.

The base's clock cells in 22f2 show what the builder's structure costs.
The slew repair still added 243 ``sg13g2_buf_8`` (4.3 mW), 104 of them on
routes round the strips, 56 of those on the ungated registers' tree,
whose H-tree spans the die. The gated trees ended in ``sg13g2_buf_8``
leaves, since the builder clusters only a clock's ungated registers under
its sink buffer. The spread stayed at 1.4 ns.

A tree with the gated trees left to the slew repair (``-clk_nets {clk
pclk}``, trials 22g and 22h at 200 and 400 um) did worse: the repair's
grouping built 2,225 nets for 68.2 mW, the spread rose to 2.0 to 2.7 ns
and 21 to 24 pins stayed over 0.150 ns.

Attempt 2: groups of registers and small leaves
===============================================

The second attempt changed the structure. The ungated registers are
grouped by place as the clock gates' registers already were, in groups no
wider than 250 um, and each group gets an ``sg13g2_buf_8`` at its centre
(``flow/clock_regions.tcl``). The builder then builds one tree within each
group, which no strip row crosses, and balances the groups against each
other and against the gated trees, as it balances gated trees. After the
builder, every buffer that drives registers alone takes ``sg13g2_buf_4``
wherever its registers' slew on the estimates stays within 0.12 ns
(``CLOCK_LEAF_CELL``, ``flow/clock_slew.tcl``).

.. csv-table:: Attempt 2, over 22f2's settings
   :header: Trial,Revision,Change,mW,clock mW,Tree nets,Insertion mean ns,Spread ns,Worst slew ns,Setup / hold ns,Delay cells
   :widths: auto

   22r,base,groups of 250 um,65.0,13.7,"1,507",2.409,0.715,0.118,0.00 / +0.05,202
   22r2,base,"22r, buf_4 leaves",63.5,12.3,"1,484",2.420,0.716,0.120,0.00 / +0.05,196
   22r3,base,"22r2, groups of 150 um",65.2,13.9,"1,592",2.498,0.781,0.125,-0.02 / +0.05,265
   22r4,base,"22r2, groups of 400 um",64.1,12.8,"1,533",2.696,0.962,0.119,0.00 / +0.05,285
   22r,revision,groups of 250 um,66.3,14.4,"1,582",2.504,0.897,0.119,0.00 / +0.05,233
   22r2,revision,"22r, buf_4 leaves",64.9,13.0,"1,570",2.513,0.944,0.119,+0.01 / +0.05,220

The groups halved the spread in both revisions, from 1.40 to 0.72 ns
(base) and from 1.46 to 0.94 ns (revision), and took the hold delay cells
from 378 to 196 and 377 to 220. The slew repair added 2 buffers to the
base's tree in 22r2, where it had added 208 in 22f2. The groups' trees
first ended in ``sg13g2_buf_8`` leaves, which cost the revision 1.2 mW in
22r. With the leaves at ``sg13g2_buf_4`` (533 of 542 in the base, 577 of
578 in the revision), 22r2 is the best of the trials in power and spread
and keeps the stage's slack. 250 um groups beat 150 and 400 um.

What this leaves
================

The estimates put the base at about 63.5 mW against its target of
64.0 mW, and the revision at about 64.9 mW against 62.0 mW. The third
lever is in the RTL: the accumulator SRAMs' 256 output registers, which
load every cycle for a port read in 26% of them (run 21; README, "RTL
freeze"), are gated from release 1.1 on, estimated at 0.9 mW more in each
revision. Release 1.1's run builds both revisions from that RTL with 22r2's
tree, and its record gives sign-off's figures. The tree trials' spreads
are above the aim of 0.5 ns at slow.
