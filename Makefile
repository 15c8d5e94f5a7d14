# Build of the xeng slice: flow stages through placement, checks and sign-off

LANES   ?= 2
THREADS ?= 8

# The blanking revision (REV=blank) is built from build/blank (make
# blank-rtl) on the base's floorplan, in a work folder of its own
REV ?= base
ifeq ($(REV),blank)
WORK := $(CURDIR)/build/flow-blank
DESIGN_JSON := build/blank/design.json
SIGNOFF_TOML := signoff/xeng-blank.toml
BASE_WORK := $(CURDIR)/build/flow-lanes$(LANES)
FROZEN_DEF := $(WORK)/frozen/floorplan.def
REV_FILES := flow/frozen_def.tcl flow/frozen_floorplan.tcl flow/frozen_macros.tcl flow/frozen_rows.tcl flow/frozen_pdn.tcl flow/frozen_pins.tcl \
  flow/spine_mouths.tcl flow/spine_mouths_release.tcl flow/grt_pre_blank.tcl
else
WORK := $(CURDIR)/build/flow-lanes$(LANES)
DESIGN_JSON := design.json
SIGNOFF_TOML := signoff/xeng.toml
endif

RESULTS := $(WORK)/results/ihp-sg13g2/xeng/base
LOGS    := $(WORK)/logs/ihp-sg13g2/xeng/base
REPORTS := $(WORK)/reports/ihp-sg13g2/xeng/base
STAMPS  := $(WORK)/stamps
RESULTS_ECO := $(WORK)/results/ihp-sg13g2/xeng/eco
LOGS_ECO    := $(WORK)/logs/ihp-sg13g2/xeng/eco
# The flow's don't-use list (flow/config.mk) and the platform's, for the ECO
FLOW_DONT_USE := $(shell sed -n '/^export DONT_USE_CELLS/,/[^\\]$$/p' flow/config.mk | sed 's/export DONT_USE_CELLS *=//; s/\\//g')
PLATFORM_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# One setting of flow/config.mk, for the scripts that run outside ORFS
config = $(strip $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
       NUM_CORES=$(THREADS) LANES=$(LANES) $(REV_VARS)

SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
TYP_LIBS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
OPENROAD = openroad -exit -no_init -threads $(THREADS)

RTL := $(shell grep -o '"[^"]*rtl/[^"]*"' $(DESIGN_JSON) | tr -d '"')

# The ECO's steps for both revisions, each acting only where its figure is
# over: repeaters where a clock pin is over 0.14 ns (the clock report's
# bar is 0.150 ns; run 19: 10 pins, worst 0.279 ns), the earliest SRAM
# leaf delayed where the SRAM pins spread over 0.08 ns (bar 0.1 ns; run 23:
# 0.144 ns), the SRAM branch delayed where its offset is over 0.68 ns (bar
# 0.7 ns; run 19: 0.707 ns),
# weak drivers of long nets on paths under 0.3 ns mended before the setup
# repair (run 19: -0.153 ns behind an sg13g2_xnor2_1 into 72 fF), and reset
# pins taken off hold delay cells (run 19: -0.572 ns at u_regs/u_core_flag
# behind a 0.80 ns delay cell on rst_n). They came with the blanking
# revision's tree of sg13g2_buf_8 and sg13g2_buf_4, which both revisions
# now build. Last, the tree builder's delay buffers come off the clock path
# of a port register that arrives over 0.40 ns after the registers' mean
# (bar 0.5 ns; trial 26a: the revision's reset synchroniser at 0.597 ns).
# SRAM outputs count as over from 25% under their 64 fF (run 31's
# revision: 50.6 fF at the ECO, 68.28 fF at sign-off), and setup is
# repaired again to 0.2 ns on the global routes of the changed nets (run
# 31's revision: +0.07 ns there, -0.086 ns at sign-off).
ECO_ELECTRICAL_ROUNDS := 3
ECO_STEPS := ECO_CLOCK_SLEW=0.14 ECO_SRAM_SPREAD_MAX=0.08 ECO_SRAM_OFFSET_MAX=0.68 ECO_WEAK_SLACK=0.3 ECO_RESET_SPLIT=1 \
  ECO_PORT_SKEW_MAX=0.40 ECO_MACRO_CAP_MARGIN=25 ECO_ROUTED_SETUP_MARGIN=0.2

# What the blanking revision sets in place of the base's floorplan, pin,
# macro, row and grid scripts
ifeq ($(REV),blank)
# The statement of work expects the revision at about 56% of the core less
# the macros, counted as at freeze
CHECK_UTILISATION := 56
REV_VARS := VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL))" FROZEN_DEF=$(FROZEN_DEF) \
  IO_CONSTRAINTS=$(CURDIR)/flow/frozen_floorplan.tcl MACRO_PLACEMENT_TCL=$(CURDIR)/flow/frozen_macros.tcl \
  TAPCELL_TCL=$(CURDIR)/flow/frozen_rows.tcl PDN_TCL=$(CURDIR)/flow/frozen_pdn.tcl PRE_IO_PLACEMENT_TCL=$(CURDIR)/flow/frozen_pins.tcl
