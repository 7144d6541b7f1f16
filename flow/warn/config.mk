# tmr_partition of the warning revision, placed on the base floorplan

WARN_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(WARN_FLOW)/../tmr_partition/config.mk

# design
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/tmr_partition_warn.json))

# floorplan
# Die, rows, pins, macros and halos come from a DEF of the base database
# (flow/warn/base_floorplan.tcl), and the soft blockages from that database
# itself. The base outline and the pin script are switched off, because
# read_def sets them. Taps, the write-clock inverters and the power grid are
# rebuilt by the base hooks from the same rows and macros, and
# scripts/check_frozen_floorplan.py compares the result with the base.
export BASE_FLOORPLAN_ODB ?= $(PROJECT_ROOT)/build/base/tmr_partition/results/2_2_floorplan_macro.odb
export FLOORPLAN_DEF ?= $(WORK_HOME)/base/floorplan.def
export DIE_AREA =
export CORE_AREA =
export IO_CONSTRAINTS =
export MACRO_PLACEMENT_TCL = $(WARN_FLOW)/macro_keep.tcl

