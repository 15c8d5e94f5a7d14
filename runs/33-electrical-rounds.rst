=======================================================================
Run 33: the ECO's electrical rounds, both revisions in one make signoff
=======================================================================

Run 31c left the blanking revision failing sign-off on one pin:
``fanout18027/X``, a fanout buffer that the ECO's ``repair_design`` had
added, at 303 fF against the 300 fF capacitance limit, in both modes. The
ECO last read slew and capacitance on the global routes of the nets that
it changed. Its detailed routing and antenna repair came after that, and
nothing read the result on the extraction that sign-off uses. Its readings
of the changed nets were estimates: run 31a's ``A_DOUT[20]`` read 50.6 fF
at the ECO and 68.28 fF at sign-off.

The ECO now ends in electrical rounds (``flow/eco_electrical.tcl``, from
the Makefile's ECO recipe; constraints document, "The ECO's modes"). The
sign-off command's parasitics run extracts the ECO's finished layout. The
round lists every signal pin within 5% of its slew or capacitance limit,
or over its fanout limit with antenna diodes aside, at the three corners
in ``shift`` and ``func``. It upsizes the driver of each listed pin's net,
or buffers the pin where the driver has no larger size. It then routes the
changed nets again and finishes the layout, and the next round extracts it
again. There are up to three mending rounds and one that only lists.

Trials 33a to 33c were made in a clone of 7598016
(``/var/cache/xeng-rel33/main``), with the ECO code of the working tree,
on that clone's routed layouts. The machine had been replaced, so every
stage was built again there first (base 14:42 to 15:31, revision to
16:00). Run 33 proper is one ``RECORD=1 make signoff THREADS=8
BLANK_THREADS=7`` in a fresh clone of 219c400
(``/var/cache/xeng-rel33b/main``), from an empty build folder.

Trial 33a: the base
===================

The ECO as in 7598016, then the first version of the round (f552bbb's).
Its first listing named one pin::

   eco_electrical: 216127 pin limits read
   eco_electrical: func wire20283/X fanout 16 against 8 (200.0%)

Eight of the 16 loads are ``sg13g2_antennanp``, which sign-off's fanout
check sets aside, so the round now counts a fanout over the limit again
without them. ``repair_design`` then stopped on another net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_0880_/Y' and net '_0445_' at grid (457200, 550800): found route to 7 pins, expected 8

With the fanout counted so, the round on the same extraction read::

   eco_electrical: shift: 0 pins within 5% of a slew or capacitance limit or over a fanout limit
   eco_electrical: func: 0 pins within 5% of a slew or capacitance limit or over a fanout limit
   eco: electrical round 1: clean

To try the mending path, the round ran once more at a 20% margin, into a
scratch database. It listed 21 pins. ``repair_design``, then run on every
round, added 7 buffers. Detailed routing ended with 0 violations, and
``check_antennas`` found 0 net and 0 pin violations.

While it was written, the listing stopped twice on a line of the limit
reports that it could not read, as it must: on lines that end
``(MET)``, and on a port's fanout line with no slack column. Both forms
are now read.

Trial 33b: the revision
=======================

The revision's ECO as in 7598016, then f552bbb's round. The ECO's layout
gave run 31c's miss again, and the round named it::

   eco_electrical: func fanout18027/X capacitance 0.30302 against 0.3 (101.0%)
   eco_electrical: func _0778_/Y capacitance 0.29616 against 0.3 (98.7%)
   eco_electrical: func fanout18082/X capacitance 0.28804 against 0.3 (96.0%)
   eco_electrical: func fanout18086/X capacitance 0.2876 against 0.3 (95.9%)
   eco_electrical: func: 4 pins within 5% of a slew or capacitance limit or over a fanout limit

``repair_design`` at a 5% margin found 6 fanout and 3 capacitance
violations and added 12 buffers in 9 nets. It left the two worst pins as
they were: on the session's own wire estimate their loads read under the
extraction. The six fanout nets were over only with their diodes counted.
The second round's extraction read::

   eco_electrical: func u_acc_s0_l1/u_macro/B_ADDR[7] slew 0.57936 against 0.5952 (97.3%)
   eco_electrical: func fanout18027/X capacitance 0.29996 against 0.3 (100.0%)
   eco_electrical: func _0778_/Y capacitance 0.29358 against 0.3 (97.9%)

219c400 therefore mends each listed pin itself. The driver of its net
goes up one drive strength (``eco_upsize_drivers``, shared with the ECO's
SRAM driver step). A pin whose driver has no larger size gets a buffer
beside it. ``repair_design`` runs only for a fanout over its limit. The
buffer is made in the database: ``insert_buffer`` stopped with EST-0104
in a session where no ``repair_design`` had run.

Trial 33c: the mending on trial 33b's second extraction
=======================================================

Trial 33c ran 219c400's round on the same layout and extraction, into a
scratch database::

   eco: fanout18027 sg13g2_buf_1 to sg13g2_buf_2 for fanout18027/X
   eco: _0778_ sg13g2_inv_1 to sg13g2_inv_2 for _0778_/Y
   eco_electrical: 2 drivers upsized
   eco_electrical: eco_e2_buf0 beside u_acc_s0_l1/u_macro/B_ADDR[7]
   eco_electrical: 3 cells changed or added
   [INFO FLW-0972] sram_diodes e2: 856 block pins and loads, 4 diodes added
   eco_electrical: after the repair, changed nets by global route
   eco_electrical: func: 0 pins within 5% of a slew or capacitance limit or over a fanout limit

Detailed routing ended with 0 violations, and ``check_antennas`` found 0
net and 0 pin violations. The round took 5 minutes on 7 threads. Trial
33c was not extracted again: run 33 does that.

Run 33
======

``RECORD=1 make signoff THREADS=8 BLANK_THREADS=7`` in a fresh clone of
219c400, from an empty build folder. It started at 17:13 and ended at
19:49 (2 h 36 min, exit status 0). Every stage ran once, in the order
that ``make signoff`` gives.

Base
----

The ECO printed the same lines as run 31b's, and the electrical round
listed nothing::

   eco_electrical: shift: 0 pins within 5% of a slew or capacitance limit or over a fanout limit
   eco_electrical: func: 0 pins within 5% of a slew or capacitance limit or over a fanout limit
   eco: electrical round 1: clean

Sign-off and the project checks::

   SIGNOFF PASS xeng: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   eco_nets: base 41343 nets (339 without wiring), ECO 41415; added 73, removed 1, rerouted 866 of 41342 kept
   make signoff: xeng pass
   views: pass (/var/cache/xeng-rel33b/main/build/flow-lanes2/views)

Every figure equals run 31b's: setup +0.3927 ns at slow, hold +0.0429 ns
at fast, 63.15 mW (goal 64.0), 642,895 um^2 of cells, 42,105 placed
cells of which 1,104 are antenna diodes, IR 0.159% (1.91 mV), router and
DRC violations 0. The clock report at slow gave an insertion mean of
2.186 ns and a spread of 0.823 ns. The views give insertion at the port
``clk`` of 2.120, 1.317 and 0.875 ns and ``pclk`` of 0.813, 0.511 and
0.346 ns (slow, typical, fast). The ECO's code moved between files, and
this shows that its behaviour did not change.

Blanking revision
-----------------

The ECO's layout was run 31c's again: its first electrical round read
the same four pins as trial 33b (``fanout18027/X`` at 303.02 fF, 101.0%).
The rounds::

   eco: fanout18027 sg13g2_buf_1 to sg13g2_buf_2 for fanout18027/X
   eco: _0778_ sg13g2_inv_1 to sg13g2_inv_2 for _0778_/Y
   eco: fanout18082 sg13g2_buf_1 to sg13g2_buf_2 for fanout18082/X
   eco: fanout18086 sg13g2_buf_1 to sg13g2_buf_2 for fanout18086/X
   eco: electrical round 1: mended 4
   eco_electrical: func u_acc_s0_l1/u_macro/B_ADDR[7] slew 0.58268 against 0.5952 (97.9%)
   eco_electrical: eco_e2_buf0 beside u_acc_s0_l1/u_macro/B_ADDR[7]
   eco: electrical round 2: mended 1
   eco_electrical: func: 0 pins within 5% of a slew or capacitance limit or over a fanout limit
   eco: electrical round 3: clean

Each mending round's detailed routing ended with 0 violations, and
``check_antennas`` with 0 pin violations. The rounds took 10, 8 and 4
minutes, each with its extraction. ``B_ADDR[7]``'s driver has no larger
size, so it got a buffer. In run 31c that pin read 0.563 ns at sign-off,
and the first round's routing moved it to 0.583 ns.

Sign-off and the project checks::

   SIGNOFF PASS xeng-blank: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   antenna_strict: 31 antenna rules read, 0 items on 0 gates
   check_frozen: pass
   eco_nets: base 41510 nets (339 without wiring), ECO 41870; added 360, removed 0, rerouted 1409 of 41510 kept
   make signoff: xeng-blank pass
   views: pass (/var/cache/xeng-rel33b/main/build/flow-blank/views)

Sign-off's electrical check at slow in ``func``::

   slew: 0 pins over; worst u_transpose/u_tbank1/u_macro/A_ADDR[3] 0.5253 ns (at most 0.5952)
   capacitance: 0 pins over; worst u_acc_s0_l1/u_macro/A_DOUT[10] 48.68 fF (at most 64)
   fanout: 0 pins over; worst wire18100/X 4 (at most 8), fanout18082/X 4 (at most 8)

Figures: setup +0.1565 ns at slow, hold +0.0357 ns at fast, 61.17 mW
(goal 62.0), clock power 10.78 mW, 668,430 um^2 of cells (bound
679,545), 42,862 placed cells, IR 0.113% (1.35 mV), router and DRC
violations 0. The final layout holds 1,425 antenna diodes: run 31c's
1,419 and 3 from each mending round's diode step. The clock report at
slow gave an insertion mean of 2.371 ns, a spread of 1.168 ns, an SRAM
offset of 0.656 ns (spread 0.037 ns) and a worst tree pin of 0.134 ns.
Port skew was 0.404 ns (``acc_q[0]``). The views give insertion at the
port ``clk`` of 2.264, 1.402 and 0.929 ns and ``pclk`` of 0.937, 0.587
and 0.398 ns, as in run 31c.

Against run 31c, the rounds cost 0.002 ns of setup, 0.0002 ns of hold,
0.0005 mW and 49 um^2; the ECO rerouted 11 more nets and added one more.

Noticed and left
================

* Each call of the SRAM diode step after the flow's own adds three
  diodes: the ECO's second mending, and each mending round here. Whether
  these are the same three pins each time, with a diode that the 80 um
  bound does not count, was not traced.
* The round lists pins at sign-off's three corners and in both modes,
  but it mends on what it lists and trusts the next extraction to show
  what the mending moved. In run 33 the first round's routing took
  ``B_ADDR[7]`` from 0.563 to 0.583 ns, and the second round mended it.
  With three mending rounds and no more, a layout whose rounds keep
  moving pins can still end over a limit. Sign-off then fails on it.