# The revision's tree stage keeps run 14c's clock slew repair, without the
# buffers on routes round the strips: at 57% utilisation its rows could
# not take them (run 15: the tree stage's legalisation moved cells up to
# 313 um after repair and left -6.73 ns, against -0.05 ns in run 14c).
# The ECO's repeaters (ECO_CLOCK_SLEW) mend the routed pins that end over
# the bar instead.
TREE_VARS := CLOCK_SPLIT_UM=100000
# Its global placement caps the density that the routability loop may
# raise: uncapped it ended at a target of 0.889 (base 0.795), and the tree
# stage's legalisations then had no room (run 15). With the cap at 0.80
# the tree stage ended at -0.17 ns, its last legalisation moving 6,860 um
# of cells (blank placement trial 16).
# With that placement, global routing ended its 30 rounds with 38
# overflows, horizontal, in both channels just west of the spine (trial
# 16), and the incremental route after the repair stopped on them (run 16,
# GRT-0232). The global placement therefore holds cells out of the
# channels for 80 um either side of the spine (flow/spine_mouths.tcl),
# which left 3 overflows (trial 17), and global routing holds back less
# of Metal3 (flow/grt_pre_blank.tcl).
PLACE_VARS := GLOBAL_PLACEMENT_ARGS="-routability_max_density 0.80" \
  PRE_GLOBAL_PLACE_TCL=$(CURDIR)/flow/spine_mouths.tcl POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/spine_mouths_release.tcl \
  SPINE_MOUTH_UM=80 SPINE_MOUTH_DENSITY=0
# After the repair at global route, the incremental route still stopped on
# 13 edges one track over at the same place (trial 17g, GRT-0232), so the
# revision's global routes may end with overflow (flow/grt_blank.tcl).
# The antennas are repaired after detailed routing only: in run 19 the
# global route stage's antenna repair inserted 94 diodes and its
# incremental route then took the non-default rules off one clock net after
# another, four in 40 minutes without a line of output (GRT-0273), as in
# run 17's second attempt, so the stage was stopped. The detailed route
# stage's repair (MAX_REPAIR_ANTENNAS_ITER_DRT) and the ECO's stay.
# Nor is the revision repaired at global route: in run 19 the incremental
# route after the stage's timing repair sent nets that the repair had
# touched round the full west corridor (0.66 pF on u_ingress/row_y[28],
# -8.78 ns on the estimates), and the repair in flow/grt_post.tcl then
# made no progress in 20 minutes. Its repairs are the ECO's, on the routed
# layout with the sign-off parasitics.
ROUTE_VARS := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_blank.tcl \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose" \
  SKIP_ANTENNA_REPAIR=1 SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=
