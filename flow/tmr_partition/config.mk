# tmr_partition on ASAP7, for OpenROAD-flow-scripts

PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = tmr_partition
export DESIGN_NICKNAME = tmr_partition

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/tmr_partition.json))
export SDC_FILE = $(PARTITION_FLOW)/flow.sdc
export PARTITION_FUNC_SDC = $(PARTITION_FLOW)/func.sdc
export PARTITION_FLOW_SDC = $(PARTITION_FLOW)/flow.sdc
# every mode, with the flow's own constraints last
export PARTITION_SDC_FILES = $(PARTITION_FLOW)/shift.sdc $(PARTITION_FLOW)/func.sdc $(PARTITION_FLOW)/flow.sdc

# memory
# The register file's timing comes from the kit's view. Its power comes from a
# copy made by the root Makefile, with the internal power scaled to the
# specification's 1.5 mW a macro at full sweep.
FAKEREGFILE = $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
export MEMORY_LIB = $(WORK_HOME)/memory/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(FAKEREGFILE)
export ADDITIONAL_LIBS = $(MEMORY_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The port driver of the constraints is an RVT buffer, so its view is read
# while DONT_USE_CELLS keeps every RVT cell out of the netlist.
RVT_DRIVER_LIB = $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
export ADDITIONAL_LIBS += $(call RVT_DRIVER_LIB,SS)

# Timing repair sees the slow and the fast corner together. A session for one
# corner alone, such as the one that writes a timing view, names CORNER on the
# command line and reads only that corner.
ifneq ($(origin CORNER),command line)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(call RVT_DRIVER_LIB,SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(call RVT_DRIVER_LIB,FF)
endif

# Clock wires are estimated on M5, where the tree is routed, not with the
# platform's mean clock resistance.
export LAYER_PARASITICS_FILE = $(PARTITION_FLOW)/set_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# The outline is sized for 51% from the first routed base run, which had
# 2,962 um2 of cells after scan, the tree and repair, 3,745 um2 of register
# files and 77.5 um2 of taps in a 103.518 x 122.040 um core (53.7%). The
# height stays four macros (112 um) and a 10 um strip under the pins, and
# the taps grow with the width by 0.749 um2 per um, so the core is
# (2,962 + 3,745) / (0.51 x 122.04 - 0.749) = 109.08 um wide (2,020 sites).
# This outline holds for both revisions. A margin of one row at the south
# and north and four sites at the sides keeps the rails and their vias
# inside the die and off its edge, where they would become supply pins.
export DIE_AREA = 0 0 109.512 122.580
export CORE_AREA = 0.216 0.270 109.296 122.310
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_TAPCELL_TCL = $(PARTITION_FLOW)/post_tapcell.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/post_global_place.tcl
export SCAN_CHAINS = 8

# clock tree
# An LVT buffer tree. The memory clocks join it after it is built, and timing
# is repaired in the post-tree hook once the constraints are read again, so
# that the port budgets follow the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PARTITION_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/post_cts.tcl
# The register tree's root, a BUFx12, goes five rows below the clock port. Two rows down
# it stands on the VDD rail at y = 122.04 um, which the core's M5 straps above the
# register files do not reach: sign-off's drop analysis put the worst VDD drop on that
# rail at the root (5.57 mV, 0.80% against 0.75, in warn run pw5; 5.41 mV, 0.77%, in the
# base partition of s23), with the rows from y = 121.50 um down under 0.1 mV.
export REGISTER_ROOT_ROWS = 5
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 10 ps on estimated parasitics, because extraction took
# up to 12 ps from the worst hold paths of the first routed run.
export HOLD_SLACK_MARGIN = 10

# global route
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/post_global_route.tcl

# finish
export POST_FINAL_REPORT_TCL = $(PARTITION_FLOW)/final_timing.tcl
