==================================================
14: both revisions from a clean clone, release 1.0
==================================================

Run 14 is ``make signoff`` in a fresh clone of the repository, with an
empty build folder, at commit 7c5896d, on 8 threads for the base and 6 for
the blanking revision. It builds the base and then the blanking revision
on the base's floorplan, side by side once the base's global placement
stands. Later letters reuse the same clone's folders after the commits
named, and the content stamps rerun only what changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
     - Reached
   * - 14a
     - 14e36ad (working tree)
     - first layout of the blanking revision on the frozen floorplan
     - placement; 100 ports on the wrong edges, fixed in 7c5896d
   * - 14
     - 7c5896d
     - tree stage of 08817c9 (fanout split, port-register balance, long
       clock nets on ``sg13g2_buf_16``, SRAM chain retuned), the revision
       with its registers packed in the upper west corridor
     - base: ECO and whole sign-off; revision: global route, stopped
   * - 14b
     - 5597aa0
     - the revision's registers spread from the ingress down the west
       corridor
     - revision: tree stage, stopped
   * - 14c
     - 5597aa0 with the base's anchors only (committed as b2bb2c9)
     - the revision's unit left to the placer
     - revision: ECO and sign-off; its netlist was wrong from the
       floorplan on (below), fixed in the floorplan step only
   * - 14d
     - ff606e1, 65ce9bb, e39a475 (reverted in 73a24b6)
     - base: a second ECO round (flow variant ``eco2``) on the first
       round's layout with its own extraction
     - stopped in the ECO's repair, see below

Base
====

Synthesis to global placement reproduced run 13d exactly (placement
slack -0.02 ns). The tree stage is the one judged on run 13d's placement
(clock-tree record in the constraints document): no clock net over 8
loads, three port registers balanced by a buffer each, the SRAM chain
shortened by four cells after repair. From the tree stage's log::

   clock_slew: port round 1, 356 port registers timed, 3 over 0.30 ns before the mean (worst 0.424 ns from it), 3 buffers added
   sram_clock: retune removed 4 chain cells, offset 0.641 ns
   worst slack max -0.04
   worst slack min 0.05

Global routing converged after 14 extra iterations, and its repair left
-0.81 ns (13d: +0.07) after the antenna round's legaliser moved a cell
166 um. Detailed routing took 1 h 23 min, and the routed layout read
-0.17 ns before the ECO. The first ECO round upsized 12 SRAM address
drivers and read +0.13 / +0.05 ns before its routing.

.. list-table:: Whole sign-off of the first ECO round (run 14)
   :header-rows: 1

   * - Item
     - Run 13d
     - Run 14
   * - verdict
     - FAIL: slack (stale pending row), clocks, electrical
     - FAIL: slack, clocks (stale pending row), electrical
   * - setup, slow
     - +0.169 ns
     - recovery -0.020 ns, ``rst_n`` to ``u_regs/u_core_flag/stage1``
       (2 endpoints)
   * - hold, fast
     - +0.043 ns
     - +0.039 ns
   * - fanout
     - one clock buffer at 9
     - met
   * - port register skew
     - 0.608 ns (bar 0.5)
     - met
   * - slew, slow
     - 3 SRAM address pins, worst 0.622 ns
     - 1 pin, ``u_acc_s0_l1`` ``B_ADDR[3]`` 0.6129 ns (0.533 ns in the
       extraction that the ECO read)
   * - capacitance, slow
     - met
     - 1 pin, ``u_acc_s1_l0`` ``A_DOUT[12]`` 65.15 fF (limit 64)
   * - power, typical
     - 73.6 mW
     - 74.8 mW
   * - IR drop
     - 0.12% VDD
     - 0.144% (1.73 mV)
   * - placed cells
     - 40,841
     - 40,569

From the sign-off log (``make_signoff.sh``, rerun after the first
``make signoff`` was stopped for the second ECO round)::

   FAIL  slack        41 of 42 items passed, 212 s
           fail recovery/func/slow_1p08V_125C: -0.020259 ns (at least 0), rst_n to u_regs/u_core_flag/stage1$_DFF_PN0_/RESET_B; 2 of 4267 endpoints miss, by 0.03971 ns in all
   FAIL  electrical   15 of 20 items passed, 209 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_acc_s1_l0/u_macro/A_DOUT[12] 65.15 fF (at most 64)
   PASS  ir           2 of 2 items passed, 578 s
   PASS  drc          3 of 3 items passed, 2249 s

The ``clk`` group's worst setup path at slow has +0.143 ns
(``timing/func/slow_1p08V_125C/setup.rpt``); the miss is in the path-delay
group of the ``rst_n`` crossing. The drop items read
``drop/VSS 0.144 % (at most 3), 1.73 mV at clk_slew_buf_315`` and
``drop/VDD 0.12875 %, 1.54 mV``, with the 108 assumed TopMetal2 landings
of each net as sources. The clocks and electrical checks also failed on
the pending rows for fanout and port skew, under which nothing failed any
more; those rows are gone.

