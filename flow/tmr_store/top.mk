# Block top tmr_store, included by the root Makefile

TOP_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow
REV ?= base

TOP_WORK = $(PROJECT_ROOT)/build/$(REV)/tmr_store
PARTITION_WORK = $(PROJECT_ROOT)/build/$(REV)/tmr_partition
TMR_PARTITION_LEF ?= $(PARTITION_WORK)/results/tmr_partition.lef
TMR_PARTITION_VIEWS ?= $(PARTITION_WORK)/views
# The partition's last stage in each revision: in the warning revision the SLVT swaps, the
# slew repair and the useful-skew stage follow the hold ECO (eco/warn.mk)
PARTITION_STAGE_base = 7_eco
PARTITION_STAGE_warn = 7_skew
PARTITION_STAGE = $(PARTITION_STAGE_$(REV))
TMR_PARTITION_GDS ?= $(PARTITION_WORK)/results/$(PARTITION_STAGE).gds
# The partition comes from its views. Its own RTL is left out, because the front end would
# hand its generate variables to the black box as parameters. The warning revision reads
# the patched copy that make warn-sources writes.
TOP_DESIGN_base = designs/tmr_store.json
TOP_DESIGN_warn = designs/tmr_store_warn.json
TMR_STORE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.endswith("/tmr_partition.sv")))' $(PROJECT_ROOT)/$(TOP_DESIGN_$(REV))))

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

# The views that the clock tree builder reads (see flow/tmr_store/cts_views.py). The base
# keeps the views as written, which its signed-off tree was built on (run t13: the view's
# clock tree path 36 ps after its port registers' median at SS). In the warning revision
# the path stands 84 ps after that median, and the copies give the median.
TOP_CTS_VIEWS_base = $(TMR_PARTITION_VIEWS)
TOP_CTS_VIEWS_warn = $(TOP_WORK)/cts_views
TOP_CTS_VIEWS = $(TOP_CTS_VIEWS_$(REV))

tmr_store-cts: tmr_store-place
	$(if $(filter-out $(TMR_PARTITION_VIEWS),$(TOP_CTS_VIEWS)),python3 $(PROJECT_ROOT)/$(TOP_FLOW)/cts_views.py $(TMR_PARTITION_VIEWS) $(TOP_CTS_VIEWS))
	$(TOP_ORFS) TMR_PARTITION_VIEWS=$(TOP_CTS_VIEWS) cts

# Global and detailed routing run on TOP_ROUTE_CORES threads, pinned so that runs repeat
TOP_ROUTE_CORES = 12

# A top's detailed route peaks at 25 GB in its last passes (30 GB in tw7's first try, which the
# kernel's out-of-memory killer ended beside a make signoff's partitions), and a pass of the
# routing repair at 16.5 GB, on a machine of 47 GB. make signoff builds both revisions' tops
# side by side, so these steps take a lock in the build folder and run one at a time.
TOP_ROUTE_LOCK = flock $(PROJECT_ROOT)/build/.top_route.lock

tmr_store-grt: tmr_store-cts
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) grt

tmr_store-route: tmr_store-grt
	$(TOP_ROUTE_LOCK) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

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
# the revision's last stage where it exists (the warn partition's stages do not sort by
# name: 7_slew follows 7_vt1), else the latest database, as in CI's placed partition
PARTITION_ODB ?= $(firstword $(wildcard $(PARTITION_WORK)/results/$(PARTITION_STAGE).odb) \
	$(lastword $(sort $(filter-out %-failed.odb,$(wildcard $(PARTITION_WORK)/results/[2-7]_*.odb)))))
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
		VIEW_LEF=$(TMR_PARTITION_LEF) \
		VIEW_PORT_FLOPS=$(TMR_PARTITION_VIEWS)/tmr_partition_$(word 1,$(subst :, ,$(pair)))_port_flops.txt &&) true
	@for file in $(TOP_VIEWS); do test -s $$file || { echo "missing $$file" >&2; exit 1; }; done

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
# nets that the router's own checker marks on 7_trim are routed again
.PHONY: tmr_store-route-fix

