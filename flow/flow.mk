# Layout flow of ldpc_decoder
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ldpc_decoder/base
PLATFORM_COPY = build/platform/asap7_m7
PLATFORM_TECH_LEF = $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS = $(foreach flavour,L R SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FLOW_MACRO_LEFS = $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_COPY)/lef/$(macro).lef)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

# Bar cells from every layout stage
# The x1p and xp cells are barred as the platform does, and DFFHQx4, which has no scan twin. Buffers come in
# SLVT alone: on the symbol inputs, whose hold at FF needs some 50 ps of delay within 183 ps of setup budget at
# SS, an RVT buffer costs its FF delay about 2.45 times at SS and an SLVT one about 2.1 times.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: platform synth floorplan place cts grt route final eco images check-floorplan power-sources ir-estimate \
    hold-census clock-arrivals

# Build the seven-layer platform
platform: $(PLATFORM_TECH_LEF)

$(PLATFORM_TECH_LEF): flow/platform/make_platform.py
	python3 flow/platform/make_platform.py --out $(PLATFORM_COPY)

# Synthesize
synth: $(FLOW_RESULTS)/1_synth.v

$(FLOW_RESULTS)/1_synth.v: $(RTL_FILES) constraints/synth.sdc constraints/func.sdc tools/synth.tcl $(PLATFORM_TECH_LEF)
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/synth
	$(SYNTHESIZE) $(PLATFORM_COPY) constraints/synth.sdc $(FLOW_WORK)/synth ldpc_decoder $(RTL_FILES)
	cp $(FLOW_WORK)/synth/ldpc_decoder.v $@

# Hand the netlist and the layout constraints to the flow
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/1_synth.v
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/flow.sdc constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	cp constraints/flow.sdc $@

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Size the die from the netlist
# The outline was fixed at RTL freeze and given to chip integration, so it is kept, and die_size.py checks that
# the netlist fits it. Clear DIE_OUTLINE to size a die from the netlist at 46% utilization.
DIE_OUTLINE ?= 242.838 153.900
$(FLOW_WORK)/floorplan.mk: $(FLOW_RESULTS)/1_synth.v flow/die_size.py
	python3 flow/die_size.py $< $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS) $(if $(strip $(DIE_OUTLINE)),--outline $(DIE_OUTLINE)) \
	    --output $@

# Floorplan
# Each stage runs whole once one of its inputs changes, and starts from the database of the stage before. The
# make files count as inputs of the first layout stage, since they hold the settings of every stage, such as
# the barred cells.
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/floorplan.mk flow/config.mk \
        flow/floorplan_pre.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/flow.mk tools/tools.mk
	$(ORFS) do-floorplan

# Place
place: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place_timing.rpt

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/cap_slvt.tcl flow/spares.tcl scripts/spare_cover.py \
        flow/detail_place_post.tcl
	$(ORFS) do-place

# Placement writes the spare cell record
$(FLOW_RESULTS)/spare_cells.tsv: $(FLOW_RESULTS)/3_place.odb

# Build the clock trees
cts: $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/4_cts_clocks.rpt

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_pre.tcl flow/cts_post.tcl constraints/flow.sdc
	$(ORFS) do-cts

# Route globally
# Judge the design here before the detailed route: the stage fails on overflow.
grt: $(FLOW_RESULTS)/5_1_grt.def $(FLOW_RESULTS)/5_1_grt_timing.rpt

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Route in detail, with the rows filled first
route: $(FLOW_RESULTS)/5_route.def

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb flow/route_pre.tcl
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extract, report and stream out
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON_EXE) scripts/check_gds_stack.py $@

# Write the package feed points of the routed grid for sign-off
power-sources: signoff/power_sources.toml

signoff/power_sources.toml: $(FLOW_RESULTS)/6_final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# Estimate the static drop of a stage
# The estimate feeds the grid at the bump lattice's points and takes each instance's power from a sign-off power
# run, with each memory at the power that the specification assumes in place of its Liberty placeholder. Set
# IR_MACRO_POWER=added to add the assumption to the placeholder instead, as sign-off does.
IR_RESULTS ?= $(FLOW_RESULTS)
IR_STAGE ?= 3_place
IR_POWER ?= build/signoff_full/power/instances.tsv
IR_MACRO_POWER ?= assumed
IR_MACRO_SCALE ?= 1.0
IR_WORK = $(FLOW_WORK)/ir/$(IR_STAGE)_$(IR_MACRO_POWER)_$(IR_MACRO_SCALE)

