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

# clock tree
# The register tree's root, a BUFx12, goes five rows below the clock port rather than
# the base's two. Two rows down it stands on the VDD rail at y = 122.04 um, which the
# core's M5 straps above the register files do not reach: sign-off's drop analysis of
# run pw5 put the worst VDD drop, 5.57 mV (0.80% against 0.75), on that rail at the
# root, with the rows from y = 121.50 um down under 0.1 mV. The base keeps two rows
# (0.65% at the same root in run p7), so that its signed-off layout stands.
export REGISTER_ROOT_ROWS = 5
