# Merge proof, X check after reset and memory clock check

FORMAL_BUILD ?= $(CURDIR)/build/formal
FORMAL_SBY = formal/tmr_write_merge.sby
FORMAL_MUTANTS = held_last rearm_wins short_history spare_one
REV ?= base
MEMCLOCK_NETLIST ?= $(CURDIR)/build/$(REV)/tmr_partition/results/1_2_yosys.v
PYTHON ?= python3

.PHONY: formal formal-mutants xprop memclocks

# The induction task ends UNKNOWN because its base case comes from the bmc
# task, so we read its verdict from the log. Its induction took 189 s of the old
# 240 s time-out in the clean-checkout run of 46d24fc, hence 600 s.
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
	  sed -f formal/mutants/$$mutant.sed rtl/tmr_write_merge.sv > $$work/tmr_write_merge.sv; \
	  if cmp -s rtl/tmr_write_merge.sv $$work/tmr_write_merge.sv; then \
	    echo "formal-mutants: $$mutant changed nothing"; exit 1; fi; \
	  sed "s#^rtl/tmr_write_merge.sv#$$work/tmr_write_merge.sv#" $(FORMAL_SBY) > $$work/mutant.sby; \
	  timeout 120 sby -f -d $$work/base $$work/mutant.sby base > $$work/sby.log 2>&1; \
	  expected=$$(sed -n 's/^# expect //p' formal/mutants/$$mutant.sed); \
	  failed=$$(sed -n 's/.*Assert failed in tmr_write_merge_props: //p' $$work/base/logfile.txt | sort -u | tr '\n' ' '); \
	  echo "$$mutant: failed $$failed"; \
	  grep -q "DONE (FAIL" $$work/base/logfile.txt || { echo "formal-mutants: $$mutant was not caught"; exit 1; }; \
	  echo "$$failed" | grep -qw "$$expected" || { echo "formal-mutants: $$mutant did not fail $$expected"; exit 1; }; \
	done
	@echo "formal-mutants: PASS"

xprop:
	$(PYTHON) scripts/check_xprop.py --out $(FORMAL_BUILD)/xprop

memclocks:
	$(PYTHON) scripts/check_memory_clocks.py $(MEMCLOCK_NETLIST)
