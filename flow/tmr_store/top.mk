# Block top tmr_store, included by the root Makefile

TOP_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
REV ?= base

TOP_WORK = $(PROJECT_ROOT)/build/$(REV)/tmr_store
PARTITION_WORK = $(PROJECT_ROOT)/build/$(REV)/tmr_partition
TMR_PARTITION_LEF ?= $(PARTITION_WORK)/results/tmr_partition.lef
TMR_PARTITION_VIEWS ?= $(PARTITION_WORK)/views
TMR_PARTITION_GDS ?= $(PARTITION_WORK)/results/7_eco.gds
# The partition comes from its views. Its own RTL is left out, because the front end would
# hand its generate variables to the black box as parameters.
TMR_STORE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("/tmr_partition.sv")))' $(PROJECT_ROOT)/designs/tmr_store.json))

# The platform sets DONT_USE_CELLS itself, so extra entries must come from the command line.
# DFFHQx4 has no scan twin, and RVT cells are read only for the port driver.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_FLOW)/config.mk \
	FLOW_VARIANT=$(REV) \
	WORK_HOME=$(TOP_WORK) \
	RESULTS_DIR=$(TOP_WORK)/results \
	LOG_DIR=$(TOP_WORK)/logs \
	REPORTS_DIR=$(TOP_WORK)/reports \
	OBJECTS_DIR=$(TOP_WORK)/objects \
	NUM_CORES=4 \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	TMR_PARTITION_LEF=$(TMR_PARTITION_LEF) \
	TMR_PARTITION_VIEWS=$(TMR_PARTITION_VIEWS) \
	TMR_PARTITION_GDS=$(TMR_PARTITION_GDS) \
	TMR_STORE_RTL="$(TMR_STORE_RTL)"

TOP_VIEWS = $(TMR_PARTITION_LEF) $(foreach corner,slow fast typical,$(TMR_PARTITION_VIEWS)/tmr_partition_$(corner).lib)

.PHONY: tmr_store-synth tmr_store-floorplan tmr_store-place tmr_store-place-report \
	tmr_store-image tmr_store-check-floorplan tmr_store-early tmr_store-partition-views \
	tmr_store-cts tmr_store-grt tmr_store-route tmr_store-final tmr_store-image-routed tmr_store-report-modes \
	tmr_store-bump-sources

tmr_store-synth: $(TOP_VIEWS)
	$(TOP_ORFS) synth

tmr_store-floorplan: tmr_store-synth
	$(TOP_ORFS) floorplan

tmr_store-place: tmr_store-floorplan
	$(TOP_ORFS) place

tmr_store-cts: tmr_store-place
	$(TOP_ORFS) cts

# Global and detailed routing run on TOP_ROUTE_CORES threads, pinned so that runs repeat
TOP_ROUTE_CORES = 12

tmr_store-grt: tmr_store-cts
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) grt

tmr_store-route: tmr_store-grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

# Fill, final report and GDS, with the partition's own GDS merged in
tmr_store-final: tmr_store-route
	@test -s $(TMR_PARTITION_GDS) || { echo "missing $(TMR_PARTITION_GDS)" >&2; exit 1; }
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) finish

tmr_store-place-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# The pictures need Qt without a display
tmr_store-image:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/save_image.tcl RUN_LOG_NAME_STEM=3_image

tmr_store-image-routed:
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=routed $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/save_image.tcl \
		RUN_LOG_NAME_STEM=6_image

# Setup and hold of each mode at both corners on the final layout, one session a mode
tmr_store-report-modes:
	$(foreach sdc,func shift,$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/report_modes.tcl \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/$(sdc).sdc RUN_LOG_NAME_STEM=6_report_$(sdc) &&) true

# Bump feed points of the IR check, from the power grid
tmr_store-bump-sources:
	python3 $(PROJECT_ROOT)/$(TOP_FLOW)/bump_sources.py --odb $(TOP_WORK)/results/2_floorplan.odb \
		--config $(PROJECT_ROOT)/signoff/tmr_store.toml

tmr_store-check-floorplan:
	python3 $(PROJECT_ROOT)/scripts/check_top_floorplan.py \
		--odb $(TOP_WORK)/results/3_place.odb --config $(PROJECT_ROOT)/$(TOP_FLOW)/config.mk

tmr_store-early: tmr_store-synth
	cd $(PROJECT_ROOT) && signoff run signoff/tmr_store.toml -D rev=$(REV) \
		--early build/$(REV)/tmr_store/results/1_2_yosys.v

# Abstract and timing views of the partition from its latest database, one corner a session,
# with the partition's own libraries (CORNER selects them)
PARTITION_ODB ?= $(lastword $(sort $(filter-out %-failed.odb,$(wildcard $(PARTITION_WORK)/results/[2-7]_*.odb))))
PARTITION_CORNERS = slow:WC fast:BC typical:TC

