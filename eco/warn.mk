# Warning revision: the drop's RTL and bench changes are patches in eco/warn,
# applied to copies of rtl/, tb/ and sim/ under build/warn/src. rtl/ and tb/
# stay as frozen, so the base revision still rebuilds to the same databases.

WARN_SOURCE = $(CURDIR)/build/warn/src
WARN_STAGING = $(CURDIR)/build/warn/src.new
WARN_PATCHES = $(sort $(wildcard $(CURDIR)/eco/warn/*.patch))

.PHONY: warn-sources

# Copied with checksums, so a file whose content did not change keeps its date
# and the flow does not redo a stage for it
warn-sources:
	rm -rf $(WARN_STAGING)
	mkdir -p $(WARN_STAGING)
	cp -r rtl tb sim $(WARN_STAGING)/
	for patch in $(WARN_PATCHES); do \
		patch -d $(WARN_STAGING) -p1 --no-backup-if-mismatch --forward --batch -s < $$patch || exit 1; \
	done
	mkdir -p $(WARN_SOURCE)
	rsync -rc --delete $(WARN_STAGING)/ $(WARN_SOURCE)/
	rm -rf $(WARN_STAGING)

# tmr_partition of the warning revision, an ECO on the base layout. Its
# floorplan is the base's, read from the base databases, and its standard
# cells are placed again by the base flow and hooks (flow/warn/config.mk).
WARN_PARTITION_BUILD = $(CURDIR)/build/warn/tmr_partition
WARN_PARTITION_RESULTS = $(WARN_PARTITION_BUILD)/results
BASE_PARTITION_RESULTS = $(CURDIR)/build/base/tmr_partition/results

# Placement and the tree run on 4 threads, routing on 6, pinned so that runs repeat
WARN_PLACE_CORES = 4
WARN_ROUTE_CORES = 6

WARN_PARTITION_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/warn/config.mk \
	FLOW_VARIANT=warn \
	WORK_HOME=$(WARN_PARTITION_BUILD) \
	RESULTS_DIR=$(WARN_PARTITION_RESULTS) \
	LOG_DIR=$(WARN_PARTITION_BUILD)/logs \
	REPORTS_DIR=$(WARN_PARTITION_BUILD)/reports \
	OBJECTS_DIR=$(WARN_PARTITION_BUILD)/objects \
	NUM_CORES=$(WARN_PLACE_CORES) \
	DONT_USE_CELLS="$(PARTITION_DONT_USE)"

WARN_PARTITION_MEMORY_LIB = $(WARN_PARTITION_BUILD)/memory/fakeregfile_64x64.lib
WARN_FLOORPLAN_DEF = $(WARN_PARTITION_BUILD)/base/floorplan.def

.PHONY: warn-partition warn-partition-synth warn-partition-floorplan-def warn-partition-floorplan \
	warn-partition-place warn-partition-check warn-partition-frozen warn-partition-timing \
	warn-partition-cts warn-partition-grt warn-partition-route warn-partition-finish \
	warn-partition-eco-parasitics warn-partition-eco warn-partition-image \
	warn-partition-image-routed warn-partition-signoff

# every stage in order, from the patched copy to the GDS of the useful-skew stage
WARN_PARTITION_STEPS = warn-sources warn-partition-synth warn-partition-floorplan warn-partition-place \
	warn-partition-finish warn-partition-eco-parasitics warn-partition-eco warn-partition-vt-parasitics \
	warn-partition-vt warn-partition-slew warn-partition-skew warn-partition-gds

warn-partition:
	$(foreach step,$(WARN_PARTITION_STEPS),$(MAKE) --no-print-directory -j1 $(step) &&) true

# With REV=warn the root Makefile's rule makes the same file
ifneq ($(WARN_PARTITION_MEMORY_LIB),$(PARTITION_MEMORY_LIB))
$(WARN_PARTITION_MEMORY_LIB): flow/common/scale_memory_power.py
	mkdir -p $(dir $@)
	python3 flow/common/scale_memory_power.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $@ \
		--frequency-ghz 1.0625 --power-mw 1.5
endif

warn-partition-synth: $(WARN_PARTITION_MEMORY_LIB)
	@test -d $(WARN_SOURCE)/rtl || { echo "missing $(WARN_SOURCE)/rtl: run make warn-sources" >&2; exit 1; }
	$(WARN_PARTITION_ORFS) synth

# die, rows, tracks, pins and macros of the base, before its taps and grid
warn-partition-floorplan-def:
	@test -s $(BASE_PARTITION_RESULTS)/2_2_floorplan_macro.odb || { echo "missing $(BASE_PARTITION_RESULTS)/2_2_floorplan_macro.odb" >&2; exit 1; }
	mkdir -p $(dir $(WARN_FLOORPLAN_DEF))
	BASE_ODB=$(BASE_PARTITION_RESULTS)/2_2_floorplan_macro.odb FLOORPLAN_DEF=$(WARN_FLOORPLAN_DEF) \
		openroad -no_init -no_splash -exit flow/warn/base_floorplan.tcl

# The flow's rules do not depend on the DEF, so the floorplan is always made again.
warn-partition-floorplan: $(WARN_PARTITION_MEMORY_LIB) warn-partition-floorplan-def
	$(WARN_PARTITION_ORFS) clean_floorplan
	$(WARN_PARTITION_ORFS) floorplan

warn-partition-place: $(WARN_PARTITION_MEMORY_LIB)
	$(WARN_PARTITION_ORFS) place

# the base's floorplan and scan check, on the placed warn partition
warn-partition-check: $(WARN_PARTITION_MEMORY_LIB)
	$(WARN_PARTITION_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
		CHECK_ODB=$(WARN_PARTITION_RESULTS)/3_5_place_dp.odb \
		RUN_LOG_NAME_STEM=check_floorplan

# macros, rows and supply grid of the latest warn database against the signed-off base
WARN_FROZEN_ODB ?= $(lastword $(wildcard $(addprefix $(WARN_PARTITION_RESULTS)/,2_4_floorplan_pdn.odb 3_5_place_dp.odb 6_final.odb 7_eco.odb 7_vt.odb 7_slew.odb 7_skew.odb)))

warn-partition-frozen:
	@test -n "$(WARN_FROZEN_ODB)" || { echo "no warn database in $(WARN_PARTITION_RESULTS)" >&2; exit 1; }
	openroad -no_init -no_splash -exit -python scripts/check_frozen_floorplan.py \
		$(BASE_PARTITION_RESULTS)/7_eco.odb $(WARN_FROZEN_ODB)

warn-partition-timing: $(WARN_PARTITION_MEMORY_LIB)
	$(WARN_PARTITION_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/report_setup.tcl \
		SETUP_REPORT_ODB=$(WARN_PARTITION_RESULTS)/3_5_place_dp.odb \
		SETUP_REPORT_DIR=$(WARN_PARTITION_BUILD)/reports \
		RUN_LOG_NAME_STEM=setup_slow

warn-partition-cts: $(WARN_PARTITION_MEMORY_LIB)
	$(WARN_PARTITION_ORFS) cts

warn-partition-grt: warn-partition-cts
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) grt

warn-partition-route: warn-partition-grt
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) route

# fill, final report with extracted parasitics, GDS
warn-partition-finish: warn-partition-route
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) finish

# Hold ECO on the routed partition, the recipe of eco-partition on the warn build
WARN_ECO_WORK = $(WARN_PARTITION_BUILD)/eco
WARN_ECO_PARASITICS ?= $(WARN_ECO_WORK)/signoff/parasitics

warn-partition-eco-parasitics:
	signoff run signoff/tmr_partition_warn.toml -D stage=6_final -j $(WARN_ROUTE_CORES) \
		--only parasitics --out $(WARN_ECO_WORK)/signoff

warn-partition-eco: $(WARN_PARTITION_MEMORY_LIB)
	@test -s $(WARN_PARTITION_RESULTS)/6_final.odb || { echo "missing $(WARN_PARTITION_RESULTS)/6_final.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(WARN_ECO_PARASITICS)/$$corner.spef || { echo "missing $(WARN_ECO_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(WARN_ECO_WORK)/logs $(WARN_ECO_WORK)/objects
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl \
		RUN_LOG_NAME_STEM=7_eco \
		ECO_PARASITICS=$(WARN_ECO_PARASITICS) \
		ECO_HOLD_MARGIN=5 \
		ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L \
		ECO_DEF=$(WARN_ECO_WORK)/6_final.def
	$(call eco_gds,$(WARN_PARTITION_ORFS),$(WARN_ECO_WORK),$(WARN_PARTITION_RESULTS)/7_eco.gds)
	@test -s $(WARN_PARTITION_RESULTS)/7_eco.odb && test -s $(WARN_PARTITION_RESULTS)/7_eco.gds

# SLVT swaps for the slew and setup misses of the routed partition, timed on sign-off's
# extraction of 7_eco (flow/common/eco_vt_fast.tcl), in four rounds: in each, surveys of each
# mode at SS, then of the listed cells' hold at FF, one mode and one corner a session, then
# the swaps. The swaps keep every wire, so each round after the first (7_vt1, 7_vt2, 7_vt3,
# then 7_vt) surveys the round before on the same extraction and finds the paths that took
# over: in pw6 the second round's one swap left group_best[34]'s worst path on another launch
# with eight LVT cells, which only a third survey lists. A fast session reads the port
# driver's fast view in place of the slow one.
WARN_VT_WORK = $(WARN_PARTITION_BUILD)/vt
WARN_VT_PARASITICS = $(WARN_VT_WORK)/signoff/parasitics
WARN_VT_SETUP_MARGIN = 3
WARN_VT_SLEW_TARGET = 310
WARN_VT_HOLD_NEED = 10
WARN_VT_MAX_SWAPS = 16
WARN_FAST_LIBS = $(WARN_PARTITION_MEMORY_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# surveys of each mode at SS, then of the listed cells' hold at FF: stage read, name
define warn_fast_surveys
	$(foreach mode,func shift,$(WARN_PARTITION_ORFS) run CORNER=WC \
		RUN_SCRIPT=$(CURDIR)/flow/common/vt_fast_survey.tcl RUN_LOG_NAME_STEM=$(2)_survey_$(mode)_SS \
		REPORT_SDC=$(CURDIR)/flow/tmr_partition/$(mode).sdc FAST_FROM=$(1) FAST_SPEF=$(WARN_VT_PARASITICS)/SS.spef \
		FAST_ROLE=setup FAST_SETUP_MARGIN=$(WARN_VT_SETUP_MARGIN) FAST_SLEW_TARGET=$(WARN_VT_SLEW_TARGET) \
		FAST_OUT=$(WARN_VT_WORK)/$(2)_$(mode)_SS.txt &&) true
	$(foreach mode,func shift,$(WARN_PARTITION_ORFS) run CORNER=BC ADDITIONAL_LIBS="$(WARN_FAST_LIBS)" \
		RUN_SCRIPT=$(CURDIR)/flow/common/vt_fast_survey.tcl RUN_LOG_NAME_STEM=$(2)_survey_$(mode)_FF \
		REPORT_SDC=$(CURDIR)/flow/tmr_partition/$(mode).sdc FAST_FROM=$(1) FAST_SPEF=$(WARN_VT_PARASITICS)/FF.spef \
		FAST_ROLE=hold FAST_CANDIDATES="$(foreach m,func shift,$(WARN_VT_WORK)/$(2)_$(m)_SS.txt)" \
		FAST_OUT=$(WARN_VT_WORK)/$(2)_$(mode)_FF.txt &&) true
endef
WARN_SURVEY_FILES = $(foreach m,func shift,$(foreach c,SS FF,$(WARN_VT_WORK)/$(1)_$(m)_$(c).txt))

# one round: stage read, stage written, name of the round
define warn_vt_round
	$(call warn_fast_surveys,$(1),$(3))
	$(WARN_PARTITION_ORFS) run CORNER=WC \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_fast.tcl RUN_LOG_NAME_STEM=$(2) \
		REPORT_SDC=$(CURDIR)/flow/tmr_partition/func.sdc FAST_FROM=$(1) FAST_TO=$(2) \
		FAST_SPEF=$(WARN_VT_PARASITICS)/SS.spef FAST_SURVEYS="$(call WARN_SURVEY_FILES,$(3))" \
		FAST_SETUP_MARGIN=$(WARN_VT_SETUP_MARGIN) FAST_SLEW_TARGET=$(WARN_VT_SLEW_TARGET) \
		FAST_HOLD_NEED=$(WARN_VT_HOLD_NEED) FAST_MAX_SWAPS=$(WARN_VT_MAX_SWAPS)
	@test -s $(WARN_PARTITION_RESULTS)/$(2).odb && test -s $(WARN_PARTITION_RESULTS)/$(2).spef
	grep -E '^VT:|FLW-070[345]' $(WARN_PARTITION_BUILD)/logs/$(2).log | grep -v '^VT: slew'
endef

.PHONY: warn-partition-vt-parasitics warn-partition-vt warn-partition-slew warn-partition-gds

warn-partition-vt-parasitics:
	signoff run signoff/tmr_partition_warn.toml -D stage=7_eco -j $(WARN_ROUTE_CORES) \
		--only parasitics --out $(WARN_VT_WORK)/signoff

warn-partition-vt: $(WARN_PARTITION_MEMORY_LIB)
	@test -s $(WARN_PARTITION_RESULTS)/7_eco.odb || { echo "missing $(WARN_PARTITION_RESULTS)/7_eco.odb" >&2; exit 1; }
	@for corner in SS FF; do test -s $(WARN_VT_PARASITICS)/$$corner.spef || { echo "missing $(WARN_VT_PARASITICS)/$$corner.spef" >&2; exit 1; }; done
	mkdir -p $(WARN_VT_WORK)
	rm -f $(WARN_PARTITION_RESULTS)/7_vt[1-3].* $(WARN_PARTITION_RESULTS)/7_vt.*
	$(call warn_vt_round,7_eco,7_vt1,round1)
	$(call warn_vt_round,7_vt1,7_vt2,round2)
	$(call warn_vt_round,7_vt2,7_vt3,round3)
	$(call warn_vt_round,7_vt3,7_vt,round4)

# Slew repair (flow/common/eco_slew.tcl, the top's stage) for the pins that the swaps leave
# over their limit: a driving scan flop or buffer becomes the next larger one, its nets
# routed again, and a net that no larger driver repairs is split by a buffer at its far
# loads. Timed on 7_eco's extraction, whose wires 7_vt keeps.
WARN_SLEW_SPLIT_BUFFER = BUFx4f_ASAP7_75t_SL
warn-partition-slew: $(WARN_PARTITION_MEMORY_LIB)
	@test -s $(WARN_PARTITION_RESULTS)/7_vt.odb || { echo "missing $(WARN_PARTITION_RESULTS)/7_vt.odb" >&2; exit 1; }
	rm -f $(WARN_PARTITION_RESULTS)/7_slew.*
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) run CORNER=WC \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=7_slew \
		SLEW_FROM=7_vt SLEW_SPEF=$(WARN_VT_PARASITICS)/SS.spef \
		REPORT_SDC=$(CURDIR)/flow/tmr_partition/func.sdc SLEW_TARGET=$(WARN_VT_SLEW_TARGET) \
		SLEW_SPLIT_BUFFER=$(WARN_SLEW_SPLIT_BUFFER)
	@test -s $(WARN_PARTITION_RESULTS)/7_slew.odb && test -s $(WARN_PARTITION_RESULTS)/7_slew.spef
	grep -E '^SLEW:|FLW-079[7-9]' $(WARN_PARTITION_BUILD)/logs/7_slew.log

# Useful skew (flow/common/eco_skew_capture.tcl): a setup endpoint that the swaps leave under
# the margin gets clock buffers in front of its register, where the register's own paths and
# hold leave room, surveyed on 7_slew with 7_eco's extraction as the swaps were; a scan
# input short of hold for the shift gets delay buffers first. On pw6 it gave
# group_best[34] two clock buffers and its scan input three (-21.0 to +9.0 ps in its session).
WARN_SKEW_BUFFER = BUFx2_ASAP7_75t_L
WARN_SKEW_MAX_BUFFERS = 3
# about 10 ps at FF a BUFx2 at the partition (flow/common/eco_hold.tcl)
WARN_SKEW_SCAN_BUFFER = BUFx2_ASAP7_75t_L
WARN_SKEW_SCAN_BUFFER_DELAY = 8

.PHONY: warn-partition-skew

warn-partition-skew: $(WARN_PARTITION_MEMORY_LIB)
	@test -s $(WARN_PARTITION_RESULTS)/7_slew.odb || { echo "missing $(WARN_PARTITION_RESULTS)/7_slew.odb" >&2; exit 1; }
	rm -f $(WARN_PARTITION_RESULTS)/7_skew.*
	$(call warn_fast_surveys,7_slew,skew)
	$(WARN_PARTITION_ORFS) NUM_CORES=$(WARN_ROUTE_CORES) run CORNER=WC \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_skew_capture.tcl RUN_LOG_NAME_STEM=7_skew \
		SKEW_FROM=7_slew SKEW_SPEF=$(WARN_VT_PARASITICS)/SS.spef \
		REPORT_SDC=$(CURDIR)/flow/tmr_partition/func.sdc SKEW_SURVEYS="$(call WARN_SURVEY_FILES,skew)" \
		SKEW_SETUP_MARGIN=$(WARN_VT_SETUP_MARGIN) SKEW_HOLD_NEED=$(WARN_VT_HOLD_NEED) \
		SKEW_BUFFER=$(WARN_SKEW_BUFFER) SKEW_MAX_BUFFERS=$(WARN_SKEW_MAX_BUFFERS) \
		SKEW_SCAN_BUFFER=$(WARN_SKEW_SCAN_BUFFER) SKEW_SCAN_BUFFER_DELAY=$(WARN_SKEW_SCAN_BUFFER_DELAY)
	@test -s $(WARN_PARTITION_RESULTS)/7_skew.odb && test -s $(WARN_PARTITION_RESULTS)/7_skew.spef
	grep -E '^SKEW:|FLW-070[67]' $(WARN_PARTITION_BUILD)/logs/7_skew.log

# GDS of the last stage, from a DEF that a session of its own writes from the database. The
# stage's own session writes none: a DEF written there after eco_write_stage's extraction
# held a third of the lines of 7_eco's, and its GDS lacked 38,543 wires and vias (pw6).
WARN_GDS_WORK = $(WARN_PARTITION_BUILD)/gds

warn-partition-gds:
	@test -s $(WARN_PARTITION_RESULTS)/$(PARTITION_STAGE_warn).odb || { echo "missing $(WARN_PARTITION_RESULTS)/$(PARTITION_STAGE_warn).odb" >&2; exit 1; }
	rm -rf $(WARN_GDS_WORK) && mkdir -p $(WARN_GDS_WORK)/logs $(WARN_GDS_WORK)/objects
	echo 'read_db $(WARN_PARTITION_RESULTS)/$(PARTITION_STAGE_warn).odb; write_def $(WARN_GDS_WORK)/6_final.def' > $(WARN_GDS_WORK)/write_def.tcl
	openroad -no_init -no_splash -exit $(WARN_GDS_WORK)/write_def.tcl > $(WARN_GDS_WORK)/logs/write_def.log 2>&1
	$(call eco_gds,$(WARN_PARTITION_ORFS),$(WARN_GDS_WORK),$(WARN_PARTITION_RESULTS)/$(PARTITION_STAGE_warn).gds)
	@test -s $(WARN_PARTITION_RESULTS)/$(PARTITION_STAGE_warn).gds

warn-partition-image:
	IMAGE_ODB=$(WARN_PARTITION_RESULTS)/3_5_place_dp.odb IMAGE_FILE=$(WARN_PARTITION_BUILD)/tmr_partition_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/common/save_image.tcl

warn-partition-image-routed:
	IMAGE_ODB=$(WARN_PARTITION_RESULTS)/6_final.odb IMAGE_FILE=$(WARN_PARTITION_BUILD)/tmr_partition_routed.png IMAGE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(CURDIR)/flow/common/save_image.tcl

# the frozen floorplan, then sign-off of the last routed database
WARN_PARTITION_STAGE ?= $(lastword $(basename $(notdir $(wildcard $(addprefix $(WARN_PARTITION_RESULTS)/,6_final.odb 7_eco.odb 7_vt.odb 7_slew.odb 7_skew.odb)))))

# WARN_SIGNOFF_FLAGS: --record, say, to write the run's figures into runs/signoff.csv
WARN_SIGNOFF_FLAGS ?=

# The run stays in sign-off's own folder (build/signoff/tmr_partition-warn), where the warn
# top's levels check looks for it and takes the partitions' power from it: written elsewhere
# (build/warn/signoff_partition until run tw7), the top read "no run of its own has judged
# this GDS" and counted the partitions with no power (run tw6).
warn-partition-signoff: warn-partition-frozen
	signoff run signoff/tmr_partition_warn.toml -D stage=$(WARN_PARTITION_STAGE) -j $(WARN_ROUTE_CORES) \
		$(WARN_SIGNOFF_FLAGS)

# tmr_store of the warning revision: the top's flow and stages with REV=warn, which read the
# patched copy (designs/tmr_store_warn.json) and the warn partition's views of its last
# stage. The top's floorplan script gives the base's outline, pins, partition placement and
# grid from the same configuration; the [frozen] table of signoff/tmr_store_warn.toml
# compares the outline and pins with the base's signed-off database.
.PHONY: warn-store-grt warn-store warn-store-frozen warn-store-signoff

# to global routing, where a change is judged
warn-store-grt: warn-sources
	$(MAKE) --no-print-directory -j1 REV=warn tmr_store-partition-views
	$(MAKE) --no-print-directory -j1 REV=warn tmr_store-grt

warn-store: warn-sources
	$(foreach stage,$(TOP_BUILD_STAGES),$(MAKE) --no-print-directory -j1 REV=warn $(stage) &&) true
	$(MAKE) --no-print-directory -j1 REV=warn tmr_store-gds GDS_STAGE=$(TOP_SIGNOFF_STAGE)

# partitions, rows and supply grid of the latest warn top database against the signed-off base
WARN_STORE_RESULTS = $(CURDIR)/build/warn/tmr_store/results
WARN_STORE_FROZEN_ODB ?= $(lastword $(wildcard $(addprefix $(WARN_STORE_RESULTS)/,2_floorplan.odb 3_place.odb 6_final.odb $(TOP_SIGNOFF_STAGE).odb)))

warn-store-frozen:
	@test -n "$(WARN_STORE_FROZEN_ODB)" || { echo "no warn top database in $(WARN_STORE_RESULTS)" >&2; exit 1; }
	openroad -no_init -no_splash -exit -python scripts/check_frozen_floorplan.py \
		$(CURDIR)/build/base/tmr_store/results/$(TOP_SIGNOFF_STAGE).odb $(WARN_STORE_FROZEN_ODB)

warn-store-signoff: warn-store-frozen
	signoff run signoff/tmr_store_warn.toml -D stage=$(TOP_SIGNOFF_STAGE) -j $(ROUTE_CORES) \
		--out $(CURDIR)/build/warn/signoff_store $(WARN_SIGNOFF_FLAGS)

# Checks on every landing: design and bench of both levels on the patched copy
.PHONY: ci-warn

ci-warn: warn-sources
	status=0; \
	for level in tmr_partition tmr_store; do \
		signoff run signoff/$${level}_warn.toml -j $(SIGNOFF_CORES) --only lock,design,bench \
			--out build/ci/$${level}_warn || status=1; \
	done; \
	exit $$status
