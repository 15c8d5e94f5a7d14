=======================================================
Run 21: where the power of the release 1.0 layouts goes
=======================================================

Run 20's sign-off computed the power of both revisions at the typical
corner (1.20 V, 25 C) on the workload's activity at 133 MHz: 75.18 mW for
the base and 65.36 mW for the blanking revision. This record breaks those
figures down by group, unit, clock tree level, clock gate and SRAM, traces
the base's rise from run 12c (67.3 mW) to run 15 (75.2 mW) as far as the
kept data allow, and measures the coupling of the clock nets. No flow or
sign-off ran again: the figures come from run 20's sign-off folders of the
release clone (``build/signoff/xeng`` and ``build/signoff/xeng-blank``),
read as they are.

What was read
=============

Sign-off's power step writes every instance's internal, switching and
leakage power (``power/instances.tsv``) from the kit's typical Liberty, the
typical extraction (``parasitics``) and the toggle rate and duty of every
pin in the workload's simulation of the final netlist
(``activity/activity.tcl``). That simulation has no cell delays, so glitch
power is left out. The clock tree is not in those files, so
``scripts/power_breakdown.tcl`` walks it from the ``clk`` and ``pclk``
ports on the database that sign-off read (``layout/final.odb``, with its
typical SPEF). It writes every clock net with its driver, level, loads,
wire and pin capacitance, routed length and non-default rule, every clock
sink, the loads of each cell at the top of the hierarchy, and the block's
non-default rules::

   BREAKDOWN_ODB=<signoff>/layout/final.odb \
   BREAKDOWN_SPEF=<signoff>/parasitics/typ_1p20V_25C.spef \
   BREAKDOWN_LIBS="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" \
   BREAKDOWN_OUT=build/h-breakdown/base \
   openroad -exit -no_init -threads 2 scripts/power_breakdown.tcl

It ran for each revision of run 20 and for runs 13d and 15, about 25 s
each. ``scripts/power_breakdown.py`` joins those files with
``instances.tsv``, ``activity.tcl``, ``report.json`` and the typical SPEF,
and writes every table of this record in place (``--update``)::

   scripts/power_breakdown.py \
     --run base <run 20>/build/signoff/xeng build/h-breakdown/base \
     --run blank <run 20>/build/signoff/xeng-blank build/h-breakdown/blank \
     --before "run 13d" <run 13d>/build/signoff/xeng build/h-breakdown/run13d \
     --after "run 15" <run 15>/build/signoff/xeng build/h-breakdown/run15 \
     --coupling base <run 20>/build/signoff/xeng build/h-breakdown/base \
     --coupling blank <run 20>/build/signoff/xeng-blank build/h-breakdown/blank \
     --update runs/21-power-breakdown.rst

Both scripts stop with ``power_breakdown: FAIL`` and a non-zero status on
a missing file or column, a line or SPEF section that they cannot parse, a
clock net that the timer or the SPEF lacks, or a pin without activity.
This was seen on bad inputs in ``build/h-breakdown/bad``: a foreign line in
the activity file, ``instances.tsv`` without its last column, a missing
sign-off folder or SPEF, and a foreign ``*CAP`` entry in a copy of the
base's SPEF (``typ_1p20V_25C.spef:133204: unparsed line``).

Groups and units
================

The groups add up to sign-off's own four figures exactly. The clock
network is every cell that the tree walk passes through (buffers, delay
cells and clock gates) and the tree builder's dummy loads. Registers are
the scan flops, whose clock pin power counts here. The flow's buffers are
every ``sg13g2_buf_*`` off the tree, and the hold delay cells every
``sg13g2_dlygate*`` off the tree. A cell at the top of the hierarchy is
counted with the unit of the first cells that it drives.