PARTITION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/tmr_partition/config.mk \
	WORK_HOME=$(PARTITION_WORK) \
	RESULTS_DIR=$(PARTITION_WORK)/results \
	LOG_DIR=$(PARTITION_WORK)/logs \
	REPORTS_DIR=$(PARTITION_WORK)/reports \
	OBJECTS_DIR=$(PARTITION_WORK)/objects \
	NUM_CORES=4

tmr_store-partition-views:
	@test -n "$(PARTITION_ODB)" || { echo "no tmr_partition database under $(PARTITION_WORK)/results" >&2; exit 1; }
	$(foreach pair,$(PARTITION_CORNERS),$(PARTITION_ORFS) run CORNER=$(word 2,$(subst :, ,$(pair))) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/write_views.tcl \
		RUN_LOG_NAME_STEM=partition_view_$(word 1,$(subst :, ,$(pair))) \
		VIEW_ODB=$(PARTITION_ODB) VIEW_SDC=$(PROJECT_ROOT)/flow/tmr_partition/func.sdc VIEW_CELL=tmr_partition \
		VIEW_CORNER=$(word 1,$(subst :, ,$(pair))) VIEW_DIR=$(TMR_PARTITION_VIEWS) \
		VIEW_LEF=$(TMR_PARTITION_LEF) &&) true
	@for file in $(TOP_VIEWS); do test -s $$file || { echo "missing $$file" >&2; exit 1; }; done

# ECO on the routed top, timed on sign-off's own extraction of 6_final, as at the partition
# (see the root Makefile): setup repair, then delay cells in front of the hold endpoints of
# both modes, found by hold_survey.tcl one mode a session. The HB4xp67 delay cell adds
# about 35 ps at FF, and each endpoint takes one per 30 ps of its miss.
TOP_ECO_WORK = $(TOP_WORK)/eco
TOP_ECO_PARASITICS ?= $(TOP_ECO_WORK)/signoff/parasitics
TOP_ECO_CORES = 12
# Clock edits from the sign-off of run t7's 7_via (see flow/tmr_store/eco_clock.tcl)
TOP_ECO_CLOCK_SPLIT = u_expiry_merge.g_buffer[3].credit_q/CLK
TOP_ECO_CLOCK_EARLIER = u_apb_bridge.access_address[1]/CLK

.PHONY: tmr_store-eco-parasitics tmr_store-eco

tmr_store-eco-parasitics:
	cd $(PROJECT_ROOT) && signoff run signoff/tmr_store.toml -D rev=$(REV) -D stage=6_final -j $(TOP_ECO_CORES) \
		--only parasitics --out $(TOP_ECO_WORK)/signoff

