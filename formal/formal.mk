# Merge proof, X check after reset and memory clock check

REV ?= base

# The warning revision reads the patched copy that make warn-sources writes.
FORMAL_BUILD_base = $(CURDIR)/build/formal
FORMAL_BUILD_warn = $(CURDIR)/build/warn/formal
FORMAL_BUILD ?= $(FORMAL_BUILD_$(REV))
FORMAL_SBY_base = formal/tmr_write_merge.sby
FORMAL_SBY_warn = formal/tmr_write_merge_warn.sby
FORMAL_SBY = $(FORMAL_SBY_$(REV))
FORMAL_MERGE_base = rtl/tmr_write_merge.sv
FORMAL_MERGE_warn = build/warn/src/rtl/tmr_write_merge.sv
FORMAL_MERGE = $(FORMAL_MERGE_$(REV))
FORMAL_PROPS_base = tmr_write_merge_props
FORMAL_PROPS_warn = tmr_write_merge_warn_props
FORMAL_PROPS = $(FORMAL_PROPS_$(REV))
FORMAL_MUTANTS_base = held_last rearm_wins short_history spare_one port_hold_none port_hold_third \
	run_count_wraps clear_loss_late
FORMAL_MUTANTS_warn = held_last rearm_wins short_history warn_arm_spare_one warn_spare_as_clear \
	warn_spare_unmasked warn_expiry_spare warn_superseded warn_type_low warn_clear_loss port_hold_none \
	port_hold_third run_count_wraps
FORMAL_MUTANTS = $(FORMAL_MUTANTS_$(REV))
XPROP_ARGS_base = --out $(FORMAL_BUILD)/xprop
XPROP_ARGS_warn = --design designs/tmr_store_warn.json --driver tests/cases/tmr_xprop_warn_driver.sv \
	--memory build/warn/src/sim/fakeregfile_64x64.sv --out $(FORMAL_BUILD)/xprop
MEMCLOCK_NETLIST ?= $(CURDIR)/build/$(REV)/tmr_partition/results/1_2_yosys.v
PYTHON ?= python3

.PHONY: formal formal-mutants xprop memclocks

# patched copy of the warning revision
FORMAL_COPY_warn = $(FORMAL_MERGE_warn)

formal formal-mutants xprop: $(FORMAL_COPY_$(REV))

$(FORMAL_COPY_warn):
	@echo "missing $@: run make warn-sources" >&2; exit 1

# The induction task ends UNKNOWN because its base case comes from the bmc
# task, so we read its verdict from the log. With the run count of the gap rule
# its induction took 165 s (base) and 196 s (warn) on a loaded machine, under a
# limit of 600 s.
formal:
	timeout 120 sby -f -d $(FORMAL_BUILD)/base $(FORMAL_SBY) base
	rm -rf $(FORMAL_BUILD)/step
	timeout 600 sby -f -d $(FORMAL_BUILD)/step $(FORMAL_SBY) step; \
	grep -q "returned pass for induction" $(FORMAL_BUILD)/step/logfile.txt || \
	{ echo "formal: induction did not pass"; exit 1; }
	timeout 120 sby -f -d $(FORMAL_BUILD)/cover $(FORMAL_SBY) cover
	@echo "formal: PASS"

# Each mutant must fail the base case on the assertion named in its script.
formal-mutants:
	@for mutant in $(FORMAL_MUTANTS); do \
	  work=$(FORMAL_BUILD)/mutants/$$mutant; \
	  rm -rf $$work; mkdir -p $$work; \
	  sed -f formal/mutants/$$mutant.sed $(FORMAL_MERGE) > $$work/tmr_write_merge.sv; \
	  if cmp -s $(FORMAL_MERGE) $$work/tmr_write_merge.sv; then \
	    echo "formal-mutants: $$mutant changed nothing"; exit 1; fi; \
	  sed "s#^$(FORMAL_MERGE)#$$work/tmr_write_merge.sv#" $(FORMAL_SBY) > $$work/mutant.sby; \
	  timeout 120 sby -f -d $$work/base $$work/mutant.sby base > $$work/sby.log 2>&1; \
	  expected=$$(sed -n 's/^# expect //p' formal/mutants/$$mutant.sed); \
	  failed=$$(sed -n 's/.*Assert failed in $(FORMAL_PROPS): //p' $$work/base/logfile.txt | sort -u | tr '\n' ' '); \
	  echo "$$mutant: failed $$failed"; \
	  grep -q "DONE (FAIL" $$work/base/logfile.txt || { echo "formal-mutants: $$mutant was not caught"; exit 1; }; \
	  echo "$$failed" | grep -qw "$$expected" || { echo "formal-mutants: $$mutant did not fail $$expected"; exit 1; }; \
	done
	@echo "formal-mutants: PASS"

xprop:
	$(PYTHON) scripts/check_xprop.py $(XPROP_ARGS_$(REV))

memclocks:
	$(PYTHON) scripts/check_memory_clocks.py $(MEMCLOCK_NETLIST)