ROUTE_FILES := flow/grt_blank.tcl
# The ECO's incremental routes take the same settings (flow/eco.tcl).
# On its global routes the revision's setup is repaired again to 0.35 ns:
# in run 31b, repaired to 0.2 ns there, g_lane[1].u_lane/write_data[17]
# read over 0.17 ns and sign-off found -0.0015 ns, through a chain of
# fanout buffers of sg13g2_buf_1 and _2 into 50 to 140 fF.
ECO_VARS := ECO_GRT_TCL=$(CURDIR)/flow/grt_blank.tcl $(filter-out ECO_ROUTED_SETUP_MARGIN=%,$(ECO_STEPS)) ECO_ROUTED_SETUP_MARGIN=0.35
ECO_FILES := flow/grt_blank.tcl flow/grt_pre_blank.tcl
else
ECO_VARS := $(ECO_STEPS)
endif

.PHONY: all ci power-sources model-check fourstate scan-shift synth floorplan global-place place cts global-route route gds signoff signoff-rev views check-frozen check-frozen-selftest clock-report clock-report-selftest check-sdc ci-flow check-floorplan area-report timing-report early layout-image antenna-strict antenna-strict-selftest clean-flow FORCE
all: place

# Stage inputs by content
# A stamp holds the hash of a stage's inputs and is rewritten only when the
# hash changes, so a stage reruns exactly when what it reads has changed.
section = sed -n '/^\# $(1)$$/,/^\# [a-z]*$$/p' flow/config.mk
common  = sed -n '1,/^\# synthesis$$/p' flow/config.mk

define write_stamp
	@mkdir -p $(STAMPS)
	@{ $(common); $(call section,$(1)); cat $(2) $(REV_FILES) /dev/null; echo "LANES=$(LANES) $(REV_VARS)"; $(if $(3),echo "$(3)";) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Synthesis reads the flow SDC; the mode SDCs are checked with it, and
# again by check-sdc, without rebuilding anything.
$(STAMPS)/synth: FORCE
	$(call write_stamp,synthesis,$(RTL) constraints/xeng_flow.sdc flow/check_sdc.tcl)

ifeq ($(REV),blank)
$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb $(FROZEN_DEF) FORCE
	$(call write_stamp,floorplan,$(RESULTS)/1_2_yosys.v $(FROZEN_DEF) flow/tracks.tcl flow/scan_replace.tcl flow/supply_check.tcl)

# The base's floorplan, written as DEF without its cells from the base's
# first database with placed pins
$(FROZEN_DEF): $(BASE_WORK)/results/ihp-sg13g2/xeng/base/3_3_place_gp.odb flow/frozen_def.tcl
	@mkdir -p $(dir $@)
	FROZEN_BASE_ODB=$< FROZEN_DEF=$@ $(OPENROAD) flow/frozen_def.tcl > $(dir $@)frozen_def.log 2>&1 || { tail -5 $(dir $@)frozen_def.log; exit 1; }

$(BASE_WORK)/results/ihp-sg13g2/xeng/base/3_3_place_gp.odb:
	$(MAKE) --no-print-directory REV=base global-place
else
$(STAMPS)/floorplan: $(RESULTS)/1_synth.odb FORCE
	$(call write_stamp,floorplan,$(RESULTS)/1_2_yosys.v flow/tracks.tcl flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/scan_replace.tcl flow/pdn.tcl flow/supply_check.tcl)
endif

$(STAMPS)/global_place: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,placement,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/anchors.tcl flow/anchors_release.tcl flow/wire_rc.tcl,$(PLACE_VARS))

$(STAMPS)/detail_place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call write_stamp,placement,$(STAMPS)/global_place flow/place_repair.tcl flow/tie_share.tcl)

$(STAMPS)/tree: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,tree,$(STAMPS)/detail_place flow/cts_pre.tcl flow/clock_gates.tcl flow/clock_regions.tcl flow/clock_slew.tcl flow/sram_clock.tcl flow/cts_post.tcl flow/rebuffer_chains.tcl constraints/xeng_flow.sdc,$(TREE_VARS))

