=====================================
10: second ECO round, trial (unjudged)
=====================================

A trial outside the flow's make targets, to learn whether a second round
of ``flow/eco.tcl`` converges. It ran on run 09's final layout (variant
``eco``) with run 09's sign-off SPEF of each corner, into a scratch
folder, with one change from the committed stage: the ECO read the
sign-off mode SDC (``constraints/xeng_func.sdc``) instead of the flow SDC,
so that it sees ``rst_n``'s 3.75 ns budget. Six threads::

   ECO_IN=.../eco/6_final.odb ECO_FUNC_SDC=constraints/xeng_func.sdc ... openroad flow/eco.tcl

Its first timing report equals run 09's sign-off figures
(``worst slack max -1.02``, ``worst slack min -0.05``). Then::

   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0036] Found 77 capacitance violations.
   [INFO RSZ-0038] Inserted 20 buffers in 179 nets.
       final | ... |   -0.674 |  -201.0 |  -4.8 |  14 | u_readout/entry\[108\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: wires removed from 461 nets
   worst slack max -0.67          (ECO's estimate, before routing)
   worst slack min 0.05

Its detailed route reached 0 violations and two rounds of antenna repair
were still running when this session's work was landed. The result was
not judged by sign-off, so none of its figures stand in the README or in
``signoff/pending``.

What it shows: a second round, on the first round's parasitics, takes the
readout from -1.02 to about -0.67 ns and clears hold, with far fewer nets
rerouted (461 against 2,031). It does not close the readout, whose cells
stand in the west corridor, away from its ports (run 09); the placement
of the readout, not repair, has to change.
