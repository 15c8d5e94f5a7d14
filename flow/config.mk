# ORFS configuration of the xeng slice, by stage of the flow

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME     = xeng
export DESIGN_NICKNAME = xeng
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT   ?= base

LANES ?= 2

# The RTL files are design.json's list, the only quoted rtl/ paths in it.
ifndef VERILOG_FILES
VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell grep -o '"rtl/[^"]*"' $(PROJECT_DIR)/design.json | tr -d '"'))
endif
export VERILOG_FILES
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(PROJECT_DIR)/constraints/xeng_flow.sdc

# Memories and corners
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Synthesis and repair see the slow corner, hold repair the fast one too.
export CORNERS   = slow fast
export LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# One flop master only, so that every flop has a scan twin with the same pins.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

export NUM_CORES ?= 8
export SKIP_REPORT_METRICS ?= 0

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS     = 1

# floorplan
# Die and core in um, sized in the floorplan document: a 1.6:1 die and a
# core inset by 30 sites and 3 rows
ifeq ($(LANES),4)
export DIE_AREA  = 0 0 1905.12 1190.7
export CORE_AREA = 14.4 11.34 1890.72 1179.36
else
export DIE_AREA  = 0 0 1826.4 1141.56
export CORE_AREA = 14.4 11.34 1812.0 1130.22
endif

# Standard-cell area over the core less the macros, in percent
export UTILISATION_TARGET = 52

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_check.tcl

# Macro geometry used by the macro, pin and check scripts
export MACRO_CHANNEL_UM    = 80.0
export MACRO_GAP_UM        = 5.0
export MACRO_SPINE_UM      = 40.0
export MACRO_HALO_PIN_UM   = 20.0
export MACRO_HALO_OTHER_UM = 10.0

# placement
# The estimates' wire RC from every stage on (flow/wire_rc.tcl)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl
export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
# The south edge abuts the next slice and carries no pin.
export PLACE_PINS_ARGS    = -exclude bottom:*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The readout's output queue and clock gate, and each power unit's output
# registers, are held in the east corridor through both global placements
# (flow/anchors.tcl; boxes in um, x0 y0 x1 y1): the readout between the
# channels' heights, beside the output ports, and each power unit beside
# the east end of its lane's channel. The readout's per-channel word
# registers are held at their channel's east end.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/anchors_release.tcl
export READOUT_ANCHOR_BOX = 1670 250 1800 450
# The readout's channel registers at the east end of channel C1 (rows at
# y 158.76 to 219.24) and C2 (517.86 to 574.56), where the strips end
export READOUT_C1_ANCHOR_BOX = 1560 158 1665 216
export READOUT_C2_ANCHOR_BOX = 1560 517 1665 575
export POWER0_ANCHOR_BOX  = 1670 30 1800 230
export POWER1_ANCHOR_BOX  = 1670 470 1800 690
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS        = 8

