===========
Integration
===========

The slice is a hard block of 1826.40 x 1141.56 um. Eight of them stand in a
column on the correlator chip, each abutting the next on its south edge,
which carries no pin. This document gives chip integration what it needs
to place, feed, clock, test and time the block, and says what is and is
not signed off.

Edges and abutment
==================

The south edge abuts the next slice and is free of pins and of any shape
above Metal1 other than the TopMetal1 straps, which continue across the
boundary at the same x positions in every slice. The core is inset 14.4 um
(30 sites) from the east and west edges and 11.34 um (3 rows) from the
north and south edges. Nothing is drawn on TopMetal2.

Pins
====

Every signal pin is on the north, east or west edge (floorplan document,
"Pins"). Port delays count from the mean arrival of the port's clock at
the registers, so the chip sees the budgets below plus the insertion delay
of the clock at that corner (constraints document, "Port budgets").

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Budget in and out, ``func``
   * - ``s_axis_*``
     - west, Metal3
     - ``clk``
     - 3.75 ns
   * - ``m_axis_*``
     - east, Metal3
     - ``clk``
     - 3.0 ns
   * - ``apb_*``
     - north, Metal2
     - ``pclk``
     - 9.0 ns
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north, Metal2
     - own
     - 3.75 ns for the resets
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north, Metal2
     - ``clk`` (chain 7: ``pclk``)
     - 3.75 ns; 8 ns in ``shift``

Clocks
======

``clk`` runs at 133 MHz (7.5 ns) and ``pclk`` at 50 MHz; in scan
shift both run at 25 MHz. Either clock may run slower than rated, as long
as ``pclk`` is not faster than ``clk``. The two are asynchronous, and every crossing goes
through the synchronisers that the specification lists. The chip's tree
must balance its clock to the slice against the insertion delays below.
Each is the mean clock arrival of the port's registers (SRAMs and clock
gates left out), counted from an ideal edge at the port without derates.
They come from ``make views`` in run 33 (runs record, run 33; release
1.1 with the antenna diodes), on its final database (flow variant ``eco``, the
signed-off layout) with the sign-off SPEF of each corner, in functional
mode, and are the latencies that the Liberty views carry (see Views).

.. list-table::
   :header-rows: 1

   * - Clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 2.120
     - 1.317
     - 0.875
   * - ``pclk``
     - 0.813
     - 0.511
     - 0.346

