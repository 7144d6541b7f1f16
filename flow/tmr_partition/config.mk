# tmr_partition on ASAP7, for OpenROAD-flow-scripts

PARTITION_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = tmr_partition
export DESIGN_NICKNAME = tmr_partition

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_ROOT)/designs/tmr_partition.json))
export SDC_FILE = $(PARTITION_FLOW)/func.sdc
# every mode, with the flow's own mode last
export PARTITION_SDC_FILES = $(PARTITION_FLOW)/shift.sdc $(PARTITION_FLOW)/func.sdc

# memory
FAKEREGFILE = $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LEFS = $(FAKEREGFILE)
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# The port driver of the constraints is an RVT buffer, so its view is read
# (at the slow corner) while DONT_USE_CELLS keeps every RVT cell out of the netlist.
export ADDITIONAL_LIBS += $(PLATFORM_HOME)/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# The first synthesis gave 2,697 um2 of cells. With the 16 register files
# (3,745 um2) that is 51% of a 103.518 x 122.040 um core. The height is four
# macros (112 um) and a 10 um strip under the pins. A margin of one row at the
# south and north and four sites at the sides keeps the rails and their vias
# inside the die and off its edge, where they would become supply pins.
export DIE_AREA = 0 0 103.950 122.580
export CORE_AREA = 0.216 0.270 103.734 122.310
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