ir-estimate: $(IR_RESULTS)/$(IR_STAGE).def $(IR_RESULTS)/$(IR_STAGE).odb scripts/ir_estimate.tcl scripts/power_sources.py
	mkdir -p $(IR_WORK)
	python3 scripts/power_sources.py $< $(IR_WORK)/power_sources.toml
	IR_DB=$(IR_RESULTS)/$(IR_STAGE).odb IR_SOURCES=$(IR_WORK)/power_sources.toml IR_POWER=$(IR_POWER) \
	    IR_MACRO_POWER=$(IR_MACRO_POWER) IR_MACRO_SCALE=$(IR_MACRO_SCALE) IR_OUT=$(IR_WORK) PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) scripts/ir_estimate.tcl > $(IR_WORK)/ir_estimate.log; status=$$?; \
	    grep '^ir_estimate:' $(IR_WORK)/ir_estimate.log || tail -n 20 $(IR_WORK)/ir_estimate.log; exit $$status

# Mend what sign-off found on the routed design
# The ECO times the design on the parasitics of a sign-off run on the same routed design, by default the whole
# run's, and writes its own stage, changed or not, with its GDS.
SIGNOFF_PARASITICS ?= build/signoff_full/parasitics
ECO_FILL_CELLS = $(foreach flavour,L R SL,$(addsuffix $(flavour),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
    DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

eco: $(FLOW_RESULTS)/7_eco.gds

# The margins are the release's goals of 10 ps for setup and 10 ps for hold, and 1 ps more, by which this
# stage's timing on sign-off's parasitics has read up to 0.5 ps away from sign-off's. The stage runs in two
# steps, each on one corner (flow/eco.tcl says why): setup and limits at SS, then hold at FF. A last session
# times SS setup on the result, which the hold step cannot see, and writes the worst ends to its log.
ECO_SETUP_MARGIN = 11
ECO_HOLD_MARGIN = 11
ECO_SETTINGS = ECO_SDC=constraints/flow.sdc ECO_SPEF_DIR=$(SIGNOFF_PARASITICS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_DONT_USE="$(FLOW_DONT_USE)" \
    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" PLATFORM_DIR=$(PLATFORM_COPY) \
    FILL_CELLS="$(ECO_FILL_CELLS)"

$(FLOW_RESULTS)/7_eco.odb: $(FLOW_RESULTS)/6_final.gds flow/eco.tcl tools/tools.mk constraints/flow.sdc constraints/func.sdc \
        $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef
	ECO_STEP=setup ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_OUT=$(FLOW_RESULTS)/7_eco_setup $(ECO_SETTINGS) \
	    $(LAYOUT_TCL) flow/eco.tcl > $(FLOW_WORK)/eco_setup.log || { tail -n 20 $(FLOW_WORK)/eco_setup.log; exit 1; }
	grep '^eco:' $(FLOW_WORK)/eco_setup.log
	ECO_STEP=hold ECO_DB=$(FLOW_RESULTS)/7_eco_setup.odb ECO_SETUP_CHANGED=$$(cat $(FLOW_RESULTS)/7_eco_setup.changed) \
	    ECO_OUT=$(FLOW_RESULTS)/7_eco $(ECO_SETTINGS) \
	    $(LAYOUT_TCL) flow/eco.tcl > $(FLOW_WORK)/eco_hold.log || { tail -n 20 $(FLOW_WORK)/eco_hold.log; exit 1; }
	grep '^eco:' $(FLOW_WORK)/eco_hold.log
	ECO_STEP=check ECO_DB=$(FLOW_RESULTS)/7_eco.odb ECO_OUT=$(FLOW_WORK)/eco_check $(ECO_SETTINGS) \
	    $(LAYOUT_TCL) flow/eco.tcl > $(FLOW_WORK)/eco_check.log || { tail -n 20 $(FLOW_WORK)/eco_check.log; exit 1; }
	grep '^eco:' $(FLOW_WORK)/eco_check.log

$(FLOW_RESULTS)/7_eco.gds: $(FLOW_RESULTS)/7_eco.odb
	cd $(FLOW_RESULTS) && GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=ldpc_decoder \
	    -rd in_def=7_eco.def -rd in_files="$(foreach flavour,L R SL,$(abspath $(PLATFORM_COPY)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds))" \
	    -rd seal_file="" -rd out_file=7_eco.gds -rd tech_file=$(abspath $(FLOW_WORK))/objects/asap7/ldpc_decoder/base/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
	$(PYTHON_EXE) scripts/check_gds_stack.py $@

# Write the DEF beside each database
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb flow/write_def.tcl
	FLOW_DB=$< FLOW_DEF=$@ $(LAYOUT_TCL) flow/write_def.tcl

# Report the clock trees at the typical and slow corners
$(FLOW_RESULTS)/%_clocks.rpt: $(FLOW_RESULTS)/%.odb flow/report_clocks.tcl
	for corner in TT SS; do \
	    FLOW_CORNER=$$corner FLOW_DB=$< PLATFORM_DIR=$(PLATFORM_COPY) $(LAYOUT_TCL) flow/report_clocks.tcl || exit 1; \
	done > $@

# Report slow-corner timing after placement
$(FLOW_RESULTS)/3_place_timing.rpt: $(FLOW_RESULTS)/3_place.odb flow/report_timing.tcl
	FLOW_DB=$< FLOW_SDC=$(FLOW_RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) flow/report_timing.tcl > $@

# Report slow-corner timing of the functional mode after global route
$(FLOW_RESULTS)/5_1_grt_timing.rpt: $(FLOW_RESULTS)/5_1_grt.odb flow/report_timing.tcl
	FLOW_DB=$< FLOW_PARASITICS=global_routing PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) flow/report_timing.tcl > $@

# Draw the placed and the routed layout, and the final one by unit and its spares
# The routed.png and units.png in doc/images are committed copies of this target's output.
PICTURES = $(FLOW_WORK)/pictures
PICTURE_LEFS = $(PLATFORM_TECH_LEF) $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)

images: $(PICTURES)/placed.png $(PICTURES)/routed.png $(PICTURES)/units.png $(PICTURES)/spares.png

$(PICTURES)/placed.png: $(FLOW_RESULTS)/3_place.def scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_layout.py $< $@ --width 900 --lef $(PICTURE_LEFS)

$(PICTURES)/routed.png: $(FLOW_RESULTS)/6_final.def scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_layout.py $< $@ --width 900 --layers M2,M3,M4,M5,M6,M7 --lef $(PICTURE_LEFS)

$(PICTURES)/units.png: $(FLOW_RESULTS)/7_eco.def scripts/render_units.py scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_units.py $< $@ --width 900 --lef $(PICTURE_LEFS)

# Draw the spare cells of the final layout, with the AXI register block and the spares beside it
# The spares.png in doc/images is a committed copy of this target's output.
$(PICTURES)/spares.png: $(FLOW_RESULTS)/7_eco.def scripts/render_spares.py scripts/render_units.py \
        scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_spares.py $< $@ --width 900 --block $(SPARE_NEAR_BLOCK) \
	    --block-reach $(SPARE_NEAR_DISTANCE) --lef $(PICTURE_LEFS)

# Count the hold buffers of a stage by endpoint class
# Each buffer is dated by the first stage whose census holds it, and the clock tree stage's report gives the
# endpoints before repair.
HOLD_STAGE ?= 7_eco
HOLD_LIMITS ?=
HOLD_CENSUS = $(FLOW_WORK)/hold_census
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/ldpc_decoder/base
HOLD_SLACK_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk)
ifeq ($(HOLD_STAGE),4_cts)
HOLD_STAGES = 4_cts
else ifeq ($(HOLD_STAGE),5_1_grt)
HOLD_STAGES = 4_cts 5_1_grt
else
HOLD_STAGES = 4_cts 5_1_grt $(HOLD_STAGE)
endif