$(STAMPS)/global_route: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,routing,$(STAMPS)/tree flow/grt_pre.tcl flow/sram_diodes.tcl flow/grt_post.tcl flow/rebuffer_chains.tcl $(ROUTE_FILES),$(ROUTE_VARS))

$(STAMPS)/detail_route: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_stamp,routing,$(STAMPS)/global_route)

$(STAMPS)/finish: $(RESULTS)/5_route.odb FORCE
	$(call write_stamp,finishing,$(STAMPS)/detail_route flow/final_report_ir.tcl)

$(STAMPS)/eco: $(RESULTS)/6_final.gds FORCE
	$(call write_stamp,finishing,$(STAMPS)/finish flow/eco.tcl flow/eco_common.tcl flow/eco_electrical.tcl flow/sram_diodes.tcl flow/wire_rc.tcl scripts/open_nets.py constraints/xeng_func.sdc constraints/xeng_shift.sdc $(SIGNOFF_TOML) $(ECO_FILES),$(ECO_VARS) ECO_ELECTRICAL_ROUNDS=$(ECO_ELECTRICAL_ROUNDS))

# Stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-synth-report
	@for mode in flow func shift; do \
	  echo "check: constraints/xeng_$$mode.sdc"; \
	  CHECK_ODB=$@ CHECK_SDC=constraints/xeng_$$mode.sdc LIB_FILES="$(SLOW_LIBS)" \
	    $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/1_4_check_$$mode.log 2>&1 \
	    || { tail -5 $(LOGS)/1_4_check_$$mode.log; rm -f $@; exit 1; }; \
	done

