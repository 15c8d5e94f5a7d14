=================================================
Run 30: release 1.1 of both revisions (eecc48e)
=================================================

Run 30 was ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh
clone of eecc48e (``/var/cache/xeng-rel30/main``), from 15:30 to 18:06,
with nothing pulled into the clone. It is the first run of both revisions
with the read-data mend (README, RTL freeze) to end in sign-off. Run 29's
base sign-off at 15afc78 (run 29 record) was stopped before it ended,
since run 30 supersedes it.

Trials 30a and 30b: the ECO's two new steps
============================================

Both trials ran flow/eco.tcl with ``ECO_TRIAL=1`` (stop before detailed
routing) on run 29's blanking revision: its routed database and its ECO
input parasitics, with the revision's ``ECO_VARS``. 30a ran the first
version of eecc48e, 30b the same steps with the legalisation and wire
removal shared as procedures; both printed the same lines.

* Port register step, ``acc_q[0]``: the tree builder put no delay buffer
  on its clock path, so the step took its clock pin up one level::

     eco: register mean 2.356 ns at slow; 250 registers over 0.400 ns from it, 1 of them late port registers
     eco: acc_q\[0\]$_DFF_PN0_/CLK moved from clknet_1_1__leaf_g_output_set\[0\].g_output_bank\[0\].clk_output to clknet_0_g_output_set\[0\].g_output_bank\[0\].clk_output, ahead of clkbuf_1_1__f_g_output_set\[0\].g_output_bank\[0\].clk_output: 0.582 to 0.407 ns after the mean (estimate)

  Its path in run 29's sign-off data (slow, func, read in a session of
  its own): the gated branch of ``g_output_set[0].g_output_bank[0]``
  takes two of the revision's clock repeaters after ``clkbuf_5_4__f_clk``
  (0.35 ns), the clock gate (0.24 ns) and two tree levels below it
  (0.33 ns), against 0.42 ns from a leaf to a register elsewhere.
* Second mending on the global routes of the changed nets. Before it the
  route gave both transpose SRAMs' ``A_ADDR[4]`` 1.56 ns; the step then
  printed::

     eco: fanout18056 sg13g2_buf_1 to sg13g2_buf_2 for u_transpose/u_tbank0/u_macro/A_ADDR[3]
     eco: fanout18057 sg13g2_buf_1 to sg13g2_buf_2 for u_transpose/u_tbank0/u_macro/A_ADDR[4]
     eco: fanout18057 sg13g2_buf_2 to sg13g2_buf_4 for u_transpose/u_tbank1/u_macro/A_ADDR[4]
     eco: 3 cells changed or added on the global routes

  and the report after the second global route listed no pin over a
  limit, with slack unchanged (+0.07 ns setup, +0.05 ns hold at the ECO's
  estimate). With run 29's final database and sign-off SPEF, the
  buffer read 0.465 ns at the pins as ``sg13g2_buf_4`` and 0.227 ns as
  ``sg13g2_buf_8`` (a probe, not a flow step).

Base
====

Every stage before the ECO ran clean. The ECO's input parasitics failed
on ``net18019`` as in run 29, and the ECO routed it again::

   fail slow_1p08V_125C: 1 of 40995 loaded nets have no or partial parasitics (unrouted or open?): net18019
   eco: net18019 routed again (u_row_fft/u_dft/place18024/A taken off and put back)
   eco: 0 port register clock pins moved up one level
   eco: 0 cells changed or added on the global routes

Sign-off of the ECO's layout::

   PASS  electrical   ... worst u_acc_s0_l3/u_macro/A_ADDR[1] 0.4605 ns (at most 0.5952)
   PASS  clocks       port_skew/func/slow_1p08V_125C/clk: 0.38828 ns (at most 0.5), 0 of 328 port registers over
   PASS  drc          3 of 3 items passed, 1198 s
   figures: ... cell_area_um2=6.3747e+05 ... power_mw=63.056 period_ns=7.5 setup_slack_ns=0.3543 hold_slack_ns=0.043176 ...
   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   make signoff: xeng pass

Project checks (``scripts/make_signoff.sh``), all passing: scan shift
(eight chains, 0 of 700 bits wrong each), four-state reset, the clock
report at every corner (slow: insertion mean 2.198 ns, spread 0.783 ns;
SRAM offset 0.555 ns, spread 0.054 ns; worst tree pin 0.133 ns, none over
0.150 ns), the TopMetal2 check and the ECO net count (764 rerouted, 51
added, 0 removed). Other sign-off figures: 41,160 placed cells, clock
power 12.73 mW, IR 0.189% (2.27 mV, VSS). Views: pass; insertion at the
port ``clk`` 2.134, 1.326 and 0.881 ns, ``pclk`` 0.810, 0.509 and
0.345 ns (slow, typical, fast); every port slack of the hand-off SDC
equal to the helper session's (largest difference 0.0000 ns).

Blanking revision
=================

The ECO printed the trials' lines: ``acc_q[0]``'s clock pin moved (0.582
to 0.407 ns at its estimate) and the three drivers upsized on the global
routes. Its sign-off in ``make signoff``::

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row xeng-blank:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row xeng-blank:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
   figures: ... cell_area_um2=6.6063e+05 ... power_mw=60.959 period_ns=7.5 setup_slack_ns=0.069344 hold_slack_ns=0.025425 ...
   SIGNOFF FAIL xeng-blank (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

Every other item passed, ``frozen`` among them, and every project check
passed: the clock report (slow: insertion mean 2.354 ns, spread
1.134 ns; SRAM offset 0.642 ns, spread 0.032 ns; worst tree pin
0.148 ns), the frozen-floorplan check against the base's final database,
scan shift (chains of 664 or 665 ``clk`` flops and one of 59 ``pclk``
flops), four-state reset, TopMetal2, and the ECO net count (781
rerouted, 206 added). Views: pass; insertion at the port ``clk`` 2.252,
1.395 and 0.925 ns, ``pclk`` 0.938, 0.588 and 0.399 ns.

The two pending rows were then removed (``signoff/pending`` is empty) and
``RECORD=1 scripts/make_signoff.sh build/flow-blank 8
signoff/xeng-blank.toml`` ran again in the clone on the same layout:

   PASS  electrical   19 of 19 items passed
           slew/func/slow_1p08V_125C: 0 pins over; worst u_acc_s0_l0/u_macro/A_ADDR[7] 0.5181 ns (at most 0.5952)
   PASS  clocks       16 of 16 items passed
           port_skew/func/slow_1p08V_125C/clk: 0.41237 ns (at most 0.5), acc_q[0]$_DFF_PN0_/CLK at 2.766, mean 2.354; 0 of 330 port registers over
   SIGNOFF PASS xeng-blank: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   make signoff: xeng-blank pass

Its figures equal the first sign-off's: setup +0.069 ns at slow, hold
+0.025 ns at fast, 60.96 mW (goal 62.0 mW), 660,630 um^2 of cells
(release 1.0: 679,545 um^2), 41,680 placed cells, clock power 10.70 mW,
IR 0.113% (1.35 mV, VSS). ``acc_q[0]`` now arrives 0.412 ns after the
mean, against 0.575 ns in run 29 and 0.407 ns at the ECO's estimate. Every
project check passed again.

``runs/signoff.csv`` holds the base's rows from ``make signoff`` and the
revision's from this second sign-off.