.. csv-table:: Power by group, typical corner, workload
   :header: Group,base cells,base mW,of it switching,blank cells,blank mW,of it switching
   :widths: auto

   **clock network**,"2,063",23.62,7.78,"1,946",13.81,5.89
   clock buffers,"1,562",22.50,7.73,"1,485",13.28,5.84
   dummy loads,364,0.57,0.00,367,0.17,0.00
   clock gates,136,0.54,0.04,92,0.35,0.05
   delay cells (SRAM branch),1,0.01,0.00,2,0.01,0.00
   **registers**,"4,289",14.47,1.48,"4,701",15.10,1.44
   scan flops,"4,289",14.47,1.48,"4,701",15.10,1.44
   **combinational**,"85,853",11.62,7.94,"85,000",10.71,7.51
   logic,"27,636",6.26,4.08,"29,744",6.44,4.17
   "flow's buffers (repair, fanout, ports)","5,613",5.28,3.83,"5,267",4.14,3.28
   hold delay cells,304,0.09,0.03,335,0.13,0.06
   tie cells,441,0.00,0.00,434,0.00,0.00
   fill and antenna,"51,859",0.00,0.00,"49,220",0.00,0.00
   **SRAMs**,10,25.48,0.04,10,25.73,0.05
   SRAM macros,10,25.48,0.04,10,25.73,0.05
   total,"92,215",75.18,17.24,"91,657",65.36,14.89
   "sign-off's clock, sequential, combinational, macro",,23.62 / 14.47 / 11.62 / 25.48,,,13.81 / 15.10 / 10.71 / 25.73,

.. csv-table:: Power by unit (cells at the top go to the unit that they drive)
   :header: Unit,base cells,base mW,of it SRAM,blank cells,blank mW,of it SRAM
   :widths: auto

   clock tree (no unit),"2,063",23.62,,"1,946",13.81,
   ``u_acc_s*_l*`` (eight),"1,688",18.87,18.29,"1,774",18.98,18.05
   u_col_fft,"15,727",10.70,,"14,624",9.80,
   u_transpose,949,8.71,7.19,930,9.00,7.68
   u_row_fft,"9,098",3.27,,"9,149",3.04,
   g_lane[0].u_lane,951,2.38,,"1,126",2.48,
   g_lane[1].u_lane,959,2.33,,"1,046",2.37,
   u_readout,"1,954",1.25,,"1,940",1.22,
   g_lane[0].u_power,"2,620",1.25,,"2,699",1.43,
   g_lane[1].u_power,"2,573",1.17,,"2,633",1.29,
   u_ingress,"1,029",1.06,,"1,041",1.09,
   u_regs,605,0.40,,863,0.53,
   "top level (ports, fill)","51,980",0.16,,"49,300",0.01,
   u_core_reset,10,0.01,,8,0.01,
   u_apb_reset,9,0.00,,12,0.00,
   u_blank,0,0.00,,"2,566",0.28,

The clock tree
==============

A level is the number of cells between the port and the net, and a
level's power is that of its drivers (the switching of the nets that they
drive included) and of the dummy loads on those nets. Levels 0 to 12 form
the trunk and share one row, as do the deeper levels under 0.5 mW. The
SRAM branch (nets below which only SRAM clock pins lie) is counted apart.
A cell's origin is read from its name prefix.

.. csv-table:: base: ``clk`` tree by level from the port (mW: the drivers and dummy loads)
   :header: Level,Nets,buf_16,buf_8,buf_4,buf_2,delay,gate,Wire pF,Pin pF,Length mm,mW
   :widths: auto

   0 to 12,64,62,1,,,,,2.047,1.418,12.32,1.91
   13,17,16,,,,,1,0.651,0.440,3.70,0.52
   14,29,24,,1,,,4,0.843,0.671,4.85,0.77
   15,50,34,,4,,,12,1.409,0.936,7.91,1.12
   16,89,39,6,12,,,32,1.397,2.115,7.78,1.40
   17,171,100,7,32,,,32,3.450,4.854,19.55,2.91
   18,296,198,26,32,,,40,4.939,7.534,30.16,4.14
   19,370,302,19,40,1,,8,6.696,9.119,39.47,4.68
   20,311,284,18,8,,,1,5.503,7.436,32.40,3.12
   21,210,207,2,,,,1,3.877,3.786,21.80,1.82
   other (22 to 25),43,36,,3,,,4,0.463,0.561,2.55,0.55
   ``clk`` all levels,1650,1302,79,132,1,,135,31.275,38.870,182.49,22.95
   SRAM branch,25,9,7,7,1,1,,0.795,0.307,4.24,0.50
   ``pclk`` tree,26,22,1,1,,,1,0.315,0.554,2.42,0.17

