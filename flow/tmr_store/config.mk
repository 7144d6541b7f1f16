# tmr_store block top, eight hardened tmr_partition instances

export DESIGN_NAME = tmr_store
export DESIGN_NICKNAME = tmr_store
export PLATFORM = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TMR_STORE_RTL)
# The flow reads the functional constraints with scan_en free (flow.sdc); sign-off reads
# func.sdc and shift.sdc.
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_FUNC_SDC = $(TOP_FLOW_DIR)/func.sdc
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941.2
export CORNER = WC
export ASAP7_USE_VT = LVT
# The stock full- and half-adder map gives ripple carries that miss the clock at SS by 400 ps
# on the 32-bit counters. Without it the carries use the parallel-prefix map.
export ADDER_MAP_FILE =

# The port driver of the constraints is an RVT buffer. Its views are read at both corners,
# and DONT_USE_CELLS keeps RVT cells out of the netlist.
DRIVER_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz

# Partitions, timed by their own views at each corner. Timing repair sees the slow and the
# fast corner together. A session for one corner alone, such as the one that writes a
# hand-off view, names CORNER on the command line and reads that corner's libraries and
# partition view only.
export ADDITIONAL_LEFS = $(TMR_PARTITION_LEF)
VIEW_OF_CORNER = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))
DRIVER_OF_CORNER = $(if $(filter BC,$(CORNER)),FF,$(if $(filter TC,$(CORNER)),TT,SS))
export ADDITIONAL_LIBS = $(TMR_PARTITION_VIEWS)/tmr_partition_$(VIEW_OF_CORNER).lib $(call DRIVER_LIB,$(DRIVER_OF_CORNER))
# The memory view lets the memory wrapper among the RTL files elaborate. The partitions
# themselves stay black boxes.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
ifneq ($(origin CORNER),command line)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call DRIVER_LIB,SS) $(TMR_PARTITION_VIEWS)/tmr_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call DRIVER_LIB,FF) $(TMR_PARTITION_VIEWS)/tmr_partition_fast.lib
endif

# Floorplan
export DIE_AREA = 0 0 500 312.5
export CORE_AREA = 1.08 1.08 498.92 311.42
export PARTITION_CHANNEL = 10
export CENTRAL_STRIP = 45
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Detailed routing stops after its ninth pass (iterations 0 to 8, the last one included). In
# run t13 it stood at 20 shorts to VSS on M3 (high-fanout repair nets among the expiry merge's
# registers) from the seventh pass on, and a first try without a limit was still in the ninth,
# a stubborn-tile pass, after ten minutes at 22 GB with no change; t12 had ended at 0 after
# five. The routing repair after the trim (eco_route.tcl) reroutes the nets that the router's
# checker marks.
export DETAILED_ROUTE_END_ITERATION = 8

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/bus_stages.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/check_placed.tcl
# The first through-bus stage, clocked ahead of the tree by a branch of its own (pre_cts.tcl,
# post_cts.tcl); no scan segment begins on one of them (scan_stitch.tcl)
export TOP_EARLY_REGISTERS = u_rxbus_pipe.west_stage*
export TOP_SDC_FILES = $(TOP_FLOW_DIR)/func.sdc $(TOP_FLOW_DIR)/shift.sdc $(TOP_FLOW_DIR)/flow.sdc
# Reset pins with a set_max_delay bound instead of an input delay
export ASYNC_INPUTS = core_rst_n apb_presetn
# Scan ports whose chains are stitched after placement
export INSERTED_PORTS = scan_in* scan_out*

# Clock tree
# Repair waits for POST_CTS_TCL, which first reads the port budgets again against the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Late port registers on the built tree (port_branch.tcl): a leaf with a port register over
# PORT_BRANCH_LATE ps after the mean at SS, in the tree's placement estimate, is late; a parent
# with PORT_BRANCH_GROUP late port registers below it gets a copy beside its late leaves. The
# estimate read 4 ps under sign-off's extraction on the late branch of run tw6, and the routed
# top's port-skew stage aims at 40 ps (top.mk); single late registers are left to that stage.
export PORT_BRANCH_LATE = 35
export PORT_BRANCH_GROUP = 10
export PORT_BRANCH_HELD = core_clk apb_pclk scan_en
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# repair_design aims 20% under the slew and capacitance limits. On the worst channel net of
# run t7 the platform's table gives 19 fF for 126 um of M3, where sign-off extracted 43 fF
# with coupling; 88 pins missed the 320 ps slew limit at SS that the flow's repair had met.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Routing and GDS
# The global router's incremental pass after the flow's own repair ran for over 15 minutes
# here without finishing. That repair is skipped, and post_global_route.tcl repairs on
# global-route parasitics and then routes the whole design globally again.
export SKIP_INCREMENTAL_REPAIR = 1
# M3 and M5 closed to global routing in the channels between partitions (see the script)
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(TMR_PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
