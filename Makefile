# Fenghuang-TMR build

REV ?= base
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# tmr_partition
PARTITION_BUILD ?= $(CURDIR)/build/$(REV)/tmr_partition
PARTITION_RESULTS = $(PARTITION_BUILD)/results

# The platform sets DONT_USE_CELLS with '=', so only the command line can add
# to it. DFFHQx4 has no scan twin, and RVT cells are read only for the port driver.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS_PARTITION = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tmr_partition/config.mk \
	WORK_HOME=$(PARTITION_BUILD) \
	RESULTS_DIR=$(PARTITION_RESULTS) \
	LOG_DIR=$(PARTITION_BUILD)/logs \
	REPORTS_DIR=$(PARTITION_BUILD)/reports \
	OBJECTS_DIR=$(PARTITION_BUILD)/objects \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(PARTITION_DONT_USE)"

# The register file's view with the specification's power, copied from the kit's
PARTITION_MEMORY_LIB = $(PARTITION_BUILD)/memory/fakeregfile_64x64.lib

# The routing stages run on 8 threads, the others on NUM_CORES.
ROUTE_CORES = 8

.PHONY: synth-partition floorplan-partition place-partition timing-partition \
	check-partition early-partition image-partition clean-partition \
	cts-partition grt-partition route-partition finish-partition \
	image-partition-routed signoff-partition

$(PARTITION_MEMORY_LIB): flow/common/scale_memory_power.py
	mkdir -p $(dir $@)
	python3 flow/common/scale_memory_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@ \
		--frequency-ghz 1.0625 --power-mw 1.5

synth-partition: $(PARTITION_MEMORY_LIB)
	$(ORFS_PARTITION) synth

floorplan-partition: $(PARTITION_MEMORY_LIB)
	$(ORFS_PARTITION) floorplan

place-partition: $(PARTITION_MEMORY_LIB)
	$(ORFS_PARTITION) place

cts-partition: place-partition
	$(ORFS_PARTITION) cts

grt-partition: cts-partition
	$(ORFS_PARTITION) NUM_CORES=$(ROUTE_CORES) grt

route-partition: grt-partition
	$(ORFS_PARTITION) NUM_CORES=$(ROUTE_CORES) route

# fill, final report with extracted parasitics, GDS
finish-partition: route-partition
	$(ORFS_PARTITION) NUM_CORES=$(ROUTE_CORES) finish

signoff-partition:
	signoff run signoff/tmr_partition.toml -D rev=$(REV) -j $(ROUTE_CORES)

timing-partition: $(PARTITION_MEMORY_LIB)
	$(ORFS_PARTITION) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/report_setup.tcl \
		SETUP_REPORT_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb \
		SETUP_REPORT_DIR=$(PARTITION_BUILD)/reports \
		RUN_LOG_NAME_STEM=setup_slow

check-partition: $(PARTITION_MEMORY_LIB)
	$(ORFS_PARTITION) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
		CHECK_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb \
		RUN_LOG_NAME_STEM=check_floorplan

early-partition:
	signoff run signoff/tmr_partition.toml -D rev=$(REV) -j $(NUM_CORES) \
		--early $(PARTITION_RESULTS)/3_3_place_gp.odb

image-partition:
	IMAGE_ODB=$(PARTITION_RESULTS)/3_5_place_dp.odb IMAGE_FILE=$(PARTITION_BUILD)/tmr_partition_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/common/save_image.tcl

image-partition-routed:
	IMAGE_ODB=$(PARTITION_RESULTS)/6_final.odb IMAGE_FILE=$(PARTITION_BUILD)/tmr_partition_routed.png IMAGE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/common/save_image.tcl

clean-partition:
	rm -rf $(PARTITION_BUILD)

# Hold ECO on the routed partition, timed on the parasitics that sign-off
# extracted from 6_final. The GDS step of the flow streams the new database
# from a folder of its own, whose DEF it must find as 6_final.def.
ECO_WORK = $(PARTITION_BUILD)/eco

# The GDS of an ECO stage: the flow's command, the stage's work folder, which holds the
# stage's DEF as 6_final.def, and the GDS written
define eco_gds
	$(1) do-gds \
		RESULTS_DIR=$(2) \
		OBJECTS_DIR=$(2)/objects \
		LOG_DIR=$(2)/logs \
		GDS_MERGED_FILE=$(2)/6_1_merged.gds \
		GDS_FINAL_FILE=$(3)
endef
ECO_PARASITICS ?= $(ECO_WORK)/signoff/parasitics
ECO_CORES = 6

.PHONY: eco-partition eco-parasitics-partition

# sign-off's own extraction of the routed database before the ECO
eco-parasitics-partition:
	signoff run signoff/tmr_partition.toml -D rev=$(REV) -D stage=6_final -j $(ECO_CORES) \
		--only parasitics --out $(ECO_WORK)/signoff