# Scan replacement recreates every flop, and the SDC that the floorplan
# writes back has lost the exceptions on flop pins, so placement reads the
# project's flow SDC again.
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(ORFS) do-floorplan
	cp constraints/xeng_flow.sdc $(RESULTS)/2_floorplan.sdc

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(ORFS) $(PLACE_VARS) do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/detail_place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/tree
	$(ORFS) $(TREE_VARS) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route
	$(ORFS) $(ROUTE_VARS) do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/detail_route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(STAMPS)/finish
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# ECO on the routed layout (flow/eco.tcl), with the parasitics that the
# sign-off command extracts from it, into the flow variant eco, which is
# then finished and streamed as the base one is. Nets that the
# parasitics run names open are routed again by the ECO
# (scripts/open_nets.py, which fails on any other failure of that run).
# Then the ECO's electrical rounds (flow/eco_electrical.tcl): the sign-off
# command extracts the ECO's layout, and the pins within 5% of a slew or
# capacitance limit or over a fanout limit are mended and routed again,
# up to ECO_ELECTRICAL_ROUNDS times, until a round finds none; after the
# last mending round one more extraction lists what is left for sign-off.
$(RESULTS_ECO)/6_final.gds: $(STAMPS)/eco
	$(MAKE) --no-print-directory check-sdc
	signoff run $(SIGNOFF_TOML) -D variant=base -j $(THREADS) --only parasitics --out $(WORK)/eco-parasitics \
	  || echo "eco: the routed layout's parasitics failed; nets that it names open are routed again"
	python3 scripts/open_nets.py $(WORK)/eco-parasitics/report.json > $(WORK)/eco-parasitics/open_nets.txt
	mkdir -p $(RESULTS_ECO) $(LOGS_ECO)
	cp $(RESULTS)/5_route.sdc $(RESULTS_ECO)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(RESULTS_ECO)/6_1_fill.sdc
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(RESULTS_ECO)/6_1_fill.odb \
	  ECO_SPEF_SLOW=$(WORK)/eco-parasitics/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(WORK)/eco-parasitics/parasitics/fast_1p32V_m40C.spef \
	  ECO_SPEF_TYP=$(WORK)/eco-parasitics/parasitics/typ_1p20V_25C.spef \
	  ECO_FUNC_SDC=constraints/xeng_func.sdc ECO_SHIFT_SDC=constraints/xeng_shift.sdc \
	  ECO_DRC_REPORT=$(LOGS_ECO)/eco_drc.rpt SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE) $(PLATFORM_DONT_USE)" \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(ECO_VARS) ECO_REROUTE_NETS="$$(cat $(WORK)/eco-parasitics/open_nets.txt)" \
	  $(OPENROAD) flow/eco.tcl > $(LOGS_ECO)/5_4_eco.log 2>&1 || { tail -20 $(LOGS_ECO)/5_4_eco.log; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	@round=1; while :; do \
	  out=$(WORK)/eco-electrical-$$round; mend=1; \
	  [ $$round -gt $(ECO_ELECTRICAL_ROUNDS) ] && mend=0; \
	  signoff run $(SIGNOFF_TOML) -j $(THREADS) --only parasitics --out $$out > /dev/null \
	    || echo "eco: electrical round $$round: the parasitics run of the ECO's layout failed ($$out/report.json)"; \
	  ECO_IN=$(RESULTS_ECO)/6_final.odb ECO_OUT=$(RESULTS_ECO)/6_1_fill.odb \
	    ECO_SPEF_SLOW=$$out/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$$out/parasitics/fast_1p32V_m40C.spef \
	    ECO_SPEF_TYP=$$out/parasitics/typ_1p20V_25C.spef \
	    ECO_FUNC_SDC=constraints/xeng_func.sdc ECO_SHIFT_SDC=constraints/xeng_shift.sdc \
	    ECO_DRC_REPORT=$(LOGS_ECO)/eco_drc_$$round.rpt SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" TYP_LIBS="$(TYP_LIBS)" \
	    DONT_USE_CELLS="$(FLOW_DONT_USE) $(PLATFORM_DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" $(ECO_VARS) \
	    ECO_ELECTRICAL_STATUS=$$out/status ECO_ELECTRICAL_ROUND=$$round ECO_ELECTRICAL_MEND=$$mend \
	    $(OPENROAD) flow/eco_electrical.tcl > $(LOGS_ECO)/5_5_electrical_$$round.log 2>&1 \
	    || { tail -20 $(LOGS_ECO)/5_5_electrical_$$round.log; exit 1; }; \
	  grep "^eco_electrical: .* pins within" $(LOGS_ECO)/5_5_electrical_$$round.log; \
	  status=$$(cat $$out/status) || exit 1; \
	  echo "eco: electrical round $$round: $$status"; \
	  case "$$status" in \
	    mended*) $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report && $(ORFS) FLOW_VARIANT=eco do-gds || exit 1 ;; \
	    clean|listed*|unmended*) break ;; \
	    *) echo "eco: electrical round $$round: unknown status"; exit 1 ;; \
	  esac; \
	  round=$$((round + 1)); \
	done

synth: $(RESULTS)/1_synth.odb

# The three SDC files on the synthesised netlist, each in a session of its own
check-sdc: $(RESULTS)/1_synth.odb
	@for mode in flow func shift; do \
	  echo "check: constraints/xeng_$$mode.sdc"; \
	  CHECK_ODB=$(RESULTS)/1_synth.odb CHECK_SDC=constraints/xeng_$$mode.sdc LIB_FILES="$(SLOW_LIBS)" \
	    $(OPENROAD) flow/check_sdc.tcl > $(LOGS)/1_4_check_$$mode.log 2>&1 \
	    || { tail -5 $(LOGS)/1_4_check_$$mode.log; exit 1; }; \
	done
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(RESULTS_ECO)/6_final.gds

clean-flow:
	rm -rf $(WORK)

# Checks
# These read what the flow has built and never rebuild it.
PLACED ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	CHECK_ODB=$(PLACED) UTILISATION_TARGET=$(CHECK_UTILISATION) $(OPENROAD) scripts/check_floorplan.tcl | tee $(REPORTS)/check_floorplan.txt
	@tail -1 $(REPORTS)/check_floorplan.txt | grep -q "check_floorplan: pass"