.. csv-table:: blank: ``clk`` tree by level from the port (mW: the drivers and dummy loads)
   :header: Level,Nets,buf_16,buf_8,buf_4,buf_2,delay,gate,Wire pF,Pin pF,Length mm,mW
   :widths: auto

   0 to 12,49,19,29,,,,,1.301,0.679,7.59,1.03
   16,64,6,51,4,,,3,1.155,1.270,6.67,0.85
   17,102,9,72,4,9,,8,1.799,1.393,9.91,1.07
   18,125,11,69,4,33,,8,2.321,2.136,13.00,1.53
   19,132,14,94,7,,,17,3.355,3.134,17.76,1.72
   20,335,30,191,88,1,,25,5.724,6.115,31.27,2.84
   21,221,17,165,13,8,,18,4.410,4.479,24.47,1.44
   22,288,,238,48,,,2,3.987,5.188,21.71,1.25
   "other (13 to 15, 23 to 26)",211,11,188,2,,,10,3.723,3.704,20.75,1.38
   ``clk`` all levels,1527,117,1097,170,51,,91,27.775,28.098,153.13,13.09
   SRAM branch,29,13,8,3,3,2,,0.794,0.376,4.13,0.59
   ``pclk`` tree,25,6,17,,,,1,0.418,0.447,2.49,0.13

.. csv-table:: base: clock cells by origin (name prefix)
   :header: Origin,Cells,buf_16,buf_8,buf_4,buf_2,delay,gate,mW
   :widths: auto

   "tree builder, leaf",183,183,,,,,,4.92
   "tree builder, inner",906,906,,,,,,9.06
   "tree builder, delay",86,86,,,,,,2.19
   slew and strip-route repair,364,151,80,133,,,,5.88
   port buffers,1,,,,1,,,0.00
   SRAM branch,23,7,7,7,1,1,,0.45
   clock gates,136,,,,,,136,0.54
   dummy loads,364,,,,,,,0.57

.. csv-table:: blank: clock cells by origin (name prefix)
   :header: Origin,Cells,buf_16,buf_8,buf_4,buf_2,delay,gate,mW
   :widths: auto

   "tree builder, leaf",170,1,,169,,,,2.07
   "tree builder, inner",958,20,938,,,,,5.67
   "tree builder, delay",71,13,58,,,,,1.29
   slew and strip-route repair,192,81,110,1,,,,3.14
   port buffers,51,,,,51,,,0.16
   SRAM branch,28,12,8,3,3,2,,0.56
   ECO repeaters,8,8,,,,,,0.26
   clock gates,92,,,,,,92,0.35
   other,9,1,8,,,,,0.14
   dummy loads,367,,,,,,,0.17

.. csv-table:: Long clock nets
   :header: Routed length,base nets,Length mm,Wire pF,Share of wire,Driver mW,blank nets,Length mm,Wire pF,Share of wire,Driver mW
   :widths: auto

   300 um or longer,120,47.45,8.041,25%,4.25,100,40.96,7.284,25%,3.38
   600 um or longer,5,3.63,0.678,2%,0.25,5,3.25,0.513,2%,0.21
   every clock net,1701,189.15,32.385,100%,23.62,1581,159.76,28.986,100%,13.81

Clock gates
===========

A gate is open in a cycle when its GCLK pulses, so its open share is the
toggle rate of GCLK over that of CLK. A register clock pin is gated when a
clock gate lies on its path from the port.

.. csv-table:: Clock gates
   :header: Figure,base,blank
   :widths: auto

   "clock gates (``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``)",136,92
   register clock pins on ``clk``,"4,239","4,642"
   of them behind a gate,"3,321 (78.3%)","3,674 (79.1%)"
   mean open share of the gated pins,26.5%,25.8%
   "clock edges at ``clk`` register pins, against an ungated tree",42.4%,41.3%
   ``clk`` toggle rate,133.3 MHz,133.3 MHz

.. csv-table:: Share of workload cycles each gate is open (GCLK against CLK toggle rate)
   :header: Open,base gates,Register pins,blank gates,Register pins
   :widths: auto

   0 to 10%,19,636,30,963
   10 to 25%,69,1676,40,1702
   25 to 50%,25,541,9,541
   50 to 75%,0,0,0,0
   75 to 90%,23,468,0,0
   90 to 100%,0,0,13,468

.. csv-table:: Ungated ``clk`` register pins by unit (largest eight of each)
   :header: Unit,base ungated,gated,blank ungated,gated
   :widths: auto

   g_lane[1].u_lane,301,0,298,0
   g_lane[0].u_lane,296,0,306,0
   u_ingress,191,0,193,0
   u_regs,59,0,80,0
   u_readout,58,290,48,290
   ``u_acc_s*_l*`` (eight),6,0,7,0
   g_lane[1].u_power,2,128,2,128
   g_lane[0].u_power,2,128,2,128
   u_blank,0,0,29,353

