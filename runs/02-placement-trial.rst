=======================================
02: first floorplan and placement trial
=======================================

The floorplan, pin, grid and scan scripts were first run on a top that held
only the ten SRAMs and the register file, before the datapath RTL landed,
and then on the full RTL at ``LANES`` = 4 through detailed placement
(``make place``) on the first trial die of 1893.12 x 1183.14 um. The run
was stopped in detailed placement once the problems below were clear. Each
problem was fixed before run 03.

What failed
===========

**The stock macro placer refused the finished stack.** Once
``flow/macros.tcl`` had placed all ten SRAMs, the flow's next command still
ran::

   [INFO MPL-0062] Found fixed macro u_tbank1/u_macro.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

The placer inflates fixed macros by its own halo and finds no room. Since
nothing is left for it, ``flow/macros.tcl`` replaces it by a no-op after
placing the stack.

**Metal5 straps over the standard cells broke the grid.** With Metal5
straps in the core grid as well as over the SRAMs::

   [WARNING PDN-0178] Remaining channel (14.4000, 22.4600) - (207.3600, 38.0200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the rails, so a Metal5 strap of one net cuts the
rail-to-TopMetal1 via stacks of the other net beneath it. Metal5 straps now
stand only over the SRAMs (floorplan document, "Pitch"). The same run
showed rails left in the 5 um gaps between strips, so rows are now cut
10 um clear of every strip.

**Scan replacement lost the exceptions on flop pins.** The SDC written back
by the floorplan stage read::

   [WARNING STA-0437] -from, -through or -to required.

The swap destroys and recreates each flop, and the canonical SDC then had
empty ``-to`` lists for the synchroniser hold exceptions. The make flow now
hands the project's flow SDC to placement again.

**The pclk chain held 11 of 50 flops.** ::

   [INFO FLW-0933] scan chain 6: 675 flops
   [INFO FLW-0933] scan chain 7: 11 flops

STA names a bus flop ``u_regs/apb_prdata[0]$_DFFE_PN0P_`` and odb
``u_regs/apb_prdata\[0\]$_DFFE_PN0P_``, so the stitcher matched only the
``pclk`` flops without brackets. It now maps STA's cells to odb instances.
``scripts/check_floorplan.tcl`` caught it independently (``chain 5 holds
flops of {clk pclk}``).

**The reset test bypass was timed at the core rate.** After repair_design
the worst asynchronous path was::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_readout/entry_data[68]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)
                          3.75    3.75 ^ input external delay
   ...  u_core_reset/_7_/Y (sg13g2_nand2_2) ... place14986/X (sg13g2_buf_1)
                                  7.10   data arrival time
                                 -0.17   slack (VIOLATED)

With ``test_mode`` free in the flow, ``rst_n`` reaches all 4,700 core flops
through the reset synchroniser's bypass, a path that only shift uses (32 ns
of budget there). The flow SDC now gives ``rst_n`` 20% of the core period,
like the scan inputs; the functional path into the synchroniser keeps a
large margin (2.19 ns in run 03).

**Hold repair would have padded every SRAM input.** With ideal clocks::

   Endpoint: u_acc_s1_l1/u_macro (rising edge-triggered flip-flop clocked by clk)
                          0.95    1.00   library hold time
                                 -0.54   slack (VIOLATED)

The SRAM's hold of 0.9 to 1.0 ns is what the tree's early SRAM branch
removes (constraints document). The stock post-placement step repairs setup
and hold together, so placement now repairs setup only, in the detailed
placement stage, and hold waits for the tree.

**The build itself was slow.** Make variables that called ``python3``
through ``$(shell)`` were recursive, so ORFS's sub-makes re-ran the shell
at every expansion and the floorplan stage sat for minutes before starting.
They are now literal or simply expanded.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS (flow SDC, slow)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - resize (3_4), stopped in 3_5
     - -1.03 ns before repair
     - -5.24 ns
     - -0.54 ns (ideal clocks, not repaired)
     - 31% of tiles in placement's estimate
     - not routed
     - die 1893.12 x 1183.14 um, cells 53.4% of core less macros

Not checked in this run: functional-mode timing after repair, the
placed-cell checks, sign-off's early run.
