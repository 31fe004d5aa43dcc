# ldpc_decoder flow settings
PROJECT_ROOT ?= $(CURDIR)
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow

# Design
export DESIGN_NAME = ldpc_decoder
export DESIGN_NICKNAME = ldpc_decoder
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_m7
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Libraries
MEMORY_MACROS = fakeram7_64x256 fakeregfile_128x64 fakeram_256x64
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MEMORY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Floorplan
-include $(FLOW_WORK)/floorplan.mk
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export FLOOR_MESSAGE_CHANNEL = 25
export FLOOR_CHECK_CHANNEL = 10
export FLOOR_MESSAGE_DENSITY =
export FLOOR_CHECK_DENSITY =
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/detail_place_post.tcl

# Spare cells
# Cluster centres cover the logic cells (scripts/spare_cover.py): the first ones beside the AXI register block,
# as many as its spare flops and gates need, then each next one where it brings the most logic cells within
# 29 um of a whole cluster, 1 um inside the specification's 30 um. A cluster's cells take free sites within
# 5 um of its centre, 1 um or more off each macro halo, 3 um more off a memory's pin edge and 4 um off the
# core's edges, under the pins. Logic cells still out of reach get clusters of their own, and clusters that the
# others make needless are dropped. Every other cluster holds a clock gate. A regular pattern of clusters 21.6
# um apart with a 27 um reach, and the AXI block's clusters on top, took 825 spares against some 45,600 placed
# cells, over the 1.5% that spares may take.
export SPARE_CLUSTER_SPREAD = 5.0
export SPARE_MACRO_MARGIN = 1.0
export SPARE_PIN_CLEARANCE = 3.0
export SPARE_REACH_TARGET = 29
export SPARE_GATE_EVERY = 2

# Spare flops and gates within reach of the AXI register block, where the register fixes land
export SPARE_NEAR_BLOCK = u_axi_regs.
export SPARE_NEAR_DISTANCE = 40
export SPARE_NEAR_FLOPS = 12
export SPARE_NEAR_GATES = 72

# One point under the specification's SLVT limit, as later repairs may add a few
export SLVT_MAX_SHARE = 0.24

# Clock tree
# Timing is repaired in the hook, once the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# Repair margins
# Setup repair aims at the release's 10 ps goal and 5 ps more, by which sign-off's extraction has read some
# endpoints under the flow's global-route timing. Hold repair aims at the 10 ps goal and 2 ps more: with the
# estimates on sign-off's extraction rules, hold slack moved by -1.5 ps or less on 95% of the endpoints within
# 25 ps of a miss from global route to sign-off, and by -4.5 ps at worst, which the ECO stage mends. Every ps of
# hold padding on the symbol inputs costs about 2 ps of their setup at SS.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12

# The clock tree stage clocks the memories early enough for their inputs' hold to clear the margin by 5 ps
# more. With the estimates on sign-off's extraction rules, routing took at most 4.7 ps of hold slack from the
# memories' inputs between the clock tree stage and sign-off (release 1.4, run 041); the 20 ps that the older
# estimates needed fed three memories from the clock port's net.
export HOLD_ROUTE_ALLOWANCE = 5

# Routing
# Vias into the memories' M4 pins stay inside the pins where they can, to keep access wires off the memories'
# own M4 supply pins beside them.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_pre.tcl
export VIA_IN_PIN_MIN_LAYER = M4
export VIA_IN_PIN_MAX_LAYER = M4

# Stream out
# The memories have abstract views only, so they stay empty boxes in the GDS.
export GDS_ALLOW_EMPTY = fake.*

# Reports
export SKIP_REPORT_METRICS = 1