# One repair pass: stage read, stage written, markers it may leave, router passes at most,
# the router's report of the pass before (see ROUTE_FIX_BEFORE in eco_route.tcl), and
# other settings of eco_route.tcl.
# A session that stops on a pin without an access point has written the pin's net to the
# pass's stuck file, and make runs it again in a new session (flow/tmr_store/eco_route.tcl).
define top_route_pass
	rm -f $(TOP_WORK)/results/$(2).* $(TOP_WORK)/results/$(2)_stuck.txt $(TOP_WORK)/reports/$(2)_drc.rpt
	for attempt in 1 2 3 4 5 6; do \
		$(TOP_ROUTE_LOCK) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_route.tcl \
			RUN_LOG_NAME_STEM=$(2) ROUTE_FIX_FROM=$(1) ROUTE_FIX_TO=$(2) ROUTE_FIX_STUCK=$(TOP_WORK)/results/$(2)_stuck.txt \
			ROUTE_FIX_LEAVE=$(3) $(if $(4),ROUTE_FIX_PASSES=$(4)) $(if $(5),ROUTE_FIX_BEFORE=$(5)) $(6) && break; \
		grep -q 'FLW-0875' $(TOP_WORK)/logs/$(2).log || exit 1; \
		test $$attempt -lt 6 || exit 1; \
	done
	@test -s $(TOP_WORK)/results/$(2).odb && test -s $(TOP_WORK)/results/$(2).v && test -s $(TOP_WORK)/results/$(2).spef
	grep -E '^ROUTE:|FLW-087[1-9]|FLW-0906' $(TOP_WORK)/logs/$(2).log
endef

# The first pass may leave a few markers after 20 router passes (the base's cleared after 9,
# the warn top's stood at two from the 13th to the 40th). The second writes the first one's
# database unchanged when it left none (the base); otherwise it starts a new session on it,
# moves the cells of the pins at those markers that touch a supply's vias (warn top tw4: one
# stood through the second pass's 48 router passes), and must leave none.
TOP_ROUTE_LEAVE = 10
TOP_ROUTE_PASSES = 20

tmr_store-route-fix:
	@test -s $(TOP_WORK)/results/7_trim.odb || { echo "missing $(TOP_WORK)/results/7_trim.odb" >&2; exit 1; }
	rm -f $(TOP_WORK)/results/7_route.*
	$(call top_route_pass,7_trim,7_route_pass1,$(TOP_ROUTE_LEAVE),$(TOP_ROUTE_PASSES))
	$(call top_route_pass,7_route_pass1,7_route,0,,$(TOP_WORK)/reports/7_route_pass1_drc.rpt)

# Port skew on the routed top (see flow/tmr_store/eco_skew.tcl), 7_route to 7_skew: the late
# port registers in sign-off's extraction of 7_route at SS, functional mode, get the LVT cells
# of their clock paths made SLVT. The limit is 5% of the period, 47.06 ps; the target leaves 7
# ps of that for the difference between this estimate and sign-off's own session.
TOP_SKEW_TARGET = 40
TOP_SKEW_CONE = 100
.PHONY: tmr_store-skew

