===================================================
08: routing, GDS and the first whole sign-off run
===================================================

The frozen RTL on the frozen outline with the spine (run 07), taken from
global route to GDS by the flow's stages and judged by the whole sign-off
run, in both modes at the slow, typical and fast corners. Flow of commit
8644b44; database variant ``base``.

::

   make route THREADS=8          # from run 07's global route
   make signoff THREADS=8        # GDS of variant base, then the whole run

Global route and its repair
===========================

With global-route parasitics after the incremental repair::

   final |  1 |  69 |  31 |  0 |  25 | +0.0% |  -0.086 | ... |  1 | u_col_fft/u_dft/odd_lo_im\[10\]$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  0 |   0 |   0 | +0.1% |  0.023 |  0.000 | u_transpose/u_tbank0/u_macro/A_DIN[4]
   Design area 1613606 um^2 80% utilization.

The standard cells then cover 62.1% of the core less the macros (52.1% at
the floorplan). Antenna repair at global route left none
(``Found 0 antenna violations``).

Detailed route
==============

Detailed routing on eight threads took 59 minutes with three rounds of
antenna repair::

   [INFO DRT-0199]   Number of violations = 13730.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 23 antenna violations.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 56396 filler instances.

Whole sign-off on variant base
==============================

``signoff run signoff/xeng.toml`` (whole, configuration of commit
8644b44 with the files of variant base). Passed: lock, design, size,
structure, placement, antenna, grid, crossings, bench, macros, equiv,
coverage, parasitics, corners, exceptions, constrained, sdc, power,
routing, gatesim, ir, lvs, rtl, mutants. Failed:

* slack, func, slow corner: setup -2.385 ns, 79 of 8,883 endpoints, all in
  the readout's output queue, from ``u_readout/clear_set`` through
  ``u_readout/_1680_`` (``sg13g2_o21ai_1``), which drives 320 fF at a slew
  of 4.71 ns::

     1  320.2149    4.7107    3.6208    8.0859 ^ u_readout/_1680_/Y (sg13g2_o21ai_1)

  Global route's estimate of the same logic was within 0.1 ns of meeting:
  the routed nets of the readout's word multiplexer, spread between the
  two channels and the east corridor, are much longer than their
  estimates.
* slack, func: hold at the SRAM write data, ``g_lane[0].u_lane/write_data``
  to ``u_acc_s0_l0/u_macro/B_DIN``: -0.225 ns at slow (12 endpoints),
  -0.052 ns at typical, -0.113 ns at fast (14).
* slack, func, slow: recovery -0.316 ns from ``rst_n`` to the APB side's
  core-reset flag (``u_regs/u_core_flag``), under the 7.5 ns bound between
  the clocks.
* slack, shift: ``rst_n`` to the same flag and its synchroniser, -4.82 ns
  setup and -4.57 ns recovery at slow. The shift SDC bounded these paths
  to 7.5 ns although ``rst_n``'s shift budget is 8 ns; the bound is now the
  shift period less that budget (32 ns), with its reason in the SDC.
  Hold in shift at fast: -0.011 ns, ``u_regs/hold_wdata[0]`` to
  ``u_regs/ch_en[0]``.
* electrical, every corner and mode: slew over the limit on 73 pins (worst
  the readout net above), capacitance on 52 (worst ``_0785_/Y``, an SRAM
  port select driving 535 fF), and fanout 32 and 16 on two clock
  buffers, ``clkbuf_0_u_readout/gated_clk`` and a tree buffer under a
  clock gate that timing repair had cloned (``clonenet_1_...``).
* clocks, typical corner: clock-pin slew 341 ps against 150 ps on 64
  registers, under that cloned gate.

Power on the workload at the typical corner was 67.2 mW, and the static
drop 0.19% on VDD and 0.13% on VSS (sign-off's ``ir`` logs, fed over the
19 TopMetal1 pin shapes of each net). The flow's own report at the slow
corner, with vectorless activity (0.23 W), gave 4.78% and 12.44% worst
case at a few row ends of the east corridor; that figure is not the one
judged, and the difference was not looked into further.

The drc check had not finished when the sign-off configuration was
changed to point at the ECO's variant (run 09). The running command then
reported its remaining checks against the new files and wrote over its
report, so this run's drc result and its final report are lost; the
figures above were read from its output while it ran. Lesson: the
configuration is not edited while a whole run is in progress.

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - GDS, whole sign-off
     - -2.385 ns (func, slow)
     - -44.91 ns
     - -0.225 ns (slow), -0.113 ns (fast)
     - 0
     - router 0; kit deck: see run 09
     - 62.1% of core less macros