SRAMs
=====

The SRAM figures rest on the kit's Liberty model of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and are estimates. It gives a fixed
energy per clock edge for each state of a port's ``MEN``, ``WEN`` and
``REN`` (typical 33.4 pJ for a write, 26.0 pJ for a read), with no
dependence on slew, load or data. The duty is the share of the workload
that the pin is high. Port A reads and port B writes in the accumulators,
and the other way round in the transpose banks.

.. csv-table:: SRAMs against their enables' duty (Liberty model, estimate)
   :header: SRAM,base mW,A_MEN %,B_MEN %,pJ per enabled port cycle,blank mW,A_MEN %,B_MEN %,pJ per enabled port cycle
   :widths: auto

   u_acc_s0_l0,2.29,26.0,28.4,31.5,2.27,26.4,27.7,31.5
   u_acc_s0_l1,2.28,26.0,28.4,31.5,2.27,26.4,27.7,31.4
   u_acc_s0_l2,2.29,26.0,28.4,31.5,2.27,26.4,27.7,31.5
   u_acc_s0_l3,2.28,26.0,28.4,31.5,2.27,26.4,27.7,31.5
   u_acc_s1_l0,2.29,26.0,28.4,31.5,2.24,26.1,27.4,31.5
   u_acc_s1_l1,2.28,26.0,28.4,31.5,2.24,26.1,27.4,31.5
   u_acc_s1_l2,2.29,26.0,28.4,31.5,2.25,26.1,27.4,31.5
   u_acc_s1_l3,2.28,26.0,28.4,31.5,2.24,26.1,27.4,31.5
   u_transpose/u_tbank0,3.60,43.4,43.4,31.1,3.84,46.4,46.4,31.0
   u_transpose/u_tbank1,3.59,43.4,43.4,31.1,3.84,46.4,46.4,31.0
   all ten,25.48,,,,25.73,,,

From run 12c to run 15
======================

Run 12c's per-instance power was not kept, and no sign-off folder of
67.3 mW is left on the machine. The earliest kept sign-off power is run
13d's (73.57 mW, at 9bd198b), compared here with run 15's (75.18 mW). Runs
15c, 17 and 20 give the same base layout and power.

.. csv-table:: run 13d to run 15
   :header: Group,run 13d cells,run 13d mW,run 15 cells,run 15 mW,mW
   :widths: auto

   **clock network**,"2,026",22.08,"2,063",23.61,+1.53
   clock buffers,"1,524",20.96,"1,562",22.49,+1.54
   clock gates,136,0.55,136,0.54,-0.00
   delay cells (SRAM branch),2,0.01,1,0.01,-0.01
   dummy loads,364,0.57,364,0.57,+0.00
   **registers**,"4,289",14.37,"4,289",14.47,+0.10
   scan flops,"4,289",14.37,"4,289",14.47,+0.10
   **combinational**,"85,892",11.64,"85,861",11.62,-0.02
   fill and antenna,"51,571",0.00,"51,867",0.00,+0.00
   "flow's buffers (repair, fanout, ports)","5,483",5.04,"5,613",5.28,+0.23
   hold delay cells,761,0.39,304,0.09,-0.30
   logic,"27,636",6.21,"27,636",6.26,+0.05
   tie cells,441,0.00,441,0.00,+0.00
   **SRAMs**,10,25.48,10,25.48,-0.00
   SRAM macros,10,25.48,10,25.48,-0.00
   total,"92,217",73.57,"92,223",75.18,+1.61
   clock buffers ``sg13g2_buf_16``,1176,17.14,1333,21.80,+4.66
   clock nets 300 um or longer,119,4.23,120,4.25,+0.02
   clock wire (pF),,34.02,,32.37,-1.65

.. csv-table:: run 13d to run 15: clock cells by origin
   :header: Origin,run 13d cells,buf_16,mW,run 15 cells,buf_16,mW
   :widths: auto

   "tree builder, leaf",183,183,4.93,183,183,4.92
   "tree builder, inner",906,906,9.36,906,906,9.06
   "tree builder, delay",86,86,2.25,86,86,2.19
   slew and strip-route repair,317,,3.88,364,151,5.88
   SRAM branch,34,1,0.55,23,7,0.45
   clock gates,136,,0.55,136,,0.54
   dummy loads,364,,0.57,364,,0.57
   port buffers,0,,0.00,1,,0.00