tmr_store-skew:
	@test -s $(TOP_WORK)/results/7_route.odb || { echo "missing $(TOP_WORK)/results/7_route.odb" >&2; exit 1; }
	@test -s $(TOP_VT_PARASITICS)/SS.spef || { echo "missing $(TOP_VT_PARASITICS)/SS.spef" >&2; exit 1; }
	rm -f $(TOP_WORK)/results/7_skew.*
	$(TOP_ORFS) run CORNER=WC ASAP7_USE_VT="$(TOP_GDS_VT)" RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_skew.tcl \
		RUN_LOG_NAME_STEM=7_skew SKEW_FROM=7_route SKEW_SPEF=$(TOP_VT_PARASITICS)/SS.spef \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/func.sdc SKEW_TARGET=$(TOP_SKEW_TARGET) SKEW_CONE=$(TOP_SKEW_CONE) \
		SKEW_HELD="core_clk apb_pclk scan_en"
	@test -s $(TOP_WORK)/results/7_skew.odb && test -s $(TOP_WORK)/results/7_skew.v && test -s $(TOP_WORK)/results/7_skew.spef
	grep -E '^SKEW:|FLW-08(28|29)' $(TOP_WORK)/logs/7_skew.log

# Slew repair on the routed top (see flow/common/eco_slew.tcl), 7_skew to 7_slew: a pin
# over its slew limit in sign-off's extraction of 7_route at SS, functional mode, gets the
# driver of its net replaced by a larger one that brings it under TOP_SLEW_TARGET ps, and the
# driver's nets are routed again. The limit is 320 ps.
TOP_SLEW_TARGET = 300
.PHONY: tmr_store-slew

tmr_store-slew:
	@test -s $(TOP_WORK)/results/7_skew.odb || { echo "missing $(TOP_WORK)/results/7_skew.odb" >&2; exit 1; }
	@test -s $(TOP_VT_PARASITICS)/SS.spef || { echo "missing $(TOP_VT_PARASITICS)/SS.spef" >&2; exit 1; }
	rm -f $(TOP_WORK)/results/7_slew.*
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) run CORNER=WC ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=7_slew \
		SLEW_FROM=7_skew SLEW_SPEF=$(TOP_VT_PARASITICS)/SS.spef \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/func.sdc SLEW_TARGET=$(TOP_SLEW_TARGET)
	@test -s $(TOP_WORK)/results/7_slew.odb && test -s $(TOP_WORK)/results/7_slew.v && test -s $(TOP_WORK)/results/7_slew.spef
	grep -E '^SLEW:|FLW-079[7-9]' $(TOP_WORK)/logs/7_slew.log