area-report:
	AREA_ODB=$(PLACED) $(OPENROAD) scripts/area_report.tcl | grep -v '^\[INFO' | tee $(REPORTS)/area.txt

# Placed timing in functional mode
timing-report:
	TIMING_ODB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/xeng_func.sdc SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(OPENROAD) scripts/report_timing.tcl | grep -v '^\[INFO' | tee $(REPORTS)/timing_func.txt

# Sign-off's early checks on the placed database, in this flow's own folder
early:
	signoff run signoff/xeng.toml -j $(THREADS) --early $(PLACED) --out $(WORK)/signoff-early

# CI runs synthesis through global placement and the checks on it.
ci-flow: global-place
	$(MAKE) --no-print-directory check-floorplan area-report early scan-shift

# Antennas in a revision's final GDS by the kit's deck made strict
# (scripts/antenna_strict.sh), and the same check on a drawn layout that it
# must fail (scripts/antenna_strict_selftest.sh)
ANTENNA_GDS ?= $(RESULTS_ECO)/6_final.gds
ANTENNA_THREADS ?= 2
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) xeng $(WORK)/antenna-strict $(ANTENNA_THREADS)

antenna-strict-selftest:
	scripts/antenna_strict_selftest.sh build/antenna-selftest

# Layout picture for the documents
LAYOUT_DB ?= $(RESULTS)/3_place.odb
LAYOUT_PNG ?= doc/layout.png
layout-image:
	@mkdir -p $(REPORTS)
	LAYOUT_ODB=$(LAYOUT_DB) LAYOUT_BOXES=$(REPORTS)/layout_boxes.txt $(OPENROAD) scripts/layout_dump.tcl
	klayout -zz -rd boxes=$(REPORTS)/layout_boxes.txt -rd png=$(LAYOUT_PNG) -r scripts/layout_image.py

# Project checks
model-check:
	python3 model/check_model.py

fourstate:
	scripts/fourstate.sh build/fourstate

# Flush a pattern through every chain of a database (default: global placement)
SCAN_DB ?= $(PLACED)
scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(LOGS)/3_1_place_gp_skip_io.log $(WORK)/scan-shift

# The whole sign-off: the level rebuilt to GDS, the command's whole run and
# the project's own checks (scripts/make_signoff.sh)
# Both revisions: the base's floorplan and global placement first, since the
# blanking revision starts from them, then both flows side by side, then each revision's
# sign-off and project checks in turn. It fails where either fails.
# The revision runs on 7 threads beside the base's 8. Its placement does
# not depend on the count (run 17's on 6 and trial 19's on 3, 4 and 8 gave
# the same cells at the same places), but the count is pinned all the same.
BLANK_THREADS ?= 7
signoff:
	$(MAKE) --no-print-directory REV=base global-place
	$(MAKE) --no-print-directory blank-rtl
	@mkdir -p build; failed=0; \
	  $(MAKE) --no-print-directory REV=blank THREADS=$(BLANK_THREADS) gds > build/flow-blank.log 2>&1 & blank=$$!; \
	  if $(MAKE) --no-print-directory REV=base gds; then \
	    scripts/make_signoff.sh build/flow-lanes$(LANES) $(THREADS) signoff/xeng.toml || failed=1; \
	    $(MAKE) --no-print-directory REV=base views || failed=1; \
	  else echo "make signoff: the base's flow failed"; failed=1; fi; \
	  if wait $$blank; then \
	    scripts/make_signoff.sh build/flow-blank $(THREADS) signoff/xeng-blank.toml || failed=1; \
	    $(MAKE) --no-print-directory REV=blank views || failed=1; \
	  else tail -20 build/flow-blank.log; echo "make signoff: the blanking revision's flow failed (build/flow-blank.log)"; failed=1; fi; \
	  exit $$failed

# One revision's sign-off and project checks on what is built
signoff-rev: gds
	scripts/make_signoff.sh $(WORK) $(THREADS) $(SIGNOFF_TOML)

