=======================================================
Run 29: both layouts with the read-data mend (446e83b)
=======================================================

Run 29 was ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh
clone of 446e83b (``/var/cache/xeng-rel29/main``), from 07:14, the first
layouts of both revisions with ``core_rdata`` without reset (README, RTL
freeze). Run 28, at 88d6a5e, ended with the machine it ran on before the
revision's sign-off; its logs are gone.

Base
====

Synthesis to detailed routing ran clean (0 violations after detailed
routing, 0 antenna violations). The ECO's input parasitics then failed::

   FAIL  parasitics   0 of 3 items passed, 68 s
           fail slow_1p08V_125C: 1 of 40995 loaded nets have no or partial parasitics (unrouted or open?): net18019

The routed wire of ``net18019`` joins all eight pins (its DEF segments and
vias form one piece), but the extracted network leaves ``place18027/A``
and its stub apart from the driver. 15afc78 routes such nets again in the
ECO (``scripts/open_nets.py``, ``ECO_REROUTE_NETS``). The base's ECO was
then run in the same clone at 15afc78 (``make REV=base gds``, which found
every stage before the ECO up to date)::

   eco: net18019 routed again (u_row_fft/u_dft/place18024/A taken off and put back)
   eco: 1 open nets routed again

Its ECO ended with +0.32 ns setup and +0.05 ns hold on its own estimate.
The base's sign-off of that layout had started and not ended at this
record's commit, so the base has no run 29 figure here.

Blanking revision
=================

The revision's flow ran start to end at 446e83b, and its sign-off ran
while the base's final database was missing (the base had stopped)::

   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_transpose/u_tbank1/u_macro/A_ADDR[4] 1.686 ns (at most 0.5952), u_transpose/u_tbank0/u_macro/A_ADDR[4] 1.679 ns (at most 0.5952)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.57534 ns (at most 0.5), acc_q[0]$_DFF_PN0_/CLK at 2.927, mean 2.352; 1 of 330 port registers over
   FAIL  goals        9 of 10 items passed
           fail pending/power_mw: nothing fails under the pending row xeng-blank:goals:power_mw: remove the row
   SIGNOFF FAIL xeng-blank (not signed off): 25 passed; failed: frozen, clocks, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

``frozen`` and the project's frozen-floorplan check failed only because
they compare with the base's final database, which did not exist yet.
The power goal is met (60.96 mW against 62.0 mW), so its pending row is
removed. The slew and port-skew misses stand in ``signoff/pending`` with
their causes. Other figures of that sign-off: setup +0.069 ns at slow,
hold +0.029 ns at fast, cell area 660,599 um^2, 41,676 cells, IR 0.113%,
clock power 10.70 mW. The clock report (project) passed at every corner:
insertion at slow mean 2.352 ns and spread 1.138 ns, SRAM offset 0.642 ns
and spread 0.042 ns, worst tree pin 0.149 ns. The ECO rerouted 824 nets
and added 206. The revision's views passed.