The same measure with the functional SDC as it stands reads 2.186 ns for
``clk`` at slow (run 33's clock report), because that SDC drives the port
from an ``sg13g2_buf_4``. Run 33's views check read every port slack of
the hand-off SDC in plain OpenSTA equal to the helper session's at every
mode and corner (largest difference under 0.1 ps). The base draws
63.15 mW at typical on the workload (run 33's sign-off).
The chip's own driver takes that place.

Power
=====

The block's supply pins are its TopMetal1 straps, 6 um wide, in VDD and
VSS pairs 6 um apart at a pitch of 100.8 um: VDD centred at
x = 50.4 + 100.8k um and VSS at x = 62.4 + 100.8k um (k = 0 to 17), over
the core's whole height.

We assume that the chip's TopMetal2 grid runs horizontally over the slice,
10 um straps alternating VDD and VSS with 190.26 um from VDD to VDD (a
sixth of the slice's height), VDD centred at y = 47.565 + 190.26k um and VSS
at y = 142.695 + 190.26k um, and that a TopVia2 array joins each TopMetal2
strap to every TopMetal1 strap of its net that it crosses. Each net then
has 108 feed points. Two such lines lie 85 um apart, so the kit's
TopMetal2 spacing rule for wide lines (5 um) is met with room. The slices
stand at the die height, so every slice sees the same landing. This is an
assumption for the chip to confirm; sign-off feeds the block at exactly
these points (``[power]`` of the sign-off configuration, written by
``make power-sources``).

The specification allows 3% static drop per rail for the whole path from
the pads, and the slice's and the chip's drops add. Sign-off judges the
slice alone against the full 3% with the landings above as sources. The
slice's own drop, from the landings down to the cells, is given in the
release table; the chip's grid from the pads to the landings may take the
rest of the 3%. The flow's own vectorless analysis at the slow corner, a
harsher case than sign-off's workload at typical, read 0.62% VDD and
0.54% VSS on run 13's placement with these landings (power grid record).
The flow's final report prints a figure of its own, fed over every strap
and with Metal1 at the wire estimates' resistance (10.27% VDD and 6.38%
VSS on run 20's base layout), and its log says beside each figure that it
is not the slice's drop (``flow/final_report_ir.tcl``).

Test
====

Eight scan chains run from ``scan_in[n]`` to ``scan_out[n]``; chain 7 is
clocked by ``pclk`` and the others by ``clk``. In the base, chains 0 to 6
hold 605 or 606 flops and chain 7 holds 50 (run 13d). ``scan_en`` selects shift,
and ``test_mode`` bypasses the reset synchronisers and enables every clock
gate through its test input, so both must be low in functional mode. ``make scan-shift``
flushes a pattern through every chain of a database.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each may
be asserted alone and at any time, and each is released through the
block's own synchronisers. The minimum ``rst_n`` is 100 ns (5 ``pclk``
periods) and the minimum ``presetn`` 40 ns (2 ``pclk`` periods). The
interface document ("Resets") says what each reset alone does to traffic
in flight.

Views
=====

``make views`` writes the hand-off views of one final database into
``VIEWS_OUT`` (by default ``build/flow-lanes2/views/``). It reads the
database named by ``VIEWS_ODB`` (by default the ECO variant's
``6_final.odb``) with the GDS beside it, and the SPEF that the sign-off run
extracts from that layout (``VIEWS_SPEF_DIR``, by default
``build/signoff/xeng/parasitics/``). It builds neither, so ``make gds`` and
a sign-off run that includes ``parasitics`` must come first. The views are
never committed. ``scripts/write_views.sh`` does the work in OpenROAD
sessions of one corner each, and takes about four minutes on three
threads.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``xeng.gds``
     - the flow's ``6_final.gds``, copied
   * - abstract
     - ``xeng.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - timing, functional mode
     - ``xeng_slow_1p08V_125C.lib``, ``xeng_typ_1p20V_25C.lib``,
       ``xeng_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one session for each corner
   * - netlist
     - ``xeng.v``, ``xeng_pg.v``
     - ``write_verilog``, without and with supply pins
   * - parasitics
     - ``xeng_<corner>.spef``
     - the sign-off extraction, copied
   * - constraints
     - ``xeng_func_<corner>.sdc``, ``xeng_shift_<corner>.sdc``
     - ``constraints/``, with the budgets' reference written out for the
       corner (see Constraints)
   * - summary
     - ``views.txt``
     - insertion delay of each clock at each corner, file sizes

The abstract has the block's outline and its 212 pins. VDD and VSS are
pins on the 18 TopMetal1 straps of each net. Each also has one short
TopMetal1 piece (6 x 19 um, between x = 903.8 and 923.5 um near
y = 870 um) that the database holds as a pin shape. Metal1 to TopMetal1 are blocked over the whole block, so the
chip routes over it on TopMetal2 alone.

Each timing view is written in a session that has loaded only its own
corner's Liberty (cells and SRAM) and SPEF. With two corners loaded, the
fast view takes the slow clock-to-output: on run 13d such a fast view gave
3.285 ns from ``clk`` to ``m_axis_tdata[0]`` at the lightest load, against
1.382 ns from a session of its own. The views are written from the
functional SDC without its ``set_driving_cell`` and ``set_timing_derate``
lines, because ``write_timing_model`` counts a port's driving cell into
every arc and the chip applies its own drivers and on-chip variation to
the views. With the SDC as it stands, the slow view's clock-to-output and
clock-tree arcs were 0.107 ns longer (run 13d). There is no view of scan shift mode, so shift
timing at the chip needs the netlist, the SPEF and the shift SDC.

The tree builder escapes the slash in 1,638 instance and net names that it
derives under a kept module, and the sign-off extraction writes them with
a plain slash. Both netlists of the views use the plain form, so that they
match the SPEF. The flow's own ``6_final.v`` keeps the escaped form. The
plain netlist leaves out the fill cells, and ``xeng_pg.v`` has every cell.

Before it ends, the script checks the folder. Every file must exist and be
non-empty, the LEF must have the block's size and the 212 ports of the
database, each Liberty must be named after its corner and have the same
212 ports, and every entry of the clock-to-output tables of
``m_axis_tdata[0]`` must rise from fast to typical to slow. Each SPEF must
be of ``xeng``, and ``views.txt`` must give both clocks at the three
corners, rising from fast to slow. The script then breaks five copies of
the folder (the slow Liberty in place of the fast one, one LEF pin
removed, an empty SPEF, and the two SDC faults of the next section) and
fails unless the check fails on each of them for that reason.

Constraints
-----------

The project's mode SDCs count every port budget from the mean arrival of
the port's clock at the registers, through ``at_mean_arrival`` of the
sign-off command's own ``sdc.tcl``, which the chip's tools do not have.
That procedure picks the register clock pin whose arrival lies nearest the
mean and returns ``-clock CLOCK -reference_pin PIN``, and the pin can
differ from corner to corner. The views therefore carry one SDC for each
mode and corner (six files), each the mode's SDC line for line with the
procedure's answer for that corner written in and the clocks propagated.
Drivers, loads, derates, case analysis and exceptions are as sign-off
reads them. On run 20's base layout the pins are these.

.. list-table::
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``clk``
     - ``acc_q[14]$_DFF_PN0_/CLK``
     - ``u_col_fft/u_dft/g_pol[0].s_o_re[18]$_DFF_PN0_/CLK``
     - ``u_transpose/cr_lo[9]$_DFF_PN0_/CLK``
   * - ``pclk``
     - ``u_regs/apb_prdata[11]$_DFFE_PN0P_/CLK``
     - the same
     - the same

Each SDC belongs to its own corner's SPEF and the views' netlist, and
reads in plain OpenSTA as follows::

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog xeng.v
   link_design xeng
   read_spef xeng_slow_1p08V_125C.spef
   read_sdc xeng_func_slow_1p08V_125C.sdc

A tool that cannot take a reference pin inside the block can count the
budgets from the clock port instead, adding the insertion delay of the
Clocks table to each. That differs from sign-off by the reference pin's
distance from the mean and by the port's driver, so only the
reference-pin form is checked.

``make views`` reads each mode's SDC as sign-off does, on the final
database with the corner's SPEF, and keeps the worst setup and hold slack
of every data port (recovery, removal and path delays included). It then
reads each hand-off SDC in a plain ``sta`` session on the views' netlist,
Liberty and SPEF alone (``scripts/views_sdc_check.tcl``) and fails where a
port's slack differs by more than 1 ps, where a port is timed in one
session and not the other, or where the SDC sources a file or names the
helper. The last is checked on the text, because on this machine a
``source`` of the helper would still succeed. The two broken copies are
the functional SDC at slow replaced by ``constraints/xeng_func.sdc``
(``sources a file``) and the same SDC with its reference pins removed
(2.619 ns off). ``views.txt`` lists the worst port slacks. On run 20's
base database and SPEF (release 1.0) the two sessions gave the same slack
to 0.1 ps at every port, mode and corner, and the worst figures below are
those of run 20's sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - inputs, setup (ns)
     - inputs, hold (ns)
     - outputs, setup (ns)
     - outputs, hold (ns)
   * - ``func``, slow
     - 0.336
     - 0.248
     - 0.917
     - 0.357
   * - ``func``, typical
     - 1.692
     - 0.110
     - 1.969
     - 0.206
   * - ``func``, fast
     - 2.357
     - 0.027
     - 2.582
     - 0.116
   * - ``shift``, slow
     - 20.430
     - 0.248
     - 29.167
     - 0.357
   * - ``shift``, typical
     - 21.743
     - 0.110
     - 30.219
     - 0.206
   * - ``shift``, fast
     - 22.466
     - 0.027
     - 30.832
     - 0.116

Blanking revision
=================

The blanking revision adds the blanking statistic of the specification's
"Blanking revision" behind ``BLANK_CTRL``. It changes no pin, and its
outline, pin places, macro placement and power grid are the base's, taken
from the base's database (floorplan document, "Blanking revision"), so the
two are interchangeable in the chip's floorplan and power grid. After
reset the statistic is off and the revision behaves as the base. Its
registers use the offsets that the base reserved (interface document,
"Registers"), and ``apb_prdata[23:16]`` now carries a count of closes
(``SEQ``) beside each blanked-snapshot count.

Chip integration should expect these differences, from run 33 (runs
record, run 33): the clock insertion delays at the port (``clk`` 2.264,
1.402 and 0.929 ns, ``pclk`` 0.937, 0.587 and 0.398 ns at slow, typical
and fast, against the base's 2.120, 1.317 and 0.875 ns and 0.813, 0.511
and 0.346 ns), the port timing and the power of the revision's own views
(61.17 mW on the workload, the base's 63.15 mW), 4.0% more cell area
(668,430 um^2 against 642,895 um^2, most of the unit in the west
corridor's middle and lower part), a clock tree of ``sg13g2_buf_8`` and
``sg13g2_buf_4`` routed without non-default rules, with the repeaters
that the ECO added on its longest nets, and its own scan chains (the same
eight ports, 664 or 665 ``clk`` flops in chains 0 to 6 and 59 ``pclk``
flops in chain 7). ``make REV=blank views`` writes its views under
``build/flow-blank/views/``; run 33's passed the views check.

Sign-off status
===============

The release table in the README lists every target with its result and
every open item with its cause. Both revisions are signed off
(``SIGNOFF PASS xeng`` and ``SIGNOFF PASS xeng-blank``, run 33, one
``make signoff`` from a clean checkout). The TopMetal2 landing above is an
assumption, and current density in the grid is not judged by sign-off.