# Clock tree slew in both modes at the three corners of a database, and the
# SRAM offset, skew and insertion; the offset range is checked at slow in
# functional mode
CLOCK_DB ?= $(RESULTS)/4_cts.odb
clock-report:
	@mkdir -p $(REPORTS)
	@failed=0; \
	for m in func shift; do for c in slow typ fast; do \
	  case $$c in slow) l="$(SLOW_LIBS)";; typ) l="$(TYP_LIBS)";; fast) l="$(FAST_LIBS)";; esac; \
	  r=$(REPORTS)/clock_$$c.txt; [ $$m = func ] || r=$(REPORTS)/clock_$${m}_$$c.txt; \
	  CLOCK_ODB=$(CLOCK_DB) CLOCK_SDC=constraints/xeng_$$m.sdc CLOCK_CORNER=$$c CLOCK_LIBS="$$l" \
	    CLOCK_CHECK=$$([ $$m$$c = funcslow ] && echo 1 || echo 0) OFFSET_MIN=0.4 OFFSET_MAX=0.7 SRAM_SPREAD_MAX=0.1 \
	    $(OPENROAD) scripts/clock_report.tcl | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $$r; \
	  tail -1 $$r | grep -q '^clock_report: pass' || failed=1; \
	done; done; \
	exit $$failed

# The slew check must fail on the same tree with one clock buffer weakened,
# and name that buffer's net as the worst, so that a tree which already
# fails cannot pass this test for it
clock-report-selftest:
	@mkdir -p $(REPORTS)
	@r=$(REPORTS)/clock_selftest.txt; \
	CLOCK_ODB=$(CLOCK_DB) CLOCK_SDC=constraints/xeng_func.sdc CLOCK_CORNER=slow CLOCK_LIBS="$(SLOW_LIBS)" CLOCK_WEAKEN=1 \
	  $(OPENROAD) scripts/clock_report.tcl > $$r 2>&1; \
	grep '^clock_report:' $$r; \
	net=$$(sed -n 's/^clock_report: .* weakened to .* on net \([^ ]*\) .*/\1/p' $$r); \
	[ -n "$$net" ] && grep '^clock_report: FAIL' $$r | grep -qF "slew, worst" && grep '^clock_report: FAIL' $$r | grep -qF "(net $$net)" \
	  || { echo "clock-report-selftest: FAIL the weakened buffer's net was not reported"; exit 1; }; \
	echo "clock-report-selftest: pass"

# CI: the bench, its mutants and coverage on six threads beside the flow on eight
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# The blanking revision's lock, design, bench and mutants follow the base's
# in the same background job
BLANK_CHECKS := lock,design,bench,mutants

ci:
	@mkdir -p build
	{ signoff run signoff/xeng.toml -j 6 --only $(FUNCTION_CHECKS) --out build/ci-function > build/ci-function.log 2>&1; \
	  $(MAKE) --no-print-directory blank-rtl > build/ci-blank.log 2>&1 && \
	  signoff run signoff/xeng-blank.toml -j 6 --only $(BLANK_CHECKS) --out build/ci-blank >> build/ci-blank.log 2>&1; } & echo $$! > build/ci-function.pid
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory fourstate
	scripts/open_nets_selftest.sh
	$(MAKE) --no-print-directory antenna-strict-selftest
	$(MAKE) --no-print-directory ci-flow THREADS=8
	@pid=$$(cat build/ci-function.pid); \
	  while kill -0 $$pid 2>/dev/null; do sleep 5; done; \
	  cat build/ci-function.log; \
	  grep -q "^SIGNOFF PARTIAL" build/ci-function.log || { echo "CI: function checks failed"; exit 1; }; \
	  cat build/ci-blank.log; \
	  grep -q "^SIGNOFF PARTIAL" build/ci-blank.log || { echo "CI: the blanking revision's function checks failed"; exit 1; }
	@echo "CI: pass"