hold-census: $(foreach stage,$(HOLD_STAGES),$(HOLD_CENSUS)/$(stage)/buffers.tsv) scripts/hold_census.py
	python3 scripts/hold_census.py $(HOLD_CENSUS) --stages $(HOLD_STAGES) --before 4_cts \
	    --margin $(HOLD_SLACK_MARGIN) --tsv $(HOLD_CENSUS)/$(HOLD_STAGE).tsv $(HOLD_LIMITS)

$(HOLD_CENSUS)/%/buffers.tsv: $(FLOW_RESULTS)/%.odb scripts/hold_census.tcl
	mkdir -p $(@D)
	HOLD_DB=$< HOLD_SDC=constraints/flow.sdc HOLD_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_COPY) \
	    HOLD_BEFORE=$(if $(filter 4_cts,$*),$(FLOW_REPORTS)/4_cts_hold_endpoints.tsv) \
	    $(LAYOUT_TCL) scripts/hold_census.tcl > $(@D)/census.log 2>&1; status=$$?; \
	    grep '^hold_census:' $(@D)/census.log || tail -n 20 $(@D)/census.log; exit $$status

$(HOLD_CENSUS)/4_cts/buffers.tsv: $(FLOW_REPORTS)/4_cts_hold_endpoints.tsv