# tree
# The clock tree continues from 3_place.odb. The SRAM clock pins are taken
# off the clock net before the tree (cts_pre.tcl) and get their own branch
# after it (sram_clock.tcl); the post-tree hook then sets ::clock_tree_built,
# sources the flow SDC again so that port budgets count from the tree, and
# repairs setup and hold at both corners.
export PRE_CTS_TCL        = $(FLOW_DIR)/cts_pre.tcl
# Registers of one clock gate more than this far apart are split into
# groups, each under its own copy of the gate (flow/clock_gates.tcl).
export CLOCK_GATE_SPAN_UM = 250
export CLOCK_GATE_CELL    = sg13g2_slgcp_1
# The ungated registers are grouped the same way, each group under an
# sg13g2_buf_8 at its centre (flow/clock_regions.tcl), so that the tree
# builder builds a tree within each group and balances the groups as it
# balances gated trees. On release 1.0's placement 250 um gave 27 groups,
# a register insertion spread of 0.72 ns at slow on the estimates against
# 1.40 ns without groups, and the lowest power of 150, 250 and 400 um
# (trials 22r2, 22r3, 22r4 and 22f2, clock tree record).
export CLOCK_REGION_SPAN_UM = 250
export POST_CTS_TCL       = $(FLOW_DIR)/cts_post.tcl
# After the tree, clock nets whose load slew at the slow corner is over
# CLOCK_SLEW_NS on the fitted estimates get their loads grouped by place
# under new buffers (flow/clock_slew.tcl). The routed pins that end over
# the specification's 150 ps are the ECO's (ECO_CLOCK_SLEW in the
# Makefile): with 0.12 ns here, tree trial 15's global route read two pins
# at 0.151 ns, and in run 20 the ECO's repeaters mended the blanking
# revision's routed pins over 0.14 ns from a tree built at 0.12 ns.
export CLOCK_SLEW_NS      = 0.12
export CLOCK_GROUP_UM     = 60
export CLOCK_NEAR_UM      = 100
export CLOCK_SLEW_ROUNDS  = 10
export CLOCK_SLEW_CELL    = sg13g2_buf_8
export CLOCK_SLEW_GATE_CELL = sg13g2_buf_4
# Before the slew repair, every buffer that drives registers alone is given
# CLOCK_LEAF_CELL where their slew stays within CLOCK_SLEW_NS: the builder
# clusters only the ungated registers of a clock under its sink buffer and
# ends every other tree in its tree buffer. On release 1.0's placement 533
# of 542 leaves took sg13g2_buf_4, and the tree stage's power estimate fell
# by 1.5 mW (trials 22r and 22r2).
export CLOCK_LEAF_CELL    = sg13g2_buf_4
# Clock nets reaching farther than CLOCK_LONG_UM get a CLOCK_LONG_CELL
# driver (run 13d's slowest routed clock nets were 300 to 470 um long
# behind a sg13g2_buf_8), and no clock net keeps more than
# CLOCK_FANOUT_MAX loads, the Liberty limit.
export CLOCK_LONG_UM      = 300
# A clock load farther than CLOCK_SPLIT_UM along the route that its wire
# can take (round the strips, which no vertical wire crosses) gets a
# CLOCK_LONG_CELL on the way (flow/clock_slew.tcl; run 14: 25 tree pins
# over the bar, all behind wires routed about 1,000 um round a strip row).
export CLOCK_SPLIT_UM     = 400
export CLOCK_LONG_CELL    = sg13g2_buf_8
export CLOCK_FANOUT_MAX   = 8
# Port registers (D from or Q to a data port matching CLOCK_PORT_PATTERN)
# clocked more than CLOCK_PORT_SKEW_NS before their clock's mean register
# arrival get delay buffers on their leaf net. Sign-off allows 0.5 ns, and
# 0.3 ns on the estimates leaves 0.2 ns for their difference from the
# extraction (run 13d's register arrivals moved by up to 0.08 ns on the mean
# and 0.17 ns on the spread between global route and sign-off).
export CLOCK_PORT_PATTERN = ^(s_axis|m_axis|apb)_
export CLOCK_PORT_SKEW_NS = 0.3
export CLOCK_PORT_CELL    = sg13g2_buf_2
export CLOCK_PORT_ROUNDS  = 6
export XENG_SDC           = $(PROJECT_DIR)/constraints/xeng_flow.sdc
export SRAM_OFFSET_NS     = 0.5
export SRAM_SPREAD_NS     = 0.08
# After the tree's repairs the chain is shortened until the offset is this
# again; the routed branch lost 0.1 to 0.2 ns of offset against the tree
# stage in run 13d (0.205 ns at the tree, 0.002 to 0.093 ns at sign-off),
# 0.17 ns in run 14 (0.641 to 0.473), and run 15's global route 0.23 ns
# (0.572 to 0.346) with the SRAM trunk's wires down the spine. 0.80 puts
# the sign-off offset in the 0.4 to 0.7 ns window for losses of 0.1 to
# 0.3 ns.
export SRAM_OFFSET_FINAL_NS = 0.80
# The tree's cells by level: sg13g2_buf_8 at the root of each tree and on
# its trunks, 400 um apart, and sg13g2_buf_4 over each cluster of at most 8
# sinks, IHP's fanout limit. The builder's own choice of sg13g2_buf_16 at
# every level drew 16.2 mW of release 1.0's 23.6 mW of clock power (run
# 21). On release 1.0's placement, buffers 400 um apart gave 1,559 tree
# nets and a mean register insertion of 2.64 ns at slow on the estimates,
# against 1,705 nets and 2.89 ns at 200 um (trials 22f2 and 22a, clock tree
# record).
# CTS_ARGS replaces the flow's CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so
# both are given as flags.
export CTS_CLUSTER_SIZE   = 8
export CTS_BUF_DISTANCE   = 400
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
# Repair never clones gates: cloning copied clock gates, whose copies then
# drove gated trees across the corridors (run 09's clock-pin slew).
export SKIP_GATE_CLONING  = 1
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.05
export TNS_END_PERCENT    = 100

# routing
# Signal routing on Metal2 to Metal5 only; TopMetal1 carries the supply
# straps. Layer adjustments are set just before global routing
# (grt_pre.tcl), so the placer's own estimates are unchanged.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Filler cells only: the kit's decap cells are left out.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The final report's IR figure gets a note that it is not the project's.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_ir.tcl