# Sign-off's power sources from the floorplan's straps (paste into the
# [power] table of signoff/xeng.toml)
power-sources:
	POWER_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components'

# Hand-off views of a revision's final database, with the SPEF of its
# whole sign-off run (scripts/write_views.sh)
VIEWS_ODB      ?= $(RESULTS_ECO)/6_final.odb
VIEWS_SPEF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_TOML)))/parasitics
VIEWS_OUT      ?= $(WORK)/views
views:
	SLOW_LIBS="$(SLOW_LIBS)" TYP_LIBS="$(TYP_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  scripts/write_views.sh $(VIEWS_ODB) $(VIEWS_SPEF_DIR) $(VIEWS_OUT) $(THREADS)

# Macro placement and power grid of the blanking revision against the
# base's final layout (scripts/check_frozen.tcl)
FROZEN_BASE ?= $(CURDIR)/build/flow-lanes$(LANES)/results/ihp-sg13g2/xeng/eco/6_final.odb
FROZEN_REV  ?= $(RESULTS_ECO)/6_final.odb
check-frozen:
	@mkdir -p $(REPORTS)
	FROZEN_BASE=$(FROZEN_BASE) FROZEN_REV=$(FROZEN_REV) $(OPENROAD) scripts/check_frozen.tcl \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(REPORTS)/check_frozen.txt
	@tail -1 $(REPORTS)/check_frozen.txt | grep -q '^check_frozen: pass'

# The check must fail on the base with one SRAM moved by one site, and name
# that SRAM alone
check-frozen-selftest:
	@mkdir -p $(REPORTS) $(WORK)/frozen-selftest
	@r=$(REPORTS)/check_frozen_selftest.txt; moved=$(WORK)/frozen-selftest/moved.odb; \
	FROZEN_BASE=$(FROZEN_BASE) FROZEN_MOVE=$$moved $(OPENROAD) scripts/check_frozen.tcl > $$r 2>&1; \
	macro=$$(sed -n 's/^check_frozen: moved \([^ ]*\) by one site.*/\1/p' $$r); \
	[ -n "$$macro" ] || { tail -1 $$r; echo "check-frozen-selftest: FAIL no SRAM was moved"; exit 1; }; \
	FROZEN_BASE=$(FROZEN_BASE) FROZEN_REV=$$moved $(OPENROAD) scripts/check_frozen.tcl >> $$r 2>&1; status=$$?; \
	rm -f $$moved; \
	tail -1 $$r; \
	[ $$status -ne 0 ] && tail -1 $$r | grep -qF "check_frozen: FAIL 1 difference in macros, first: macro $$macro:" \
	  || { echo "check-frozen-selftest: FAIL the moved SRAM $$macro was not reported alone"; exit 1; }; \
	echo "check-frozen-selftest: pass"

# Blanking revision
# The base's sources are copied into build/blank and eco/ is applied there:
# each *.patch with patch -p1 and no fuzz, and every other file of eco/ as a
# new file at its own path. design.json's paths then name the copy.
BLANK := build/blank

.PHONY: blank-rtl
blank-rtl:
	rm -rf $(BLANK)
	mkdir -p $(BLANK)
	cp -r rtl tb model tests design.json $(BLANK)/
	@cd eco && find . -type f ! -name '*.patch' | sort | while read -r file; do \
	  [ ! -e "../$(BLANK)/$$file" ] || { echo "blank-rtl: eco/$${file#./} would replace a base file"; exit 1; }; \
	  mkdir -p "../$(BLANK)/$$(dirname "$$file")" && cp "$$file" "../$(BLANK)/$$file" && echo "blank-rtl: added $${file#./}"; \
	done
	@for patch in $(sort $(wildcard eco/*.patch)); do \
	  out=$$(patch -d $(BLANK) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch 2>&1) \
	    || { echo "$$out"; echo "blank-rtl: FAIL $$patch does not apply"; exit 1; }; \
	  echo "blank-rtl: applied $$patch"; \
	done
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(BLANK)/\1/#' $(BLANK)/design.json
