===========================================================
Run 31: antenna diodes at the SRAM pins, both revisions
===========================================================

Release 1.1's layouts (run 30) broke the kit's antenna rule on SRAM
inputs, and neither sign-off nor the flow saw it. Measured on the GDS by
the kit's deck made strict, with the macros' metal and gates, the faults
were:

* base: ``u_acc_s1_l3/u_macro/B_ADDR[6]`` at 266 and ``B_ADDR[4]`` at 224
  on Metal4;
* blanking revision: ``u_acc_s1_l3/u_macro/B_ADDR[1]`` at 253 on Metal4.

The limit is the technology LEF's ratio of 200. ``check_antennas`` does
not count an SRAM's own metal to its input gate, and the kit's deck as
shipped counts a driver that only a higher metal joins. Run 31 rebuilt
both revisions with a diode beside every SRAM input and every
SRAM-driven cell input (``flow/sram_diodes.tcl``; floorplan document,
"Antenna diodes"), and added the strict deck to ``make signoff``
(``scripts/antenna_strict.sh``).

The run was made in a fresh clone (``/var/cache/xeng-rel31/main``), in
four parts:

* synthesis through the tree stage of both revisions at 464df4d (these
  stages' inputs did not change);
* ``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` at b1eb366, from
  01:27 to 03:15, called run 31a below;
* the ECO onward again at 0eaac3b (run 31b): ``make REV=base gds`` and
  ``make REV=blank THREADS=7 gds`` side by side, then each revision's
  ``RECORD=1 scripts/make_signoff.sh`` and ``make views``. These are the
  steps of ``make signoff``, with the two revisions' sign-offs run side by
  side rather than one after the other;
* the revision's ECO onward again at 2570b46 (run 31c), with its
  ``scripts/make_signoff.sh`` and ``make views``.

No part was one ``make signoff`` from a clean checkout of the final
commit. Each stage reran only where its stamp changed.

Diodes before the first global route
====================================

The global route stage's hook found the same pins in both revisions:

   [INFO FLW-0972] sram_diodes flow: 856 block pins and loads, 856 diodes added

The 856 pins are the address, data, enable and clock inputs of the ten
SRAMs, and the ``D`` pins of the 272 read-data registers and the 48
buffers that the SRAM outputs drive. Tie-driven inputs get none. The
legaliser moved the diodes by at most 71.1 um in the base and 48.5 um in
the revision. On the base's tree-stage database (a probe before the run),
the diodes stood 23 um from their pins at the median, 39 um at the 99th
percentile and 71 um at most. A second call added none there with the
80 um bound.

The strict deck on the base's routed GDS before the ECO (``6_final.gds``
of the flow variant ``base``, 1 thread, 7.5 minutes)::

   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   antenna_strict: pass

Run 31a
=======

Base
----

Its ECO added 60 diodes for pins on nets that its repairs had made
(``sram_diodes eco``). The ECO's antenna repair after detailed routing
and the stages' own repairs added 168 more. The final layout holds 1,084
``sg13g2_antennanp`` (5,900 um^2): 856 from the flow's step, 60 from the
ECO's and 168 from ``repair_antennas``.

Sign-off passed (``SIGNOFF PASS xeng: 29 passed``), and so did every
project check but the new one. That one failed because KLayout took the
relative report path from the layout's folder, could not write the report
and still ended with status 0. The check then failed on the missing
report, as it must. cfa432a makes both paths absolute and fails on any
KLayout error. ``scripts/make_signoff.sh`` at cfa432a then ran again on the
same layout::

   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   antenna_strict: pass
   make signoff: xeng pass

Figures: setup +0.212 ns at slow, hold +0.043 ns at fast, 63.14 mW (goal
64.0), 642,539 um^2 of cells (bound 668,115), 42,070 placed cells, IR
0.159%. Port skew was 0.332 ns (``clk``) and the clock spread 0.824 ns at
slow. The worst SRAM pin was ``u_acc_s1_l2/u_macro/A_ADDR[7]`` at
0.517 ns, and the worst SRAM output ``u_transpose/u_tbank0/u_macro/B_DOUT[3]``
at 51.11 fF. The ECO's net count was 806 rerouted, 58 added and 1
removed. Views: pass.

Blanking revision
-----------------

The strict deck passed on its final GDS (0 items). Sign-off failed on two
items::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_acc_s1_l2/u_macro/A_ADDR[2] 0.694 ns (at most 0.5952), u_acc_s0_l3/u_macro/A_ADDR[2] 0.6849 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_acc_s1_l0/u_macro/A_DOUT[20] 68.28 fF (at most 64)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.08559 ns (at least 0), g_lane[1].u_lane/middle_power_3[0]$_DFF_PN0_/Q to g_lane[1].u_lane/write_data[13]$_DFF_PN0_/D; 3 of 10040 endpoints miss, by 0.103 ns in all
   SIGNOFF FAIL xeng-blank (not signed off): 27 passed; failed: slack, electrical

Causes, read from the ECO's log and from sign-off's SPEF in a session of
their own:

* Both address pins are driven by an ``sg13g2_o21ai_1``, which has no
  larger size, 31 um from the pin. On the ECO's input extraction they
  read 0.597 and 0.579 ns, over the mending's bar of 0.476 ns. By the
  time the mending read them, after ``repair_design`` and the clock
  steps, the session timed them under 0.456 ns, so no buffer went in.
* ``A_DOUT[20]`` drives a buffer 206 um away. It read 50.5 fF on the
  input extraction and 50.6 fF after the ECO's global routes, just under
  the bar of 51.2 fF (20% under 64). Sign-off found 68.28 fF once the ECO
  had routed it again.
* The setup path runs through the weak driver step's two new buffers
  (87 and 82 fF once routed) and a chain of ``sg13g2_buf_1`` and ``_2``
  fanout buffers into 84 and 152 fF. The ECO read +0.07 ns on the global
  routes of its changed nets.

4f804ef and 0eaac3b change the ECO for both revisions:

* SRAM pins over their bars on the routed input extraction, read before
  any edit, count as over in the first mending, whatever it reads later;
* SRAM outputs count as over from 25% under their limit
  (``ECO_MACRO_CAP_MARGIN=25``);
* setup is repaired again to 0.2 ns, and hold to 0.05 ns, on the global
  routes of the changed nets (``ECO_ROUTED_SETUP_MARGIN=0.2``);
* the ECO prints the SRAM pins nearest their limits after the second
  mending.

Run 31b
=======

Base
----

The base's ECO, with the same flow databases as in run 31a, read 70 SRAM
pins over their bars on its input extraction. It buffered 24 SRAM
outputs (run 31a: 13) and added 71 diodes, and its second setup repair
changed 10 cells. Its worst slack on the global routes was +0.05 ns, at
``acc_q[52]``. The project's checks and sign-off at 0eaac3b::

   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   antenna_strict: pass
   make signoff: xeng pass

Figures: setup +0.393 ns at slow, hold +0.043 ns at fast, 63.15 mW (goal
64.0), 642,895 um^2 of cells (bound 668,115), 42,105 placed cells, IR
0.159% (1.91 mV), clock power 12.71 mW. The final layout holds 1,104
diodes (6,009 um^2): 856 from the flow's step, 71 from the ECO's, and 177
from ``repair_antennas`` (118 at global route, 45 at detailed route and
14 in the ECO). The worst SRAM input was ``u_acc_s1_l1/u_macro/B_ADDR[0]``
at 0.535 ns, and the worst SRAM output ``u_acc_s1_l0/u_macro/A_DOUT[12]``
at 56.94 fF. The clock report at slow gave an insertion mean of
2.186 ns, a spread of 0.823 ns, an SRAM offset of 0.550 ns (spread
0.059 ns) and a worst tree pin of 0.138 ns. Port skew was 0.332 ns. The
ECO rerouted 866 nets, added 73 and removed 1. Views: pass, with
insertion at the port ``clk`` of 2.120, 1.317 and 0.875 ns and ``pclk`` of
0.813, 0.511 and 0.346 ns (slow, typical, fast).

Blanking revision
-----------------

Its ECO read 157 SRAM pins over their bars on the input extraction,
buffered 53 inputs and 67 outputs, and added 121 and 3 diodes. On the
global routes the second setup repair changed 38 cells and ended at
+0.17 ns. Sign-off passed every item but one::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.001473 ns (at least 0), g_lane[1].u_lane/middle_power_3[0]$_DFF_PN0_/Q to g_lane[1].u_lane/write_data[17]$_DFF_PN0_/D; 1 of 10040 endpoints miss, by 0.001473 ns in all

The electrical misses of run 31a were gone: the worst SRAM input read
0.591 ns (``u_acc_s0_l1/u_macro/B_ADDR[7]``, at most 0.5952 ns), and no
SRAM output was over. The strict deck passed (0 items). Other figures:
hold +0.038 ns, 61.12 mW, 667,706 um^2, 42,821 placed cells. The failing
path is run 31a's, through a chain of fanout buffers (``fanout18006``,
``sg13g2_buf_2`` into 140 fF; ``fanout18005`` and ``fanout18004``,
``sg13g2_buf_1`` into 84 and 50 fF). On the global routes it read over
0.17 ns, since it was not among the repair's worst. 2570b46 repairs the
revision's setup to 0.35 ns there (``ECO_ROUTED_SETUP_MARGIN`` in its
``ECO_VARS``). The base's ECO settings, and so its stamp, are unchanged.

Run 31c
=======

The revision's ECO again, at 2570b46, on run 31's flow databases (its
stamp alone changed), then ``RECORD=1 scripts/make_signoff.sh
build/flow-blank 8 signoff/xeng-blank.toml`` and ``make REV=blank views``.
On the global routes, the second setup repair changed 147 cells, and the
worst slack there went from +0.07 to +0.29 ns. The antenna repair after
detailed routing added 62 and 2 diodes. Sign-off::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout18027/X 303 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout18027/X 303 fF (at most 300)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL xeng-blank (not signed off): 28 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults, record

Every project check passed, and so did the views' check::

   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   antenna_strict: pass
   check_frozen: pass
   eco_nets: base 41510 nets (339 without wiring), ECO 41869; added 359, removed 0, rerouted 1398 of 41510 kept
   views: pass (/var/cache/xeng-rel31/main/build/flow-blank/views)

Figures: setup +0.158 ns at slow (``g_lane[1].u_lane/write_data[17]``),
hold +0.036 ns at fast, 61.17 mW (goal 62.0), 668,381 um^2 of cells (bound
679,545), 42,855 placed cells, IR 0.113% (1.35 mV), clock power 10.78 mW.
The final layout holds 1,419 diodes (7,724 um^2): 856 from the flow's
step, 124 from the ECO's, and 439 from ``repair_antennas`` (375 at
detailed route, 64 in the ECO). The worst SRAM input was
``u_acc_s0_l1/u_macro/B_ADDR[7]`` at 0.563 ns. The clock report at slow
gave an insertion mean of 2.370 ns, a spread of 1.167 ns, an SRAM offset
of 0.656 ns (spread 0.037 ns) and a worst tree pin of 0.134 ns. Port skew
was 0.405 ns (``acc_q[0]``). Views: insertion at the port ``clk`` of
2.264, 1.402 and 0.929 ns and ``pclk`` of 0.937, 0.587 and 0.398 ns.

The miss is ``fanout18027`` (``sg13g2_buf_1`` at 538.1, 173.9 um, 8 loads
on ``net18018``). The ECO named it in no step. Its ``repair_design``
repairs capacitance from 20% under the limit, so the ECO did not read the
net over 240 fF. In run 31b's sign-off the worst capacitance was 296.1 fF
at ``fanout18086``, with ``fanout18027`` under that. Whether the ECO's
routing lengthened the net or the session's estimate read it short was
not traced. The row stands in ``signoff/pending``. Sign-off of the same
layout with the row, into a folder of its own::

   OPEN  electrical   17 of 19 items passed, 178 s
   SIGNOFF OPEN xeng-blank (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, levels, faults

Run 31c ended at 06:02, and no further ECO round was made in the time
left.
