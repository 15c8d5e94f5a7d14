==========================================
05: placement at two lanes on its own die
==========================================

With ``LANES`` set to 2 from run 01's counts (specification, "Sizing"),
the flow was run from synthesis through detailed placement on a die sized
for the two-lane netlist by the floorplan document's rule. The RTL is that
of commit 8c0578e.

::

   make place LANES=2 THREADS=6
   make check-floorplan timing-report LANES=2
   make area-report LANES=2 PLACED=build/flow-lanes2/results/ihp-sg13g2/xeng/base/3_place.odb
   make early LANES=2

The first attempt ran on the four-lane die (1905.12 x 1190.70 um), where the
two-lane netlist would sit near 44%; it was stopped in global placement and
the die was sized again: 545,819 um^2 of scan-inserted cells at the
floorplan give 1826.40 x 1141.56 um.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells at the floorplan (scan flops in, ABC buffers out)
     - 34,507 cells, 4,176 flops, 545,819 um^2
   * - placed cells
     - 38,392 cells, 579,741 um^2 (before the tree)
   * - utilisation, ``check_floorplan``
     - 52.0% without the flow's buffers, 55.1% with them; pass (die
       1.600, channels 80 um, pin sides, 8 chains of 589 to 590 flops and a
       ``pclk`` chain of 50, no signal above Metal5)
   * - setup, mode ``func``, slow corner, ideal clocks, placement parasitics
     - WNS +0.035 ns, TNS 0 (bound: -0.375 ns)
   * - hold, fast corner, ideal clocks (not repaired; the tree's early SRAM
       branch is to remove most of it)
     - WNS -0.154 ns, TNS -4.69 ns
   * - run time, synthesis to detailed placement
     - about 12 minutes on six threads

Timing report excerpt (``scripts/report_timing.tcl``)::

   setup WNS 0.035 ns, TNS 0.00 ns (slow corner)
   hold  WNS -0.154 ns, TNS -4.69 ns (fast corner)
      slack stages  cells   wire  start              end
      0.035      8   5.83   0.80  m_axis_tready      u_readout/m_axis_tdata[22]$_DFFE_PN0P_/D
      0.051     33   6.77   0.12  u_col_fft/u_dft/read_beat[0]  u_col_fft/u_dft/g_pol[0].g_two.g_x.bins_early[46]

The worst paths are the same two kinds as in run 03: ``m_axis_tready``
fanning out into the readout's output queue, and the column engine's
operand select followed by a constant multiplication. Both meet, with
little margin.

Area by region after placement (``make area-report``): the placer spread
the top band's units into the corridors, as the floorplan allows.

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um^2)
     - Cells by unit (um^2)
     - Placed there (um^2)
     - Placed of rows
   * - top band
     - 438,668
     - 388,463
     - 298,191
     - 68.0%
   * - channel C1
     - 56,433
     - 46,330
     - 27,058
     - 47.9%
   * - channel C2
     - 56,433
     - 46,330
     - 34,777
     - 61.6%
   * - west corridor
     - 160,552
     - 41,265
     - 111,725
     - 69.6%
   * - east corridor
     - 160,316
     - 57,353
     - 107,128
     - 66.8%

Not run: global routing, the clock tree and anything after them. Run 03's
trial route at four lanes found the readout's cross-channel nets, which
this placement has too.

Scan shift
==========

``make scan-shift`` (``scripts/scan_shift.sh``) wrote the placed netlist and
flushed 1,400 pseudo-random bits through every chain in Icarus, in test
mode at 25 MHz, in about two minutes::

   chain 0: length 589, 0 of 700 bits wrong
   ...
   chain 7: length 50, 0 of 700 bits wrong
   SCAN PASS

With ``BREAK=1`` the script cuts the first scan input in a copy of the
netlist, and the check fails as it must::

   chain 0: length 589, 362 of 700 bits wrong
   SCAN FAIL

Note on the database
====================

A second ``make place`` on the same folder redid the resize and detailed
placement steps from the same inputs while this run's reports were being
taken. The rebuilt database reads the same setup figures (+0.035 ns, TNS 0)
and 55.3% with the flow's buffers after detailed placement; the 55.1% above
is ``check_floorplan`` on the global placement database. The floorplan check
and the early sign-off were run again on it and pass (early: lock, sdc 21,
constrained, exceptions 3; 25,704 timed endpoints).
