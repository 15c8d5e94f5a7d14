=================================================
Runs 26 and 27, trials 26a and 26b: the revision
=================================================

Run 25 signed off release 1.1's base, and its blanking revision was still
in its ECO when the session that ran it ended (runs 23 to 25 record). This
record finishes that revision's layout as trial 26a, names the two misses
that its sign-off found, and gives the ECO step that mends one of them
(trial 26b).

Runs 26 and 27
==============

Run 26 was ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh
clone of 8c508e2 (``/var/cache/xeng-rel26/main``), started at 17:58 as the
release run. It was stopped at 19:34, with the base in its ECO and the
revision in detailed routing, once trial 26a had measured the revision's
power over its goal: the run could not end in ``SIGNOFF PASS`` or
``SIGNOFF OPEN`` for the revision. Run 27, the same command at d0ae29f,
which lists the power goal in ``signoff/pending``, started at 19:35
(``/var/cache/xeng-rel27/main``) and was stopped at 20:27, with both
revisions in detailed routing, once trial 26a's sign-off had found the
port register miss below. Neither run reached a sign-off, and neither gave
a figure.

Trial 26a
=========

Trial 26a ran run 25's blanking revision on from where it had stopped, in
run 25's own clone at b92d826 (``make REV=blank THREADS=7 gds``, which
found every stage before the ECO up to date, then
``scripts/make_signoff.sh build/flow-blank 8 signoff/xeng-blank.toml``).
Its ECO added 14 clock repeaters, mended 19 weak drivers and put one
``sg13g2_buf_2`` on the SRAM branch (offset 0.759 to 0.658 ns at the ECO's
estimate), and rerouted 624 nets and added 226 (``scripts/eco_nets.py``).
Sign-off::

   FAIL  clocks       15 of 16 items passed, 505 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.59719 ns (at most 0.5), u_core_reset/stage1$_DFF_PN0_/CLK at 3.147, mean 2.55; 2 of 330 port registers over
   FAIL  goals        8 of 9 items passed, 0 s
           fail power_mw: 62.213 (at most 62)
   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 62.213, recorded as 65.356 (within 1.31)
           fail wire_length_um: 2.4414e+06, recorded as 2.5678e+06 (within 5.14e+04)
   SIGNOFF FAIL xeng-blank (not signed off): 27 passed; failed: clocks, goals, record; not applicable: lock, rebuilt, levels, faults

The ``record`` item compares with release 1.0's rows of
``runs/signoff.csv``, since the trial ran without ``RECORD=1``; a release
run renews them. Every project check passed (scan shift, four-state run,
area, TopMetal2, frozen macros and grid, the clock report at three corners
in both modes). The clock report in mode func::

   slow  clk  registers  4650  insertion mean 2.550  min 2.017  max 3.216  skew 1.199 ns
   slow  clk  sram pins 20  offset mean 0.668  least 0.636  most 0.695  spread 0.058 ns
   slow  tree  nets 1617  pins 8333  worst slew 0.139 ns at clk_slew_buf_91/A (net clknet_5_2__leaf_clk)  over 0.150 ns: 0
   typ   clk  registers  4650  insertion mean 1.566  min 1.241  max 1.968  skew 0.727 ns
   fast  clk  registers  4650  insertion mean 1.023  min 0.810  max 1.286  skew 0.476 ns

.. csv-table:: Blanking revision, release 1.0 (run 20) and trial 26a
   :header: Figure,run 20,trial 26a
   :widths: auto

   power at typical on the workload (mW),65.36,62.21
   "of it clock, registers, combinational, SRAMs (mW)","13.81, 15.10, 10.71, 25.73","11.66, 14.28, 10.55, 25.72"
   cell area (um^2),"679,545","667,700"
   setup at slow / hold at fast (ns),+0.126 / +0.047,+0.113 / +0.033
   "register insertion at slow, mean and spread (ns)","2.800, 1.110","2.550, 1.199"
   "SRAM offset and spread at slow (ns)","0.569, 0.066","0.668, 0.058"
   worst clock tree pin at slow (ns),0.143,0.139
   "hold delay cells (``sg13g2_dlygate*``)","337 (0.13 mW)","177 (2,890 um^2, 0.08 mW)"
   "``sg13g2_buf_16`` / ``buf_8`` / ``buf_4``","208 / 1,335 / 667","38 / 1,118 / 1,004"
   ECO nets rerouted and added,"496, 181","624, 226"