eco-partition: $(PARTITION_MEMORY_LIB)
	@test -s $(PARTITION_RESULTS)/6_final.odb || { echo "missing $(PARTITION_RESULTS)/6_final.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(ECO_PARASITICS)/$$corner.spef || { echo "missing $(ECO_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(ECO_WORK)/logs $(ECO_WORK)/objects
	$(ORFS_PARTITION) NUM_CORES=$(ECO_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl \
		RUN_LOG_NAME_STEM=7_eco \
		ECO_PARASITICS=$(ECO_PARASITICS) \
		ECO_HOLD_MARGIN=5 \
		ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L \
		ECO_DEF=$(ECO_WORK)/6_final.def
	$(call eco_gds,$(ORFS_PARTITION),$(ECO_WORK),$(PARTITION_RESULTS)/7_eco.gds)
	@test -s $(PARTITION_RESULTS)/7_eco.odb && test -s $(PARTITION_RESULTS)/7_eco.gds

# tmr_store
include flow/tmr_store/top.mk
include flow/handoff.mk
include eco/warn.mk

# formal proof and own checks
include formal/formal.mk
include scripts/checks.mk

# Checks on every landing: reference model, bench, coverage and mutants at both
# levels (coverage since the RTL freeze), the partition through placement with
# its floorplan check, early sign-off of both levels, and the bench of the
# warning revision at both levels (eco/warn.mk), and the cases of make signoff's step
# records (tests/cases/signoff_step_cases.sh) and of the shift-hop report
# (tests/cases/shift_hops_cases.sh)
SIGNOFF_CORES ?= 4

.PHONY: ci ci-model ci-function-partition ci-function-store ci-flow ci-steps

ci:
	$(MAKE) --no-print-directory -j 4 ci-model ci-function-partition ci-function-store ci-flow ci-warn ci-steps

ci-steps:
	tests/cases/signoff_step_cases.sh scripts/signoff_step.sh
	tests/cases/shift_hops_cases.sh scripts/report_shift_hops.py

ci-model:
	python3 -m pytest -q model

ci-function-partition:
	signoff run signoff/tmr_partition.toml -D rev=$(REV) -j $(SIGNOFF_CORES) \
		--only lock,design,bench,coverage,mutants --out build/ci/tmr_partition

ci-function-store:
	signoff run signoff/tmr_store.toml -D rev=$(REV) -j $(SIGNOFF_CORES) \
		--only lock,design,bench,coverage,mutants --out build/ci/tmr_store

# The flow's own makefile needs its stages in order, so these run one job at a time.
ci-flow:
	$(MAKE) --no-print-directory -j1 synth-partition
	$(MAKE) --no-print-directory -j1 floorplan-partition
	$(MAKE) --no-print-directory -j1 place-partition
	$(MAKE) --no-print-directory -j1 check-partition
	$(MAKE) --no-print-directory -j1 early-partition
	$(MAKE) --no-print-directory -j1 tmr_store-partition-views
	$(MAKE) --no-print-directory -j1 tmr_store-early

# Every level of both revisions from a clean checkout to GDS, then the sign-off command
# at each level, the project's own checks, the hand-off views and the comparison of the
# two revisions' abstracts. Every step runs even when an earlier one fails (but see the
# tops' sign-offs below), and the target
# fails if any did. Three jobs run at a time, each flow stage alone at its pinned thread
# count. The warning revision's partition starts from the base partition's floorplan, so
# its chain, the longest, runs beside the base's; only its sign-offs wait for the base
# databases that their [frozen] tables start from. A top's sign-off waits for its
# partition's, whose run its levels check reads (and takes the partitions' power from), so
# a partition that fails sign-off leaves its top's sign-off unrun. A revision's hand-off
# writes its partition's timing views again, so it waits for that revision's sign-offs and
# checks.
#
# Each step (a flow stage, a sign-off run, the own checks of a revision, a hand-off) runs
# through scripts/signoff_step.sh, which records the steps that ran to their end in
# build/signoff_steps. The whole run takes longer than one working session, so `make
# signoff` started again in the same checkout at the same commit, with no tracked file
# changed, goes on from the first step that has no record and returns the recorded status
# of the others. SIGNOFF_RESUME=0 runs every step again.
.PHONY: signoff signoff-build signoff-build-floorplan signoff-build-partition signoff-store signoff-own \
	signoff-run-partition signoff-run-store signoff-run-own signoff-run-handoff \
	signoff-build-warn-partition signoff-build-warn-store signoff-run-warn-partition \
	signoff-run-warn-store signoff-run-warn-own signoff-run-warn-handoff signoff-run-revisions

SIGNOFF_JOBS = signoff-run-partition signoff-run-store signoff-run-own signoff-run-handoff \
	signoff-run-warn-partition signoff-run-warn-store signoff-run-warn-own signoff-run-warn-handoff \
	signoff-run-revisions

SIGNOFF_STEPS = $(CURDIR)/build/signoff_steps
SUBMAKE = $(MAKE) --no-print-directory -j1
# $(call signoff_step,NAME,TARGETS AND SETTINGS)
signoff_step = scripts/signoff_step.sh $(SIGNOFF_STEPS) $(1) $(SUBMAKE) $(2)

signoff:
	$(MAKE) --no-print-directory -k -j3 $(SIGNOFF_JOBS)

signoff-run-partition: signoff-build-partition
	$(call signoff_step,base-partition-signoff,signoff-partition)

signoff-run-store: signoff-build signoff-run-partition
	$(call signoff_step,base-store-signoff,signoff-store)

signoff-run-own: signoff-build
	$(call signoff_step,base-own,signoff-own)

signoff-run-handoff: signoff-run-store signoff-run-own
	$(call signoff_step,base-handoff,handoff)

# warning revision
signoff-build-warn-partition: signoff-build-floorplan
	$(foreach step,$(WARN_PARTITION_STEPS),$(call signoff_step,$(step),$(step)) &&) true

signoff-build-warn-store: signoff-build-warn-partition
	$(foreach stage,$(TOP_BUILD_STAGES),$(call signoff_step,warn-$(stage),REV=warn $(stage)) &&) true
	$(call signoff_step,warn-tmr_store-gds,REV=warn tmr_store-gds GDS_STAGE=$(TOP_SIGNOFF_STAGE))

signoff-run-warn-partition: signoff-build-warn-partition signoff-build-partition
	$(call signoff_step,warn-partition-signoff,warn-partition-signoff)

signoff-run-warn-store: signoff-build-warn-store signoff-build signoff-run-warn-partition
	$(call signoff_step,warn-store-signoff,warn-store-signoff)

signoff-run-warn-own: signoff-build-warn-store
	$(call signoff_step,warn-own,REV=warn signoff-own FORMAL_BUILD=$(CURDIR)/build/warn/formal)

signoff-run-warn-handoff: signoff-run-warn-store signoff-run-warn-own signoff-run-warn-partition
	$(call signoff_step,warn-handoff,REV=warn handoff)

signoff-run-revisions: signoff-run-handoff signoff-run-warn-handoff
	$(call signoff_step,check-revisions,check-revisions)

signoff-build-floorplan:
	$(call signoff_step,base-floorplan-partition,floorplan-partition)

signoff-build-partition: signoff-build-floorplan
	$(call signoff_step,base-finish-partition,finish-partition)
	$(call signoff_step,base-eco-parasitics-partition,eco-parasitics-partition)
	$(call signoff_step,base-eco-partition,eco-partition)

# The top's stages in order, for either revision (REV)
TOP_BUILD_STAGES = tmr_store-partition-views tmr_store-final tmr_store-trim-parasitics tmr_store-trim \
	tmr_store-route-fix tmr_store-vt-parasitics tmr_store-skew tmr_store-slew tmr_store-vt tmr_store-hold

signoff-build: signoff-build-partition
	$(foreach stage,$(TOP_BUILD_STAGES),$(call signoff_step,base-$(stage),$(stage)) &&) true
	$(call signoff_step,base-tmr_store-gds,tmr_store-gds GDS_STAGE=$(TOP_SIGNOFF_STAGE))

# The top is signed off on the flow's database after the hold-cell trim (7_trim, see
# flow/tmr_store/eco_trim.tcl), the routing repair (7_route, eco_route.tcl), the port-skew
# swaps (7_skew, eco_skew.tcl), the slew repair (7_slew, eco_slew.tcl) and the
# threshold-voltage swaps for hold (7_vt, eco_vt.tcl) and the hold buffers where those swaps
# fall short (7_hold, eco_hold_buffers.tcl).
# Each stage finds its targets on the database that it reads.
TOP_SIGNOFF_STAGE = 7_hold

signoff-store:
	signoff run signoff/tmr_store.toml -D rev=$(REV) -D stage=$(TOP_SIGNOFF_STAGE) -j $(ROUTE_CORES)

# Chain 2's path ends at its two lockup latches, between core_clk and apb_pclk, in shift
# mode at every corner, from the per-endpoint slacks of a top's sign-off run; it reports,
# and fails on a missing figure or a negative slack (scripts/report_shift_hops.py)
SHIFT_HOPS_OUT_base = build/signoff/tmr_store-base
SHIFT_HOPS_OUT_warn = build/warn/signoff_store
.PHONY: report-shift-hops
report-shift-hops:
	python3 scripts/report_shift_hops.py $(SHIFT_HOPS_OUT_$(REV))

# the partition's floorplan check of each revision's own flow configuration
OWN_PARTITION_CHECK_base = check-partition
OWN_PARTITION_CHECK_warn = warn-partition-check

signoff-own:
	$(MAKE) --no-print-directory -k -j1 checks formal formal-mutants xprop memclocks $(OWN_PARTITION_CHECK_$(REV)) \
		tmr_store-check-floorplan MEMCLOCK_NETLIST=$(PARTITION_RESULTS)/$(PARTITION_STAGE).v
