======================================
03: placement of the full RTL, LANES 4
======================================

The full RTL at ``LANES`` = 4 (the working tree after commit f633606, with
the ingress, lane, readout and register edits then in progress) went from
synthesis through detailed placement with setup repair, on the die that run
01 sized, with every fix of run 02 in place.

::

   make place
   make timing-report check-floorplan area-report PLACED=build/flow/results/ihp-sg13g2/xeng/base/3_place.odb
   make early                                   # on 3_3_place_gp.odb

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells (ABC buffers among them)
     - 40,717 (1,909), 593,020 um^2, 4,983 flops
   * - flops after the floorplan's dead-logic sweep, all ``sg13g2_sdfrbpq_1``
     - 4,949
   * - placed cells (buffers among them)
     - 45,558 (4,220), 693,153 um^2
   * - utilisation without / with the flow's buffers
     - 53.6% / 56.4% of 1,228,913 um^2
   * - scan chains
     - 7 ``clk`` chains of 699 to 700 flops, ``pclk`` chain of 50
   * - setup, mode ``func``, slow corner, placement parasitics
     - WNS +0.012 ns, TNS 0 (target: WNS no worse than -0.375 ns)
   * - hold, mode ``func``, fast corner, ideal clocks (not repaired)
     - WNS -0.211 ns, TNS -25.29 ns
   * - placement's congestion estimate
     - 33% of tiles overflowed, weighted congestion 1.14
   * - ``check_floorplan``
     - pass
   * - ``signoff run --early``
     - PARTIAL: lock, constrained (19 items), exceptions (3), sdc (21)
       pass; 30,354 timed endpoints

The RTL grew by 34 flops and 15,000 um^2 of cells between runs 01 and 03,
so the netlist now covers 53.6% of the core less the macros against the
52% the die was sized for. The die is sized again at RTL freeze.

Worst paths
===========

From ``scripts/report_timing.tcl`` in mode ``func`` at the slow corner.
Stages count cells; the cell delay includes the launch (clock to output,
or the port's input delay).

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Stages
     - Cells / wire (ns)
     - Start
     - End
   * - 0.012
     - 32
     - 6.51 / 0.40
     - ``u_col_fft/u_dft/read_beat_d1[0]``
     - ``u_col_fft/u_dft/g_pol[0].g_four.g_x.u_late[47]``
   * - 0.153
     - 11
     - 6.74 / 0.05
     - ``s_axis_tvalid``
     - ``u_ingress/row_tag[0]``
   * - 0.220
     - 37
     - 6.51 / 0.14
     - ``u_col_fft/u_dft/load_d1``
     - ``u_col_fft/u_dft/odd_hi_im[34]``
   * - 0.288
     - 12
     - 6.50 / 0.13
     - ``m_axis_tready``
     - ``u_readout/entry_set[2]``
   * - 0.316
     - 29
     - 6.47 / 0.13
     - ``u_col_fft/u_dft/read_beat_d2[0]``
     - ``u_col_fft/u_dft/out_y_re[47]``

Twenty of the 25 worst endpoints are in the column engine's transform.
Cell delay dominates, wire is under 0.5 ns. A typical one (``load_d1`` to
``odd_lo_re[11]`` in run 02's database)::

   0.60 ^ load_d1/Q (fanout 7)  ... three buffers ... 1.45
   2.41 ^ _20380_/Y (sg13g2_o21ai_1, slew 1.09)      operand select
   3.29 .. 4.30   xnor2 / xor2 chain                   first adder bits
   4.44 .. 6.63   22 nand2 / nand3 stages              ripple carry
   6.92 ^ odd_lo_re[11]/D

So each path is an operand select by ``read_beat`` or ``load_d1`` (1.4 ns
of buffered fanout, then a mux) followed by a constant multiplication's
shift-and-add chain, mapped by ABC as a ripple carry, in one cycle. For the
RTL owners: registering the selected operand before the multiplication, or
splitting the twiddle product's additions over two cycles, removes about
2 ns from each. The port paths spend 3 to 3.5 ns of logic after ``s_axis_tvalid``
and ``m_axis_tready``; these inputs should be registered next to their
pins before they fan out.

Global routing check
====================

Global routing is later work, but since the strips block Metal1 to Metal4
we ran it once on this database, outside the flow, with layer adjustments
of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5::

   Metal2   58.58%   Total Overflow  2
   Metal3   65.39%                  19
   Metal4   21.16%                  29
   Metal5   32.39%                  52
   Total    39.32%                 102
   worst slack max -3.76   tns max -88.30   (flow SDC, global-route parasitics, no repair)

The overflow is small and local. The slack is not: the worst paths end in
the readout and have nets of 0.43 pF driven by ``sg13g2_o21ai_1`` (slew
6.4 ns). Their cells sit in both channels, and a net from channel C2 to C1
must go round the stack through a corridor, since no vertical layer
crosses the strips: ``u_readout/_1453_`` at (898, 537) drives sinks at
(990 to 1003, 193). The readout joins all eight accumulator SRAMs, so
unfenced placement spreads it across the channels. Run 04 holds it in the
east corridor, as the floorplan's regions have it.

Run times
=========

Eight threads, on a machine running other jobs too.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis (Yosys, one thread)
     - 1:21
   * - constraint checks after synthesis (three SDC files)
     - 0:30
   * - floorplan, macros, rows, grid
     - 0:41
   * - global placement without pins, pin placement
     - 0:32
   * - global placement, timing and routability driven
     - 4:35
   * - repair_design
     - 1:52
   * - detailed placement with setup repair
     - 2:17
   * - ``check_floorplan``, area report, sign-off early run
     - 1:30

CI runs synthesis through global placement and the checks, about 10
minutes of the 20-minute goal.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - detailed placement (3_5)
     - +0.012 ns
     - 0
     - -0.211 ns (ideal clocks, not repaired)
     - 102 at a trial global route
     - not routed
     - 693,153 um^2 of cells, 56.4%

Not run: clock tree, hold repair, routing, drop analysis, DRC. The failure
of ``scripts/check_floorplan.tcl`` was shown on a copy of a global-placement
database with ``u_acc_s1_l0`` turned to MX and ``s_axis_tvalid`` moved to
the south edge: five failures, exit status 1. ``flow/check_sdc.tcl`` was
shown to stop the flow on a copy of the functional SDC with a misspelt
synchroniser pin (FLW-0951) and on one without the input delay of
``m_axis_tready`` (FLW-0952). The macro legality and supply checks have not
been seen to fail.