Where the power goes
====================

The SRAMs (25.5 mW) and the clock network (23.6 mW) take two thirds of
the base's power. The clock buffers draw 22.5 mW, of which only 7.7 mW is
switching of the nets that they drive. The base's tree builder used
``sg13g2_buf_16`` at every level (1,175 cells, 16.2 mW), and the slew and
strip-route repair adds 364 cells and 5.9 mW. The blanking revision's
tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4`` serves 10% more register
pins with 9.0 mW of tree builder cells and 3.1 mW of repair. The buffer
size is therefore the largest reduction that the figures support, about
10 mW if the base's tree were built as the revision's. Levels 17 to 21
carry 16.7 mW of the base's ``clk`` tree, and the trunk (levels 0 to 12,
64 nets) 1.9 mW.

The base's clock nets hold 31.3 pF of wire against 38.9 pF of pins, so the
wire carries somewhat less than half of the switching. The 120 nets of
300 um or more (the routes round the strips) hold a quarter of the clock
wire, and their drivers draw 4.3 mW. Shorter routes can save only a part
of that; the larger gain on those nets lies in the size of their buffers.

Clock gates cover 78% of the base's ``clk`` register pins, and those pins
see 42% of the edges that an ungated tree would give them. The 918
ungated pins, above all the two accumulator lanes' 597 and the ingress's
191, receive about half of those edges, so gating the lanes is the gating
change with the most to gain. Its saving was not estimated.

Each SRAM draws about 31 pJ per enabled port cycle, and its enables' duty
is close to the accesses that the data flow needs, so the SRAMs offer
little beyond fewer accesses in the function.

From run 13d to run 15 the base rose by 1.6 mW. The repair went from 3.9
to 5.9 mW when run 15 put ``sg13g2_buf_16`` on the routes round the strips
(151 such cells where run 13d had none), while the hold cells fell from
761 to 304 (0.3 mW) and the clock wire from 34.0 to 32.4 pF. The 6.3 mW
from run 12c to run 13d cannot be split with kept data. Run 13 added the
clock slew repair, which draws 3.9 mW in run 13d, so it is the likely
larger part.

Clock net coupling
==================

The typical SPEF gives each clock net's capacitance as ``*CAP`` entries of
its ``*D_NET`` section. An entry with two nodes couples the net to another
net and one with a single node goes to ground. The supply grid is not
extracted as nets, so its share is in the ground part, and the SPEF holds
no pin capacitance. A leaf net drives register or SRAM clock pins, and
the bands take in the SRAM branch and ``pclk`` nets by the same rule. The
rules come from ``getNonDefaultRules`` of the block and
``getNonDefaultRule`` of each net in ``layout/final.odb``.

.. csv-table:: Clock net capacitance, typical extraction
   :header: Clock nets,Nets,With a rule,Length mm,Total pF,fF per um,Ground pF,Coupling pF,Coupling share,Of it to clock nets pF
   :widths: auto

   **base**,,,,,,,,,
   trunk (levels 0 to 12),97,33,17.6,2.93,0.167,1.65,1.29,43.9%,0.17
   inner nets (level 13 on),732,266,88.2,14.58,0.165,8.91,5.67,38.9%,1.15
   leaf nets (drive register or SRAM clock pins),872,0,83.3,14.87,0.178,8.31,6.56,44.1%,0.86
   nets with a non-default rule,299,299,27.0,3.43,0.127,3.43,0.00,0.1%,0.00
   nets without,1402,0,162.1,28.96,0.179,15.44,13.52,46.7%,2.18
   every clock net,1701,299,189.2,32.38,0.171,18.86,13.52,41.8%,2.18
   **blank**,,,,,,,,,
   trunk (levels 0 to 12),85,0,12.8,2.29,0.179,1.03,1.27,55.3%,0.14
   inner nets (level 13 on),528,0,72.0,13.09,0.182,6.62,6.47,49.4%,1.21
   leaf nets (drive register or SRAM clock pins),968,0,74.9,13.60,0.182,7.36,6.24,45.9%,0.86
   every clock net,1581,0,159.8,28.99,0.181,15.01,13.98,48.2%,2.21

