# Hand-off views of both levels: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and
# the constraints of each mode, with a manifest. Included by the root Makefile.
#
# The partition's views come from its last database (PARTITION_STAGE of flow/tmr_store/top.mk:
# 7_eco after the hold ECO in the base, 7_skew after the SLVT swaps, the slew repair and the
# useful-skew stage in the warning revision), and the top's from the database that it is
# signed off on (TOP_SIGNOFF_STAGE). Each Liberty view is written in a session of its own
# corner by flow/common/write_views.tcl; the top's sessions read the Liberty of both
# threshold-voltage flavours in it (TOP_GDS_VT), since its swaps can leave RVT cells. The
# SPEF is the flow's own extraction of the database that the views come from.
#
# The constraints of each mode count their port budgets from a register clock pin that the
# sign-off command's sdc.tcl picks on the layout. The hand-off copies have that pin written
# in by flow/common/resolve_sdc.tcl, so that they stand without it; a second session reads
# each copy alone, and its worst port-path slacks at every corner must equal those of the
# original. scripts/check_handoff.py then compares the ports of every view of the level.

HANDOFF = $(CURDIR)/build/$(REV)/handoff
HANDOFF_CORNERS = slow:WC fast:BC typical:TC

.PHONY: handoff handoff-partition handoff-store

handoff: handoff-partition handoff-store

