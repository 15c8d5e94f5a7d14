=====================================================
Run 20: both revisions signed off, from a clean clone
=====================================================

Run 20 is ``RECORD=1 make signoff THREADS=8`` in a clean clone of the
repository at 42f4a4d, with the ECO commits of this record pulled into the
clone before the stages that they change, and the blanking revision taken
on from its ECO by hand. Before the ECO, it closes the blanking revision's
two slack misses of run 19 and its clock report; the trials that found the
causes ran beside it on run 19's routed layout.

How the run went
================

* 01:54, 42f4a4d: ``make signoff`` began in the clean clone. Synthesis,
  floorplan and global placement of the base, then both flows side by
  side (the revision on seven threads).
* 02:50, b2b3a70 pulled; 03:30, 5bbf868; 04:08, 964f0ca. Each changes
  only ``flow/eco.tcl`` and the revision's ``ECO_VARS``, and no ECO was
  running when it was pulled. The base's ECO began at 04:15 and ran 964f0ca.
* 03:59: the revision's flow reached its ECO with ``ECO_VARS`` as the
  running ``make`` had read them at 42f4a4d, which switch none of the new
  steps on. It was stopped there, and ``make REV=blank THREADS=7 gds``
  went on from the ECO by hand at 964f0ca; that ECO was stopped at 04:20,
  before its detailed routing, when trial 20b's sign-off showed a repeater
  at the end of an 880 um route, and the ECO ran again from the start at
  ede743d (04:53 to 05:31), which also empties the revision's pending
  rows. Its sign-off ran from 05:33 to 06:07, its checks to 06:10 and its
  views to 06:11.
  The parent ``make signoff`` therefore ended with the revision's flow
  failed (rc 2, 05:33) after the base's sign-off (05:00 to 05:27), checks and views had
  passed, and the revision's sign-off, checks and views ran by hand with
  the same commands (``RECORD=1 scripts/make_signoff.sh build/flow-blank 8
  signoff/xeng-blank.toml``, ``make REV=blank views``).
* The base's ``make`` was held (``SIGSTOP``) from 04:02 to 04:08 while its
  detailed routing ran on, so that no ECO could start on the old script;
  its detailed routing was still running when it went on.

Both revisions' databases up to the ECO are byte for byte those of the
earlier runs: the base's ``5_route.odb``, ``6_final.odb`` and the ECO's
``6_1_fill.odb`` equal run 17's (``cmp``), and the revision's
``3_place.odb`` to ``6_final.odb`` equal run 19's. The base's ECO at
964f0ca, with the shift SDC's exception unset, gave the same output as
run 17's, and its log differs from run 17's only by the line that reports
the unset.

The release commit changes ``flow/eco.tcl`` after 964f0ca only inside the
clock repeater step, which the base does not switch on. To bring the
base's stamps to the release's code, ``make REV=base THREADS=8 gds`` ran
once more in the clone at ede743d (06:07 to 06:57): only the ECO stamp had
changed, and the ECO's ``6_1_fill.odb`` and the final ``6_final.def``
equal those of 964f0ca byte for byte (``cmp``), so the base's sign-off
above is that of the release's code.
ECO trials on run 19's layout
=============================

