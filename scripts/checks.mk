# Own sign-off checks on the final results of both levels, included by the root Makefile

REV ?= base
CHECKS_BUILD ?= $(CURDIR)/build/checks/$(REV)
CHECK_PARTITION_RESULTS ?= $(CURDIR)/build/$(REV)/tmr_partition/results
CHECK_TOP_RESULTS ?= $(CURDIR)/build/$(REV)/tmr_store/results
CHECK_PARTITION_VIEWS ?= $(CURDIR)/build/$(REV)/tmr_partition/views
# Each level's signed-off database: the partition's last stage in the revision
# (PARTITION_STAGE, flow/tmr_store/top.mk) where there is one, else the flow's, and the
# top's last post-route stage
CHECK_PARTITION_STAGE ?= $(if $(wildcard $(CHECK_PARTITION_RESULTS)/$(PARTITION_STAGE).odb),$(PARTITION_STAGE),6_final)
CHECK_TOP_STAGE ?= $(TOP_SIGNOFF_STAGE)
CHECK_PARTITION_ODB ?= $(CHECK_PARTITION_RESULTS)/$(CHECK_PARTITION_STAGE).odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).odb
# A netlist may also be given as a database, which the script writes one from.
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_RESULTS)/$(CHECK_PARTITION_STAGE).v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).v
CHECK_PARTITION_SPEF ?= $(CHECK_PARTITION_RESULTS)/$(CHECK_PARTITION_STAGE).spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE).spef
# Before routing: CHECK_CLOCK_PARASITICS=placement, CHECK_FLAT_OPTIONS="--no-parasitics --ideal-clocks"
CHECK_CLOCK_PARASITICS ?= spef
CHECK_FLAT_OPTIONS ?=
CHECK_TIMEOUT ?= 3600
CHECK_THREADS ?= 4

.PHONY: checks check-scan-shift check-flat-timing check-vt-mix check-clock-tree check-hold-buffers

# Every check runs, one at a time, even when an earlier one fails.
checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j1 check-scan-shift check-flat-timing check-vt-mix check-clock-tree check-hold-buffers

check-scan-shift:
	python3 scripts/check_scan_shift.py --level both \
		--partition-netlist $(CHECK_PARTITION_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--jobs $(CHECK_THREADS) --out $(CHECKS_BUILD)/scan_shift

check-flat-timing:
	python3 scripts/flat_timing.py \
		--partition-netlist $(CHECK_PARTITION_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
		--partition-spef $(CHECK_PARTITION_SPEF) --top-spef $(CHECK_TOP_SPEF) --partition-views $(CHECK_PARTITION_VIEWS) \
		--jobs $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT) --out $(CHECKS_BUILD)/flat_timing $(CHECK_FLAT_OPTIONS)

check-vt-mix:
	timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit -python scripts/check_vt_mix.py \
		--partition $(CHECK_PARTITION_ODB) --top $(CHECK_TOP_ODB)

# One session for each level, mode and corner; the summary lines of each are printed.
check-clock-tree:
	@mkdir -p $(CHECKS_BUILD)/clock_tree
	@status=0; \
	for level in tmr_partition tmr_store; do \
	  case $$level in tmr_partition) odb=$(CHECK_PARTITION_ODB); spef=$(CHECK_PARTITION_SPEF);; \
	    *) odb=$(CHECK_TOP_ODB); spef=$(CHECK_TOP_SPEF);; esac; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      log=$(CHECKS_BUILD)/clock_tree/$${level}_$${mode}_$${corner}.log; \
	      CLOCK_LEVEL=$$level CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      CLOCK_ODB=$$odb CLOCK_SPEF=$$spef CLOCK_PARASITICS=$(CHECK_CLOCK_PARASITICS) \
	      CLOCK_PARTITION_VIEWS=$(CHECK_PARTITION_VIEWS) \
	        timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	        scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	      grep -E '^(check_clock_tree|  )' $$log || { echo "check_clock_tree: FAIL, no result in $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

check-hold-buffers:
	HOLD_ODBS="$(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB)" \
		timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -exit scripts/count_hold_buffers.tcl