# name, results folder, database stem, views folder, LEF, folder of the resolved constraints
define handoff_copy
	@for file in $(2)/$(3).gds $(2)/$(3).v $(2)/$(3).spef $(5) \
		$(foreach pair,$(HANDOFF_CORNERS),$(4)/$(1)_$(word 1,$(subst :, ,$(pair))).lib); do \
		test -s $$file || { echo "missing $$file" >&2; exit 1; }; done
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/$(3).gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/$(3).v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/$(3).spef $(HANDOFF)/$(1)/$(1).spef
	cp $(5) $(HANDOFF)/$(1)/$(1).lef
	cp $(foreach pair,$(HANDOFF_CORNERS),$(4)/$(1)_$(word 1,$(subst :, ,$(pair))).lib) $(HANDOFF)/$(1)/
	cp $(6)/func.sdc $(HANDOFF)/$(1)/$(1)_func.sdc
	cp $(6)/shift.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc
	{ echo "$(1) hand-off views, revision $(REV), from commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	  echo "database: $(2)/$(3).odb"; \
	  cd $(HANDOFF)/$(1) && sha256sum $$(ls | grep -v MANIFEST); } > $(HANDOFF)/$(1)/MANIFEST.txt
	cat $(HANDOFF)/$(1)/MANIFEST.txt
endef

# Resolved constraints of one level: name, database, SPEF, partition views (top only), mode
# constraints folder. One session writes each mode's copy, a second reads it alone, and the
# slack lines of the two must agree.
HANDOFF_SDC_WORK = $(CURDIR)/build/$(REV)/handoff_sdc
define handoff_sdc
	@mkdir -p $(HANDOFF_SDC_WORK)/$(1)
	@for mode in func shift; do \
	  for step in resolve check; do \
	    log=$(HANDOFF_SDC_WORK)/$(1)/$${mode}_$${step}.log; \
	    RESOLVE_STEP=$$step RESOLVE_ODB=$(2) RESOLVE_SPEF=$(3) RESOLVE_VIEWS=$(4) \
	    RESOLVE_SDC=$(5)/$$mode.sdc RESOLVE_OUT=$(HANDOFF_SDC_WORK)/$(1)/$$mode.sdc \
	      timeout 3600 openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/flow/common/resolve_sdc.tcl \
	      > $$log 2>&1 || { grep '^resolve_sdc' $$log; echo "resolve_sdc: FAIL, $(1) $$mode $$step, see $$log"; exit 1; }; \
	    grep '^resolve_sdc: slack' $$log > $(HANDOFF_SDC_WORK)/$(1)/$${mode}_$${step}.slack; \
	  done; \
	  test $$(wc -l < $(HANDOFF_SDC_WORK)/$(1)/$${mode}_resolve.slack) -eq 6 \
	    || { echo "resolve_sdc: FAIL, $(1) $$mode: expected six slack lines"; exit 1; }; \
	  cmp -s $(HANDOFF_SDC_WORK)/$(1)/$${mode}_resolve.slack $(HANDOFF_SDC_WORK)/$(1)/$${mode}_check.slack \
	    || { diff $(HANDOFF_SDC_WORK)/$(1)/$${mode}_resolve.slack $(HANDOFF_SDC_WORK)/$(1)/$${mode}_check.slack; \
	         echo "resolve_sdc: FAIL, $(1) $$mode: the copy times the ports differently"; exit 1; }; \
	  echo "resolve_sdc: $(1) $$mode, the copy gives the same port slacks at every corner"; \
	done
endef

handoff-partition:
	$(MAKE) --no-print-directory tmr_store-partition-views PARTITION_ODB=$(PARTITION_RESULTS)/$(PARTITION_STAGE).odb
	$(call handoff_sdc,tmr_partition,$(PARTITION_RESULTS)/$(PARTITION_STAGE).odb,$(PARTITION_RESULTS)/$(PARTITION_STAGE).spef,,flow/tmr_partition)
	$(call handoff_copy,tmr_partition,$(PARTITION_RESULTS),$(PARTITION_STAGE),$(PARTITION_BUILD)/views,$(PARTITION_RESULTS)/tmr_partition.lef,$(HANDOFF_SDC_WORK)/tmr_partition)
	python3 scripts/check_handoff.py $(HANDOFF)/tmr_partition

TOP_HANDOFF_VIEWS = $(CURDIR)/build/$(REV)/tmr_store/views
TOP_HANDOFF_STAGE ?= $(TOP_SIGNOFF_STAGE)

handoff-store:
	@test -s build/$(REV)/tmr_store/results/$(TOP_HANDOFF_STAGE).odb || { echo "missing build/$(REV)/tmr_store/results/$(TOP_HANDOFF_STAGE).odb" >&2; exit 1; }
	$(foreach pair,$(HANDOFF_CORNERS),$(TOP_ORFS) run CORNER=$(word 2,$(subst :, ,$(pair))) ASAP7_USE_VT="$(TOP_GDS_VT)" \
		RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
		RUN_LOG_NAME_STEM=view_$(word 1,$(subst :, ,$(pair))) \
		VIEW_ODB=$(CURDIR)/build/$(REV)/tmr_store/results/$(TOP_HANDOFF_STAGE).odb VIEW_SDC=$(CURDIR)/flow/tmr_store/func.sdc \
		VIEW_CELL=tmr_store VIEW_CORNER=$(word 1,$(subst :, ,$(pair))) VIEW_DIR=$(TOP_HANDOFF_VIEWS) \
		VIEW_LEF=$(TOP_HANDOFF_VIEWS)/tmr_store.lef &&) true
	$(call handoff_sdc,tmr_store,$(CURDIR)/build/$(REV)/tmr_store/results/$(TOP_HANDOFF_STAGE).odb,$(CURDIR)/build/$(REV)/tmr_store/results/$(TOP_HANDOFF_STAGE).spef,$(TMR_PARTITION_VIEWS),flow/tmr_store)
	$(call handoff_copy,tmr_store,$(CURDIR)/build/$(REV)/tmr_store/results,$(TOP_HANDOFF_STAGE),$(TOP_HANDOFF_VIEWS),$(TOP_HANDOFF_VIEWS)/tmr_store.lef,$(HANDOFF_SDC_WORK)/tmr_store)
	python3 scripts/check_handoff.py $(HANDOFF)/tmr_store

# Outline and pins of the two revisions of each level, from their hand-off abstracts: the
# warn views replace the base views with nothing moved (scripts/check_revisions.py; seen to
# fail on a copy with one pin moved by tests/cases/moved_pin.py)
.PHONY: check-revisions

check-revisions:
	status=0; \
	for level in tmr_partition tmr_store; do \
		python3 scripts/check_revisions.py build/base/handoff/$$level/$$level.lef \
			build/warn/handoff/$$level/$$level.lef || status=1; \
	done; \
	exit $$status