The project's clock report on sign-off's SPEF (``signoff-own``)::

   slow  clk  registers  4239  insertion mean 2.488  min 2.008  max 3.100  skew 1.092 ns
   slow  clk  sram pins 20  offset mean 0.473  least 0.306  most 0.557  spread 0.251 ns
   slow  tree  nets 1666  pins 8004  worst slew 0.445 ns at clkbuf_leaf_4_clk/A (net clk_slew_net_266)  over 0.150 ns: 25

.. list-table:: Project clock report on sign-off's SPEF
   :header-rows: 1

   * - Figure
     - Run 13d
     - Run 14
   * - tree pins over 150 ps, slow / typical / fast
     - 41 / 16 / 12
     - 25 / 8 / 4
   * - worst tree pin slew, slow
     - 0.807 ns
     - 0.445 ns
   * - SRAM offset, spread, slow
     - 0.002 ns, 0.404 ns
     - 0.473 ns, 0.251 ns
   * - register spread, slow
     - 1.391 ns
     - 1.092 ns

Scan shift, the four-state run, the TopMetal2 check (and its failing
copy) and the clock report's weakened-buffer test pass; ``make views``
wrote every view and its check passed and failed on its three broken
copies.

Every miss left is one that the first round's own rerouting made, which
only an extraction of its own layout shows. Run 14d tried the same ECO
again on that layout with that extraction (flow variant ``eco2``). It read
the three misses (and an antenna-loaded data net at fanout 12, which
sign-off counts as capacitance), but repair_design stopped on the first
round's stored guides::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress/rebuffer19589/X' and net 'u_ingress/net19580' at grid (39600, 68400): found route to 1 pins, expected 2

With the guides cleared, the incremental global route had nothing to start
from (EST-0005), and a global route written to the database before the
round did not give it one either. The second round was withdrawn, so the
signed-off layout stays the first round's. A second round needs the
global routes of the first round's layout rebuilt in the same session as
its edits.

Blanking revision
=================

Run 14a found the stock flow placing the pins again after the first
global placement: 100 ports landed on the wrong edges, and
``make check-floorplan`` failed on them. ``flow/frozen_pins.tcl`` replaces
the pin placer with a check that every pin keeps the base's place.

Three placements were tried for the unit (region figures in 100 um bins
of the tree database).

.. list-table::
   :header-rows: 1

   * - Run
     - Unit's registers
     - Result
   * - 14
     - anchored at half a width in the west corridor's upper 300 um
     - west corridor at 81 to 106% of its rows at y = 500 to 800 um
       (base 67 to 96%); tree stage -1.25 ns; global routing did not
       converge after seven rounds of 30 iterations (stopped)
   * - 14b
     - anchored from the ingress down the corridor at a width apart
     - placement -0.07 ns; the tree stage's last legalisation moved cells up
       to 487 um (HPWL +11%) and left -12.08 ns (stopped)
   * - 14c
     - left to the placer
     - the unit in the west corridor's lower half (centroid x = 79,
       y = 273 um); placement +0.01 ns; tree stage -0.05 / +0.05 ns;
       global routing converged after 17 extra iterations, -0.28 ns after
       its repair

The revision's netlist is 57.1% of the core less the macros before the
flow's buffers (61.1% with them), against 52.8% for the base by the same
measure (``make check-floorplan`` on the global placements); the
statement of work expected about 56%.

Run 14c went on to routing (0 violations, no antenna violation left,
+0.11 ns before the ECO), and its ECO buffered six SRAM address pins whose
drivers had no larger size (+0.28 ns after it). Its sign-off, from the
ECO's layout, passed the frozen table (ports, pins, pin order, outline,
TopMetal1), slack at every corner, macros, grid, placement, routing,
antenna, crossings and structure (each shown as failing only on its own
stale pending row), but failed equivalence and the
gate-level bench::

   fail macros: 8 of 3080 macro inputs differ from the synthesised netlist: u_transpose.u_tbank1.u_macro/B_BIST_DIN[6], ..., u_transpose.u_tbank1.u_macro/B_BIST_EN and 3 more
   fail final/test=blank_workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (86 errors)

The cause is the frozen floorplan. The DEF written from the base kept the
SRAMs' signal connections, and reading it joins pins to nets by name
(``Updated 33356 nets and 3534 connections``): the base's tie nets carry
auto-generated names (``net1904``) that the revision's own tie nets reuse,
so ``B_BIST_EN`` of ``u_transpose/u_tbank1`` was joined to a tie-high net
of another SRAM. ``flow/frozen_def.tcl`` now disconnects the SRAMs' signal
pins before it writes the DEF. Rebuilt to the floorplan (working tree,
base run 13d's global placement, which run 14 reproduced), the read
updates 0 connections and every ``u_tbank1`` BIST pin is on its own
tie-low cell, as in the synthesised netlist. The revision's layout must be
built again from the floorplan; the electrical misses that run 14c's
sign-off found (one SRAM bit-mask pin at 0.867 ns of slew, two SRAM
outputs at 68.91 and 67.83 fF, one port register 0.573 ns early) were
read on the wrong netlist. LVS passed on it (its one failing item was
the stale pending row), power and IR stopped on the failing gate-level
workload, and DRC was stopped unfinished.