Sign-off's power step on the revision's routed layout before the ECO
(flow variant ``base``, ``--only power``) gave 61.89 mW: the ECO adds
0.33 mW (clock +0.19 mW from its 14 repeaters of ``sg13g2_buf_8``,
combinational +0.26 mW, registers -0.11 mW). The base's ECO added
0.02 mW in the same comparison (63.30 to 63.32 mW).

The power goal
--------------

The revision draws 62.21 mW against its 62.0 mW goal. Its release 1.0
tree was already of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` (13.81 mW
against the base's 23.62 mW), so release 1.1's tree recovered 2.15 mW of
its clock where the base's recovered 10.2 mW, and its 412 more registers
and the blanking unit stay. Three attempts went into it: the tree with
cells chosen per level (run 22, attempt 1: 65.1 mW on the estimates), the
register groups with ``sg13g2_buf_4`` leaves (run 22, attempt 2:
64.9 mW), and the gated ``acc_q`` registers on top of attempt 2
(62.21 mW here, 62.20 mW in trial 26b). The goal stands in
``signoff/pending`` with these figures (d0ae29f, and trial 26b's since). The next reductions in view are clock gates on the
ingress's ``row_x`` (64 registers that load in 5.4% of the workload's
cycles) and on the register file's ``int_len``, ``ch_en``,
``frame_errors`` and ``core_rdata`` (52 registers that load only on an
APB access), about 0.5 mW by the fit in the README's RTL freeze section.
Neither was made: each is an RTL change after freeze in both revisions
and needs a new layout of each.

The port registers' skew
------------------------

The reset synchroniser's two flops arrived 0.597 ns after the registers'
mean at slow, against sign-off's 0.5 ns for registers on port paths. The
timer's clock path to ``u_core_reset/stage1`` (slow, func, sign-off's
SPEF) ends::

   3    0.038    0.050    0.152    2.604 ^ clkbuf_5_14__f_clk/X (sg13g2_buf_8)
   3    0.043    0.053    0.135    2.739 ^ delaybuf_46_clk/X (sg13g2_buf_8)
   1    0.015    0.033    0.118    2.857 ^ delaybuf_44_clk/X (sg13g2_buf_8)
   1    0.014    0.032    0.106    2.963 ^ delaybuf_45_clk/X (sg13g2_buf_8)
   1    0.010    0.030    0.103    3.066 ^ clk_region_buf_2/X (sg13g2_buf_8)
   2    0.018    0.035    0.106    3.171 ^ clkbuf_0_clk_region_net_2/X (sg13g2_buf_8)
   1    0.007    0.039    0.133    3.304 ^ clkbuf_1_0__f_clk_region_net_2/X (sg13g2_buf_4)

The two flops form a register group of their own (flow/clock_regions.tcl),
with its buffer ``clk_region_buf_2`` and two levels of tree under it. The
tree builder balanced that buffer's input as it would a register's, and
put three of its delay buffers ahead of it, so the group arrives one
group tree late. The base's groups came out otherwise: its worst port
register was 0.289 ns from the mean in run 25.

Trial 26b
=========

The ECO gets a step for this (``ECO_PORT_SKEW_MAX``, flow/eco.tcl,
664d59b), on both revisions at 0.40 ns. It finds the registers on port
paths in mode func by timed paths from the data inputs and to the
outputs (so the case analysis on ``scan_en`` and ``test_mode`` counts; a
walk of the netlist alone found 4,686), and takes the tree builder's
single-load delay buffers off the clock path of a late one, nearest
first, only where every register below the buffer is over the bound too.
On the revision's ECO input it found the same two registers that
sign-off names, of 397 registers over 0.40 ns from the mean::

   eco: register mean 2.524 ns at slow; 397 registers over 0.400 ns from it, 2 of them late port registers
   eco: delaybuf_45_clk removed ahead of u_core_reset/stage1$_DFF_PN0_ (2 registers): 0.605 to 0.504 ns after the mean (estimate)
   eco: delaybuf_44_clk removed ahead of u_core_reset/stage1$_DFF_PN0_ (2 registers): 0.504 to 0.392 ns after the mean (estimate)
   eco: 2 delay buffers removed for port registers

The timer read the two flops 0.394 ns after the mean once they were off.
On the base's ECO input of run 25 the step found no late port register
(``21 registers over 0.400 ns from it, 0 of them late port registers``) and
changed nothing, so the base's ECO gives the same layout as in run 25.

Trial 26b then ran the revision's ECO with the step and its sign-off in
run 25's clone, with flow/eco.tcl and the Makefile of 664d59b copied in
(``make REV=blank THREADS=8 gds``, then
``scripts/make_signoff.sh build/flow-blank 8 signoff/xeng-blank.toml``).
Its ECO removed the same two buffers, and sign-off's clocks check
passed::

   PASS  clocks       16 of 16 items passed, 315 s
   port_skew/func/slow_1p08V_125C/clk 0.4207 ns (at most 0.5), u_core_reset/stage1$_DFF_PN0_/CLK at 2.972, mean 2.552; 0 of 330 port registers over
   port_skew/func/typ_1p20V_25C/clk 0.2524 ns (at most 0.5), u_core_reset/stage1$_DFF_PN0_/CLK at 1.82, mean 1.568; 0 of 330 port registers over
   port_skew/func/fast_1p32V_m40C/clk 0.17185 ns (at most 0.5), u_core_reset/stage1$_DFF_PN0_/CLK at 1.196, mean 1.024; 0 of 330 port registers over
   SIGNOFF FAIL xeng-blank (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, rebuilt, levels, faults

The ``record`` item failed as in trial 26a, on release 1.0's rows (power
and wire length), since the trial ran without ``RECORD=1``. ``goals`` is
open on the listed power goal (62.195 mW). Every project check passed:
scan shift, the four-state run, area, the clock report at three corners
in both modes, TopMetal2, the frozen macros and grid, and the self-tests
with their failing copies. The ECO rerouted 628 nets, added 226 and
removed 2.

.. csv-table:: Blanking revision, trials 26a and 26b
   :header: Figure,trial 26a,trial 26b
   :widths: auto

   power at typical on the workload (mW),62.21,62.20
   "of it clock, registers, combinational, SRAMs (mW)","11.66, 14.28, 10.55, 25.72","11.64, 14.28, 10.56, 25.72"
   cell area (um^2),"667,700","667,640"
   setup at slow / hold at fast (ns),+0.113 / +0.033,+0.116 / +0.027
   port registers' skew at slow (ns),0.597,0.421
   "register insertion at slow, mean and spread (ns)","2.550, 1.199","2.552, 1.222"
   "register insertion at typical and fast, spread (ns)","0.727, 0.476","0.743, 0.487"
   "SRAM offset and spread at slow (ns)","0.668, 0.058","0.674, 0.050"
   worst clock tree pin at slow (ns),0.139,0.139
   "hold delay cells (``sg13g2_dlygate*``)",177 (0.08 mW),177 (0.08 mW)
   ECO nets rerouted and added,"624, 226","628, 226"

``make REV=blank THREADS=8 views`` on trial 26b's layout then passed the
views check (``views: pass``): the hand-off SDC, read in plain OpenSTA,
gave every port's slack as the mode's own SDC with the sign-off helper
did (largest difference 0.0000 ns), and the insertion delays at the clock
port were::

   clock   slow_1p08V_125C    typ_1p20V_25C  fast_1p32V_m40C
   clk               2.459            1.514            0.994
   pclk              0.871            0.546            0.368

Trial 26b is the revision's release 1.1 layout as it stands at 664d59b,
short of a release run: the release run of both revisions from a clean
checkout has still to be made.

Run 28
======

Run 28 is ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh
clone of 88d6a5e (``/var/cache/xeng-rel28/main``), started at 21:51 as
release 1.1's run of both revisions, with the port register step and the
power goal's pending row. It was still running when this section was
committed, so it has no figure here yet. From trial 26b and run 25 it is
expected to give ``SIGNOFF PASS xeng`` and ``SIGNOFF OPEN xeng-blank`` (the
power goal), which ``make signoff`` reports as a failure of the revision's
sign-off, since only ``SIGNOFF PASS`` is signed off.
