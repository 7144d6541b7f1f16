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