Each trial ran ``flow/eco.tcl`` on run 19's routed revision (its
``6_final.odb`` before the ECO, with the sign-off parasitics that run 19's
ECO read), with the revision's settings of the commit named and four or
six threads. A trial with ``ECO_TRIAL=1`` stops before detailed routing
and gives the ECO's own estimate after its repairs; trial 20b ran the whole
ECO, the GDS and ``scripts/make_signoff.sh`` in run 19's clone.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO as in
     - Result
   * - 20a
     - b2b3a70 without its don't-use check, trial
     - 5 clock repeaters (10 pins over 0.14 ns, worst 0.415 ns, on the
       sign-off extraction of the layout before the ECO); SRAM offset
       0.708 to 0.606 ns with one ``sg13g2_buf_2``; 30 weak drivers
       mended (15 upsized, one register to ``sg13g2_sdfrbpq_2``, which the
       flow's don't-use list bars, and 15 buffered); setup repair found 8 endpoints
       and ended at +0.121 ns; estimate after the repairs +0.12 ns, hold
       +0.05 ns (run 19's ECO: +0.04 ns, 34 endpoints)
   * - 20b
     - b2b3a70, whole ECO and sign-off
     - ``SIGNOFF FAIL``: slack alone, and only recovery, -0.570 ns at
       ``u_regs/u_core_flag`` behind ``hold19237``, a 0.80 ns
       ``sg13g2_dlygate4sd3_1`` on ``rst_n``; setup +0.107 ns at slow
       (run 19: -0.153 ns), hold +0.016 ns at fast. Clock report: SRAM
       offset 0.573 ns, in range; 5 pins over 0.150 ns at slow (worst
       0.265 ns at the input of a repeater that stood at the far end of an
       880 um route, and four loads of a repeater placed beside its
       driver). ECO nets: 447 rerouted, 177 added
   * - 20d
     - 5bbf868, trial, with the ``rst_n`` paths reported
     - the ECO timed ``u_regs/u_core_flag``'s recovery against 32 ns
       (+23.87 ns): the shift SDC's bound from ``rst_n`` to ``pclk`` was
       still in force after the func SDC had been read over it
   * - 20e
     - 964f0ca, trial
     - the shift-only exception unset before func; the path reads
       +0.273 ns in the ECO and no delay cell goes on ``rst_n``
   * - 20f
     - 2533300, trial
     - 8 clock repeaters: the two nets from channel C2 to C1 get one at
       each mouth of the spine and of the east corridor; estimate +0.12 ns,
       hold +0.05 ns

Trial 20c (5bbf868, trial) placed the repeaters along the route for the
first time, with one a group. Trial 20b's first start ran two ECOs into one
log and one output for 15 minutes (the wrapper was stopped, not the
program under it), so it was run again from the start. A second ECO round with
``ECO_TRIAL=1`` on run 19's final layout and its sign-off parasitics, which
would have exercised the reset pin step, stopped in ``repair_design`` with
``RSZ-0074``, as run 14d's second round had.

The revision's ECO in run 20
============================

The ECO read the sign-off parasitics of the routed revision (equal to
run 19's): -0.62 ns and hold -0.05 ns before repair. Beyond what run 19's
ECO did (136 nets buffered for slew, capacitance and fanout, SRAM pins
and outputs, one reset buffer upsized), it placed 8 clock repeaters for
the 10 pins over 0.14 ns (worst 0.415 ns on the extraction before the
ECO), put one ``sg13g2_buf_2`` ahead of the SRAM trunk (offset 0.709 to
0.607 ns on its own reading), unset the shift SDC's bound from ``rst_n``
to ``pclk`` before func, and mended 30 weak drivers (14 upsized, 16
buffered). The setup repair then found 8 endpoints (run 19: 34) and
reached its 0.1 ns margin (+0.121 ns), and the hold repairs inserted 1
and 8 buffers; no delay cell went on ``rst_n`` and no reset pin had to be
moved. Its estimate after the repairs was +0.12 ns and hold +0.05 ns;
detailed routing ended with no violation after two antenna rounds (21 and
11 diodes). ``scripts/eco_nets.py``: 496 nets rerouted and 181 added (run
19: 589 and 188).

Sign-off
========

The base (``make signoff``'s own run of ``scripts/make_signoff.sh`` and
``make REV=base views``)::

   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   figures: ... cell_area_um2=6.6811e+05 wire_length_um=2.5709e+06 power_mw=75.183 period_ns=7.5 setup_slack_ns=0.10809 hold_slack_ns=0.027193 ...
   make signoff: xeng pass
   views: pass

Every figure equals run 17's, as the layout does. The project's checks
passed: scan shift, four-state, area, the clock report at three corners
in both modes, the weakened-buffer test, TopMetal2, and the ECO net count
(910 rerouted, 66 added).

The blanking revision (``RECORD=1 scripts/make_signoff.sh build/flow-blank
8 signoff/xeng-blank.toml``, then ``make REV=blank views``)::

   PASS  slack        42 of 42 items passed, 196 s
   SIGNOFF PASS xeng-blank: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   figures: ... synth_cells=36425 cell_area_um2=6.7955e+05 wire_length_um=2.5678e+06 power_mw=65.356 period_ns=7.5 setup_slack_ns=0.12566 hold_slack_ns=0.047127 ...
   make signoff: xeng-blank pass

From its timing reports (mode ``func``, slow corner)::

   Startpoint: u_col_fft/u_dft/load_d1$_DFF_PN0_
   Endpoint: u_col_fft/u_dft/odd_lo_re[9]$_DFF_PN0_
                                           0.1257   slack (MET)
   Endpoint: u_regs/u_core_flag/stage1$_DFF_PN0_     (rst_n, recovery under the 7.5 ns bound)
                                           0.2640   slack (MET)

and from the static IR analysis (``ir/VDD.log``, ``ir/VSS.log``)::

   VDD  Worstcase IR drop: 1.20e-03 V   Percentage drop  : 0.10 %
   VSS  Worstcase IR drop: 1.88e-03 V   Percentage drop  : 0.16 %

Its project checks all passed: scan shift (8 chains, no bit wrong),
four-state, area, the rebuffer-chain self-test in both cases, the frozen
macros and grid against the base's final layout and the check's self-test,
TopMetal2, the ECO net count, and the clock report at three corners in
both modes:

.. list-table::
   :header-rows: 1

   * - Clock report, mode func
     - slow
     - typical
     - fast
   * - worst tree pin slew (bar 0.150 ns)
     - 0.143 ns, none over
     - 0.094 ns
     - 0.078 ns
   * - SRAM offset before the registers' mean (0.4 to 0.7 ns at slow), spread
     - 0.569 ns, 0.066 ns
     - 0.359 ns, 0.045 ns
     - 0.243 ns, 0.032 ns
   * - registers' insertion (``clk``), mean and spread
     - 2.800 ns, 1.110 ns
     - 1.753 ns, 0.679 ns
     - 1.182 ns, 0.455 ns

.. image:: ../doc/layout_blank.png
   :width: 600

The blanking revision's routed layout after run 20's ECO, drawn by
``make REV=blank layout-image LAYOUT_DB=<its eco/6_final.odb>
LAYOUT_PNG=doc/layout_blank.png`` (``scripts/layout_dump.tcl`` and
``scripts/layout_image.py``), as the README's picture of the base: flops
red, other cells blue, filler left out. The unit's cells fill the west
corridor beside the strips.

Other figures: 42,815 cells, 679,545 um^2 of cells, 2,567,846 um of wire,
kit DRC deck 0, LVS, antenna and routing pass, 65.4 mW on the workload,
IR 0.157% (1.88 mV). ``runs/signoff.csv`` holds both revisions' rows from
this run.