# Threshold-voltage swaps on the routed top (see flow/tmr_store/eco_vt.tcl), 7_slew to 7_vt:
# sign-off's extraction of 7_route (7_skew has the same wires, and 7_slew all but the few that
# its stage routes again), a survey of each mode at FF and
# then at SS, one corner a session, then the swaps. Hold endpoints under TOP_VT_HOLD_MARGIN ps get one LVT cell of
# their path made RVT where it has TOP_VT_SETUP_NEED ps of setup slack at SS.
TOP_VT_WORK = $(TOP_WORK)/vt
TOP_VT_PARASITICS ?= $(TOP_VT_WORK)/signoff/parasitics
TOP_VT_HOLD_MARGIN = 2
TOP_VT_SETUP_NEED = 60
TOP_VT_SURVEYS = func:BC:FF shift:BC:FF func:WC:SS shift:WC:SS
TOP_VT_FILES = $(foreach survey,$(TOP_VT_SURVEYS),$(TOP_VT_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt)
# An SS survey measures the setup slack of the cells that the surveys before it name
TOP_VT_BEFORE_func_SS = func_FF shift_FF
TOP_VT_BEFORE_shift_SS = func_FF shift_FF func_SS
.PHONY: tmr_store-vt-parasitics tmr_store-vt

tmr_store-vt-parasitics:
	cd $(PROJECT_ROOT) && signoff run signoff/tmr_store.toml -D rev=$(REV) -D stage=7_route -j $(TOP_ROUTE_CORES) \
		--only parasitics --out $(TOP_VT_WORK)/signoff

tmr_store-vt:
	@test -s $(TOP_WORK)/results/$(TOP_VT_FROM).odb || { echo "missing $(TOP_WORK)/results/$(TOP_VT_FROM).odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(TOP_VT_PARASITICS)/$$corner.spef || { echo "missing $(TOP_VT_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(TOP_VT_WORK)
	rm -f $(TOP_VT_WORK)/*.txt $(TOP_WORK)/results/7_vt.*
	$(foreach survey,$(TOP_VT_SURVEYS),$(TOP_ORFS) run CORNER=$(word 2,$(subst :, ,$(survey))) ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/vt_survey.tcl \
		RUN_LOG_NAME_STEM=7_vt_survey_$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))) \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/$(word 1,$(subst :, ,$(survey))).sdc \
		VT_FROM=$(TOP_VT_FROM) VT_SPEF=$(TOP_VT_PARASITICS)/$(word 3,$(subst :, ,$(survey))).spef \
		VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN) VT_OUT=$(TOP_VT_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt \
		$(if $(filter %:SS,$(survey)),VT_CANDIDATES="$(foreach before,$(TOP_VT_BEFORE_$(word 1,$(subst :, ,$(survey)))_SS),$(TOP_VT_WORK)/$(before).txt)") &&) true
	$(TOP_ORFS) run ASAP7_USE_VT="$(TOP_GDS_VT)" RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_vt.tcl RUN_LOG_NAME_STEM=7_vt \
		VT_FROM=$(TOP_VT_FROM) VT_SURVEYS="$(TOP_VT_FILES)" VT_SETUP_NEED=$(TOP_VT_SETUP_NEED) VT_HOLD_MARGIN=$(TOP_VT_HOLD_MARGIN)
	@test -s $(TOP_WORK)/results/7_vt.odb && test -s $(TOP_WORK)/results/7_vt.v && test -s $(TOP_WORK)/results/7_vt.spef
	grep -E '^VT:|FLW-0859' $(TOP_WORK)/logs/7_vt.log

# The stage read by the Vt stage
TOP_VT_FROM = 7_slew

# Hold buffers on the routed top (see flow/tmr_store/eco_hold_buffers.tcl), 7_vt to 7_hold:
# a survey of each mode at FF on 7_vt, on the extraction that the Vt stage read, then a
# chain of buffers at each endpoint still under TOP_HOLD_MARGIN ps that has TOP_HOLD_SETUP_NEED
# ps of setup slack at SS for each of them, and a routing pass of
# eco_route.tcl on the new cells' nets alone, whose session reads the three flavours (the
# fill after the route needs SLVT fillers beside the skew stage's SLVT cells: DPL-0050 in
# tw6's first try). With no endpoint under the margin, 7_hold is 7_vt unchanged. A BUFx2 counts 8 ps at FF, under the 10 ps that it adds at the partition.
TOP_HOLD_WORK = $(TOP_WORK)/hold
TOP_HOLD_MARGIN = 3
# at a partition's input pins, where flat timing read tw6's paths up to 23 ps worse than the
# views (see eco_hold_buffers.tcl): the margin and that gap, rounded up
TOP_HOLD_BLOCK_MARGIN = 28
TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_L
TOP_HOLD_BUFFER_DELAY = 8
TOP_HOLD_SETUP_NEED = 25
TOP_HOLD_SURVEYS = func:BC:FF shift:BC:FF
TOP_HOLD_FILES = $(foreach survey,$(TOP_HOLD_SURVEYS),$(TOP_HOLD_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt)
.PHONY: tmr_store-hold

tmr_store-hold:
	@test -s $(TOP_WORK)/results/7_vt.odb || { echo "missing $(TOP_WORK)/results/7_vt.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(TOP_VT_PARASITICS)/$$corner.spef || { echo "missing $(TOP_VT_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(TOP_HOLD_WORK)
	rm -f $(TOP_HOLD_WORK)/*.txt $(TOP_WORK)/results/7_hold_edit.* $(TOP_WORK)/results/7_hold.*
	$(foreach survey,$(TOP_HOLD_SURVEYS),$(TOP_ORFS) run CORNER=$(word 2,$(subst :, ,$(survey))) ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/vt_survey.tcl \
		RUN_LOG_NAME_STEM=7_hold_survey_$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))) \
		REPORT_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/$(word 1,$(subst :, ,$(survey))).sdc \
		VT_FROM=7_vt VT_SPEF=$(TOP_VT_PARASITICS)/$(word 3,$(subst :, ,$(survey))).spef \
		VT_HOLD_MARGIN=$(TOP_HOLD_MARGIN) VT_HOLD_BLOCK_MARGIN=$(TOP_HOLD_BLOCK_MARGIN) \
		VT_OUT=$(TOP_HOLD_WORK)/$(word 1,$(subst :, ,$(survey)))_$(word 3,$(subst :, ,$(survey))).txt &&) true
	$(TOP_ORFS) run CORNER=WC ASAP7_USE_VT="$(TOP_GDS_VT)" RUN_SCRIPT=$(PROJECT_ROOT)/$(TOP_FLOW)/eco_hold_buffers.tcl \
		RUN_LOG_NAME_STEM=7_hold_edit HOLD_FROM=7_vt HOLD_TO=7_hold_edit HOLD_SURVEYS="$(TOP_HOLD_FILES)" \
		HOLD_SPEF=$(TOP_VT_PARASITICS)/SS.spef HOLD_SDC=$(PROJECT_ROOT)/$(TOP_FLOW)/func.sdc HOLD_SETUP_NEED=$(TOP_HOLD_SETUP_NEED) \
		HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_BLOCK_MARGIN=$(TOP_HOLD_BLOCK_MARGIN) HOLD_BUFFER=$(TOP_HOLD_BUFFER) HOLD_BUFFER_DELAY=$(TOP_HOLD_BUFFER_DELAY) \
		HOLD_NETS=$(TOP_WORK)/results/7_hold_edit_nets.txt
	@test -s $(TOP_WORK)/results/7_hold_edit.odb && test -e $(TOP_WORK)/results/7_hold_edit_nets.txt
	grep -E '^HOLD:|FLW-090[3-5]' $(TOP_WORK)/logs/7_hold_edit.log
	$(call top_route_pass,7_hold_edit,7_hold,0,,,ROUTE_FIX_NETS=$(TOP_WORK)/results/7_hold_edit_nets.txt ASAP7_USE_VT="$(TOP_GDS_VT)")

# The sessions after the skew stage read the Liberty of the three flavours, and the GDS merges
# the cells of all three
TOP_GDS_VT = LVT RVT SLVT

# GDS of a post-route stage, streamed from its DEF in a folder of its own
GDS_STAGE ?= 7_hold
GDS_WORK = $(TOP_WORK)/gds_$(GDS_STAGE)
.PHONY: tmr_store-gds

tmr_store-gds:
	@test -s $(TOP_WORK)/results/$(GDS_STAGE).odb || { echo "missing $(TOP_WORK)/results/$(GDS_STAGE).odb" >&2; exit 1; }
	mkdir -p $(GDS_WORK)/logs $(GDS_WORK)/objects
	echo 'read_db $(TOP_WORK)/results/$(GDS_STAGE).odb; write_def $(GDS_WORK)/6_final.def' > $(GDS_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(GDS_WORK)/write_def.tcl > $(GDS_WORK)/logs/write_def.log 2>&1
	$(TOP_ORFS) do-gds ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RESULTS_DIR=$(GDS_WORK) \
		OBJECTS_DIR=$(GDS_WORK)/objects \
		LOG_DIR=$(GDS_WORK)/logs \
		GDS_MERGED_FILE=$(GDS_WORK)/6_1_merged.gds \
		GDS_FINAL_FILE=$(TOP_WORK)/results/$(GDS_STAGE).gds
	@test -s $(TOP_WORK)/results/$(GDS_STAGE).gds