$(FLOW_REPORTS)/4_cts_hold_endpoints.tsv:
	@echo "hold_census: $@ is missing, and only the clock tree stage writes it"; exit 1

# Measure the registers' clock arrivals at each stage
# The clock tree stage's database is timed on the placement estimate, the global route stage's on its routes
# and the final stage on sign-off's parasitics of it, each at FF and SS in a session of its own, with the
# flow's own layer values. The summary compares them with the final stage's, leaf by leaf and by the layer
# that carries most of each leaf's route.
ARRIVALS = $(FLOW_WORK)/clock_arrivals
ARRIVAL_FINAL ?= 7_eco
ARRIVAL_SPEF ?= build/signoff/ldpc_decoder/parasitics
ARRIVAL_CASES = $(ARRIVAL_FINAL):spef 4_cts:estimate 5_1_grt:global_routing
arrival_file = $(ARRIVALS)/$(subst :,_,$(1))_$(2).tsv

clock-arrivals: $(foreach case,$(ARRIVAL_CASES),$(foreach corner,FF SS,$(call arrival_file,$(case),$(corner)))) \
        scripts/clock_arrivals.py
	python3 scripts/clock_arrivals.py \
	    $(foreach case,$(ARRIVAL_CASES),$(foreach corner,FF SS,--arrivals $(subst :,_,$(case)) $(corner) $(call arrival_file,$(case),$(corner)))) \
	    --layers 5_1_grt_global_routing $(ARRIVALS)/5_1_grt_global_routing_layers.tsv \
	    --def $(ARRIVAL_FINAL)_spef $(FLOW_RESULTS)/$(ARRIVAL_FINAL).def --tsv $(ARRIVALS)/changes.tsv | tee $(ARRIVALS)/summary.txt

define arrival_rule
$(call arrival_file,$(1):$(2),$(3)): $(FLOW_RESULTS)/$(1).odb scripts/clock_arrivals.tcl $(LAYER_PARASITICS) \
        $(if $(filter spef,$(2)),$(ARRIVAL_SPEF)/$(3).spef)
	mkdir -p $(ARRIVALS)
	ARRIVAL_DB=$(FLOW_RESULTS)/$(1).odb ARRIVAL_CORNER=$(3) PLATFORM_DIR=$(PLATFORM_COPY) \
	    ARRIVAL_WIRES=$(if $(filter spef,$(2)),$(ARRIVAL_SPEF)/$(3).spef,$(2)) ARRIVAL_OUT=$$@.part \
	    $(if $(filter FF_global_routing,$(3)_$(2)),ARRIVAL_LAYERS=$(ARRIVALS)/$(1)_$(2)_layers.tsv) \
	    $(LAYOUT_TCL) scripts/clock_arrivals.tcl > $$@.log 2>&1 \
	    || { tail -n 20 $$@.log; exit 1; }
	grep '^clock_arrivals:' $$@.log
	mv $$@.part $$@
endef
$(foreach case,$(ARRIVAL_CASES),$(foreach corner,FF SS,$(eval $(call arrival_rule,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(corner)))))

# Check the floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/2_floorplan.def $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/2_floorplan.def --floorplan \
	    --lef $(PLATFORM_COPY)/lef --settings flow/config.mk $(FLOW_WORK)/floorplan.mk
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.def --chains --record $(FLOW_RESULTS)/scan_chains_3_place.tsv \
	    --lef $(PLATFORM_COPY)/lef --settings flow/config.mk $(FLOW_WORK)/floorplan.mk