tmr_store-eco:
	@test -s $(TOP_WORK)/results/6_final.odb || { echo "missing $(TOP_WORK)/results/6_final.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(TOP_ECO_PARASITICS)/$$corner.spef || { echo "missing $(TOP_ECO_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(TOP_ECO_WORK)/logs $(TOP_ECO_WORK)/objects
	$(foreach mode,func shift,$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/hold_survey.tcl \
		RUN_LOG_NAME_STEM=7_survey_$(mode) REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/$(mode).sdc \
		SURVEY_SPEF_DIR=$(TOP_ECO_PARASITICS) SURVEY_MARGIN=5 SURVEY_OUT=$(TOP_ECO_WORK)/hold_$(mode).txt &&) true
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) run \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_hold.tcl \
		RUN_LOG_NAME_STEM=7_eco \
		ECO_PARASITICS=$(TOP_ECO_PARASITICS) \
		ECO_HOLD_MARGIN=5 \
		ECO_HOLD_BUFFER=HB4xp67_ASAP7_75t_L \
		ECO_BUFFER_DELAY=30 \
		ECO_EXTRA_HOLD=$(TOP_ECO_WORK)/hold_shift.txt \
		ECO_SETUP=1 \
		ECO_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/func.sdc \
		ECO_PRE_TCL=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_clock.tcl \
		ECO_CLOCK_SPLIT='$(TOP_ECO_CLOCK_SPLIT)' \
		ECO_CLOCK_EARLIER='$(TOP_ECO_CLOCK_EARLIER)' \
		ECO_SLEW_MARGIN=20 \
		ECO_NEIGHBOUR_HALO=1.5 \
		ECO_DEF=$(TOP_ECO_WORK)/6_final.def
	$(TOP_ORFS) do-gds \
		RESULTS_DIR=$(TOP_ECO_WORK) \
		OBJECTS_DIR=$(TOP_ECO_WORK)/objects \
		LOG_DIR=$(TOP_ECO_WORK)/logs \
		GDS_MERGED_FILE=$(TOP_ECO_WORK)/6_1_merged.gds \
		GDS_FINAL_FILE=$(TOP_WORK)/results/7_eco.gds
	@test -s $(TOP_WORK)/results/7_eco.odb && test -s $(TOP_WORK)/results/7_eco.gds

# Hold-cell trim of the routed top (see flow/tmr_store/eco_trim.tcl): sign-off's extraction
# of 6_final, a survey of each mode at SS and FF, one corner a session, then 7_trim. The
# first survey lists the setup endpoints of the functional mode under TOP_TRIM_SETUP_MARGIN
# ps at SS with the hold cells on their worst paths; a cell becomes a BUFx4 of its footprint
# where every survey leaves it TOP_TRIM_HOLD_MARGIN ps of hold without its whole delay.
TOP_TRIM_WORK = $(TOP_WORK)/trim
TOP_TRIM_PARASITICS ?= $(TOP_TRIM_WORK)/signoff/parasitics
TOP_TRIM_SETUP_MARGIN = 5
TOP_TRIM_HOLD_MARGIN = 10
TOP_TRIM_SURVEYS = func:WC:SS func:BC:FF shift:WC:SS shift:BC:FF
.PHONY: tmr_store-trim-parasitics tmr_store-trim

tmr_store-trim-parasitics:
	cd $(PROJECT_ROOT) && signoff run signoff/tmr_store.toml -D rev=$(REV) -D stage=6_final -j $(TOP_ROUTE_CORES) \
		--only parasitics --out $(TOP_TRIM_WORK)/signoff

tmr_store-trim:
	@test -s $(TOP_WORK)/results/6_final.odb || { echo "missing $(TOP_WORK)/results/6_final.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(TOP_TRIM_PARASITICS)/$$corner.spef || { echo "missing $(TOP_TRIM_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(TOP_TRIM_WORK)
	rm -f $(TOP_TRIM_WORK)/*.txt $(TOP_WORK)/results/7_trim.*
	$(foreach survey,$(TOP_TRIM_SURVEYS),$(TOP_ORFS) run CORNER=$(word 2,$(subst :, ,$(survey))) \
		RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/trim_survey.tcl \
		RUN_LOG_NAME_STEM=7_trim_survey_$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))) \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/$(word 1,$(subst :, ,$(survey))).sdc \
		TRIM_SPEF=$(TOP_TRIM_PARASITICS)/$(word 3,$(subst :, ,$(survey))).spef \
		TRIM_OUT=$(TOP_TRIM_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt \
		$(if $(filter func:WC:SS,$(survey)),TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN),TRIM_CANDIDATES=$(TOP_TRIM_WORK)/func_SS.txt) &&) true
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_trim.tcl \
		RUN_LOG_NAME_STEM=7_trim \
		TRIM_SURVEYS="$(foreach survey,$(TOP_TRIM_SURVEYS),$(TOP_TRIM_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt)" \
		TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN)
	@test -s $(TOP_WORK)/results/7_trim.odb && test -s $(TOP_WORK)/results/7_trim.v && test -s $(TOP_WORK)/results/7_trim.spef
	grep -E '^TRIM:|FLW-085[5-7]' $(TOP_WORK)/logs/7_trim.log

# Routing repair on the routed top (see flow/tmr_store/eco_route.tcl), 7_trim to 7_route: the
# nets of the sign-off 'routing' items of run t11's 7_via (flow and trim of the same
# commits) are routed again, net15325 (M3 spacing to VSS, left by the flow's router) and
# _07694_ and net15370 (M3 corner spacing)
TOP_ROUTE_FIX_NETS = net15325 _07694_ net15370
.PHONY: tmr_store-route-fix

tmr_store-route-fix:
	@test -s $(TOP_WORK)/results/7_trim.odb || { echo "missing $(TOP_WORK)/results/7_trim.odb" >&2; exit 1; }
	rm -f $(TOP_WORK)/results/7_route.*
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_route.tcl \
		RUN_LOG_NAME_STEM=7_route ROUTE_FIX_FROM=7_trim ROUTE_FIX_NETS='$(TOP_ROUTE_FIX_NETS)'
	@test -s $(TOP_WORK)/results/7_route.odb && test -s $(TOP_WORK)/results/7_route.v && test -s $(TOP_WORK)/results/7_route.spef
	grep -E '^ROUTE:|FLW-087[78]' $(TOP_WORK)/logs/7_route.log

# Threshold-voltage swaps on the routed top (see flow/tmr_store/eco_vt.tcl), 7_route to 7_vt,
# named from the sign-off of run t11's 7_via (flow and trim of the same commits): the clock
# leaves of the 27 registers of the last bus stage that stood 0.9 ps over the port skew
# limit at SS become SLVT, and the cell that drives the one endpoint under the hold limit
# at FF (u_apb_bridge.hold_data[16], -0.5 ps, 408 ps of setup slack) becomes RVT. So do
# cells on the four scan_in paths that flat timing (make checks) read under the hold limit
# on the same run, up to -20.7 ps at SS in the shift mode, where sign-off read them at
# +3.7 ps and more, each with over 1.3 ns of setup slack: scan_in[1] (hold15671, input1290,
# place15313), scan_in[2] (hold16538, input1291), scan_in[3] (hold16518) and scan_in[7]
# (input1296).
TOP_VT_FASTER = clkbuf_leaf_33_core_clk_regs clkbuf_leaf_15_core_clk_regs
TOP_VT_SLOWER = _17727_ hold15671 input1290 place15313 hold16538 input1291 hold16518 input1296
# The swaps' session reads the Liberty of all three flavours, and the GDS of a stage after
# them merges the cells of all three
TOP_GDS_VT = LVT RVT SLVT
.PHONY: tmr_store-vt

tmr_store-vt:
	@test -s $(TOP_WORK)/results/7_route.odb || { echo "missing $(TOP_WORK)/results/7_route.odb" >&2; exit 1; }
	rm -f $(TOP_WORK)/results/7_vt.*
	$(TOP_ORFS) run ASAP7_USE_VT="$(TOP_GDS_VT)" RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=7_vt \
		VT_FROM=7_route VT_FASTER='$(TOP_VT_FASTER)' VT_SLOWER='$(TOP_VT_SLOWER)'
	@test -s $(TOP_WORK)/results/7_vt.odb && test -s $(TOP_WORK)/results/7_vt.v && test -s $(TOP_WORK)/results/7_vt.spef
	grep -E '^VT:|FLW-0859' $(TOP_WORK)/logs/7_vt.log

# Supply via arrays respaced on a routed database (see via_fix.tcl), written as a new stage
# with its GDS: by default the ECO's database in place, or VIA_FIX_FROM=6_final
# VIA_FIX_TO=7_via for the flow's own
VIA_FIX_FROM ?= 7_eco
VIA_FIX_TO ?= 7_eco
VIA_FIX_WORK = $(TOP_WORK)/via_$(VIA_FIX_TO)
.PHONY: tmr_store-via-fix

tmr_store-via-fix:
	@test -s $(TOP_WORK)/results/$(VIA_FIX_FROM).odb || { echo "missing $(TOP_WORK)/results/$(VIA_FIX_FROM).odb" >&2; exit 1; }
	mkdir -p $(VIA_FIX_WORK)/logs $(VIA_FIX_WORK)/objects
	$(if $(filter $(VIA_FIX_FROM),$(VIA_FIX_TO)),true,cp $(TOP_WORK)/results/$(VIA_FIX_FROM).odb $(TOP_WORK)/results/$(VIA_FIX_TO).odb)
	$(if $(filter $(VIA_FIX_FROM),$(VIA_FIX_TO)),true,cp $(TOP_WORK)/results/$(VIA_FIX_FROM).v $(TOP_WORK)/results/$(VIA_FIX_TO).v)
	$(if $(filter $(VIA_FIX_FROM),$(VIA_FIX_TO)),true,cp $(TOP_WORK)/results/$(VIA_FIX_FROM).spef $(TOP_WORK)/results/$(VIA_FIX_TO).spef)
	VIA_FIX_ODB=$(TOP_WORK)/results/$(VIA_FIX_TO).odb VIA_FIX_DEF=$(VIA_FIX_WORK)/6_final.def VIA_FIX_LAYERS="V6 48" \
		timeout 1200 openroad -no_init -no_splash -exit $(PROJECT_ROOT)/$(TOP_FLOW)/via_fix.tcl \
		> $(VIA_FIX_WORK)/logs/via_fix.log 2>&1 || { tail -20 $(VIA_FIX_WORK)/logs/via_fix.log; exit 1; }
	grep -E '^(FIX|\[INFO FLW-0897)' $(VIA_FIX_WORK)/logs/via_fix.log
	$(TOP_ORFS) do-gds ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RESULTS_DIR=$(VIA_FIX_WORK) \
		OBJECTS_DIR=$(VIA_FIX_WORK)/objects \
		LOG_DIR=$(VIA_FIX_WORK)/logs \
		GDS_MERGED_FILE=$(VIA_FIX_WORK)/6_1_merged.gds \
		GDS_FINAL_FILE=$(TOP_WORK)/results/$(VIA_FIX_TO).gds
	@test -s $(TOP_WORK)/results/$(VIA_FIX_TO).gds