.. csv-table:: Clock nets with the most coupling (ten of each layout)
   :header: Layout,Net,Level,Band,Rule,Length um,Total fF,Coupling fF,Share
   :widths: auto

   base,``sram_clk_slew_net_358``,7,trunk,,828,174.2,113.2,65%
   base,``sram_clk_slew_net_357``,8,trunk,,829,169.6,113.1,67%
   base,``sram_clk_net_1``,5,trunk,,681,120.9,67.4,56%
   base,``clknet_3_0_0_clk``,10,trunk,,510,102.3,66.7,65%
   base,``clknet_5_24_0_clk_regs``,17,inner nets,,355,84.6,63.4,75%
   base,``clk_slew_net_116``,18,leaf nets,,476,102.4,60.9,60%
   base,``delaynet_68_clk``,13,inner nets,,470,94.5,57.8,61%
   base,``clknet_leaf_28_clk``,15,inner nets,,424,88.1,57.7,66%
   base,``clk_slew_net_150``,12,trunk,,511,101.0,57.4,57%
   base,``clknet_5_22_0_clk_regs``,17,inner nets,,369,82.1,57.1,69%
   blank,``clknet_leaf_21_clk``,10,trunk,,415,102.3,83.2,81%
   blank,``sram_clk_slew_net_208``,11,trunk,,405,102.1,82.4,81%
   blank,``delaynet_25_clk``,11,trunk,,458,108.9,81.8,75%
   blank,``sram_clk_slew_net_207``,11,trunk,,366,92.8,76.1,82%
   blank,``delaynet_22_clk``,14,inner nets,,738,137.3,73.5,54%
   blank,``sram_clk_slew_net_209``,11,trunk,,444,101.4,71.7,71%
   blank,``sram_clk_slew_net_206``,11,trunk,,393,92.7,69.1,75%
   blank,``clk_slew_net_235``,20,inner nets,,494,109.2,67.0,61%
   blank,``clknet_5_2_0_clk_regs``,19,inner nets,,438,94.4,62.7,66%
   blank,``clknet_5_17_0_clk_regs``,19,inner nets,,428,91.9,59.6,65%

.. csv-table:: Non-default rules in the block
   :header: Layer,Default width um,Default spacing um,base rule width / spacing um,blank rule width / spacing um
   :widths: auto

   "rules defined, on clock nets",,,"137, 137","95, 0"
   Metal1,0.16,0.18,0.16 / 0.36,0.16 / 0.36
   Metal2 to Metal5,0.2,0.21,0.2 / 0.42,0.2 / 0.42
   TopMetal1,1.64,1.64,1.64 / 3.28,1.64 / 3.28
   TopMetal2,2,2,2 / 4,2 / 4

Without a rule, close to half of a clock net's capacitance is coupling to
its neighbours: 48.2% in the blanking revision, whose flow took the rules
off every net, and 46.7% on the base's nets without one. Only 2.2 pF of it
joins two clock nets, so about 11 pF in each layout couples the clock to
signal nets. That part is what double spacing or shielding would reduce,
and sign-off does not judge crosstalk, so these figures are the reason
for a clock routing rule. The most coupled nets are long trunk, SRAM
branch and delay nets (350 to 830 um, 54 to 82% coupling).

In the base the rule sits on 299 nets (the two port nets, the clock
gates' outputs, the net below each subtree's root buffer and some delay
nets), none of them a leaf. The repair's and the SRAM branch's nets carry none, and they
include the base's most coupled nets. The extraction gives the 299 nets
3 fF of coupling in all and 0.127 fF per um in total, against 0.179 fF per um
on the nets without the rule. An extraction of the base with the rules
taken off its nets, and one with no coupling threshold
(``build/h-breakdown/ndr-off``), gave the same figures. The routes still
carry the rule, and whether the extractor finds no neighbour within reach
of them or books their sidewall capacitance as ground was not traced.

What was not checked
====================

- Run 12c's breakdown: its per-instance data no longer exist.
- The savings named above are read from the two revisions, not from a
  rebuilt tree.
- Glitch power is left out by sign-off's zero-delay activity.
- Crosstalk delay and noise on the clock nets were not computed, only the
  coupling capacitance behind them.
- The clock tree was read from sign-off's ``layout/final.odb`` rather
  than the flow's ``eco/6_final.odb``; sign-off exports the former from
  the latter, and its SPEF belongs to it.
