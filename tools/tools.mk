# Tool commands of the layout flow
TOOL_THREADS ?= 8

# Synthesize with gatesyn
# The script takes the platform folder, the SDC, the output folder, the top and the RTL files as its words.
SYNTH_WORK = $(FLOW_WORK)/synth
SYNTHESIZE = TOOL_THREADS=$(TOOL_THREADS) RTL_INCLUDE_DIRS="$(RTL_INCLUDES)" \
    gatesyn --run-record $(SYNTH_WORK)/run.json tools/synth.tcl

# Run layout scripts in laypnr
PNR_EXE := $(shell which laypnr)
LAYOUT_TCL = LAYER_PARASITICS_FILE=$(LAYER_PARASITICS) $(PNR_EXE) -threads $(TOOL_THREADS) -exit

# Let the estimates foretell sign-off's extraction
# laypnr's estimates take the extraction rules that sign-off extracts with, so the clock arrivals of the tree
# stage and global route are those of the routed block within a few ps. Every stage and report reads this file
# in place of the platform's setRC.tcl.
LAYER_PARASITICS = $(abspath tools/parasitics.tcl)

# Repair hold at the ECO stage only where it misses
# laypnr's hold repair also pads ends that meet the margin while the rows have room. On the routed block that
# put 882 hold buffers on endpoints 11 ps or more over the margin to mend 33 that missed it.
ECO_HOLD_OPTIONS = -hold_missed_only

# Run the ORFS make flow on laypnr
# The flow takes gatesyn's netlist as given, and the two -o keep make from rebuilding it with Yosys.
# DONT_USE_CELLS goes on the command line because the platform's config.mk overwrites the design's value.
# It takes the flow's list (flow/flow.mk). Scan flops and clock gates stay free, so that repair can size them.
ORFS_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/ldpc_decoder/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(FLOW_WORK)) \
    FLOW_WORK=$(abspath $(FLOW_WORK)) \
    PROJECT_ROOT=$(CURDIR) \
    RTL_FILES="$(RTL_FILES)" \
    OPENROAD_EXE=$(PNR_EXE) \
    LAYER_PARASITICS_FILE=$(LAYER_PARASITICS) \
    NUM_CORES=$(TOOL_THREADS) \
    SYNTH_NETLIST_FILES=$(ORFS_RESULTS)/1_synth.v \
    DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Simulate in four states with Poppy
# Words follow: -f FILES.f, the C model if any, --top and --seed. A failed check exits 1.
SIMULATE = poppy sim

# Write the equivalence reference of the RTL
# The scan outputs are left out, since only the layout drives them. The job file then holds scan_en at 0.
REFERENCE = gatesyn ref --top ldpc_decoder --remove-port scan_out

# Prove a netlist equal to the reference
# The synthesis stages in $(FLOW_WORK)/synth/stages guide the proof. Only exit 0 passes.
EQUIVALENCE = eqcheck --config

# Check that the tools of this layer are installed
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
.PHONY: check-tools
check-tools:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
