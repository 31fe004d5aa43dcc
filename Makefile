# ldpc_decoder build, checks and hand-off
SHELL := /bin/bash
.DEFAULT_GOAL := test

# Put back the dates of unchanged sources
# A checkout or an editor can rewrite a file without changing it. Its first date is put back before make compares
# any, so that synthesis and each layout stage are redone only when the content of one of their inputs changed.
$(shell python3 scripts/content_stamps.py --record build/stamps/sources.tsv >&2)
ifneq ($(.SHELLSTATUS),0)
$(error the content stamps of the sources could not be written)
endif

include flow/flow.mk
include tools/sim.mk
include tools/checks.mk

# Give synthesis plain include folders
# The bench include, read after the flow's, turns RTL_INCLUDES into compiler options.
$(FLOW_RESULTS)/1_synth.v: RTL_INCLUDES = $(call design_key,d["inc"])

SIGNOFF_CONFIG = signoff/ldpc_decoder.toml
SIGNOFF_CORES ?= 4
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
SIGNOFF_OUT = build/signoff/ldpc_decoder
NETLISTS = build/netlists
EQ_WORK = build/eq
SHIFT_WORK = build/shift
VIEWS = build/views
LIMITS = signoff/ldpc_decoder.limits.toml

.PHONY: ir-final test model-test mutants coverage placement place-checks equiv equiv-synth equiv-place equiv-fault early \
    scan-shift check-faults layout-faults shift-faults signoff scan-shift-final final-checks bench-figures views \
    views-timing views-compare views-compare-fault power-breakdown abstract-compare abstract-compare-fault views-release-compare \
    spare-census spare-census-placed spare-faults eco-tools-test hold-targets

# Give sign-off the memories' timing views without the kit's placeholder power
MACRO_VIEWS = $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,build/macro_views/$(macro).lib)
platform: $(MACRO_VIEWS)
$(MACRO_VIEWS) &: scripts/macro_power_views.py
	python3 scripts/macro_power_views.py --out build/macro_views

# Run what CI runs
# The steps run one after another. A step that needs an earlier one is skipped when that one failed.
CI_STEPS = model-test demap-unit bench placement place equiv-place early check-floorplan spare-census-placed \
    scan-shift check-faults eco-tools-test mutants coverage
CI_PLACED = place equiv-place early check-floorplan spare-census-placed scan-shift check-faults
CI_NEEDS = mutants:bench coverage:bench $(addsuffix :placement,$(CI_PLACED))
test:
	@mkdir -p build
	python3 scripts/run_steps.py $(CI_STEPS) --needs $(CI_NEEDS) --record build/test_steps.tsv

# Test the model and the scripts that need no build
model-test:
	python3 tests/test_model.py
	python3 tests/test_make_platform.py
	python3 tests/test_check_floorplan.py
	python3 tests/test_check_bench_figures.py
	python3 tests/test_final_checks.py
	python3 tests/test_macro_power_views.py
	python3 tests/test_compare_abstract.py
	python3 tests/test_compare_releases.py
	python3 tests/test_check_tests_first.py
	python3 tests/test_check_spares.py SmallLayout
	python3 tests/test_hold_census.py

# Run the bench and mutants through sign-off
# Each partial run writes to a folder of its own, since a run empties its folder first. Sign-off reads the
# corners' extraction rules from the platform copy even here. The bench include's own runs in Verilator and the
# four-state simulator come first, as the bench target there is the same target.
bench: platform
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT).bench

mutants: platform
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT).mutants

coverage: platform
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT).coverage

# Build the placed design without its checks
placement: $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/3_place_timing.rpt

# Check the placed design in each mode
# The flow fails here on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# open supply pin, as the checks' logs and the stage logs show.
PLACE_CHECKS = $(FLOW_WORK)/place_checks
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/ldpc_decoder/base
place: place-checks

place-checks: $(FLOW_RESULTS)/3_place.odb scripts/check_placed.tcl
	mkdir -p $(PLACE_CHECKS)
	for mode in flow shift; do \
	  FLOW_DB=$< FLOW_SDC=constraints/$$mode.sdc PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) scripts/check_placed.tcl > $(PLACE_CHECKS)/$$mode.log 2>&1; \
	done
	$(LAYOUT_LOG_CHECK) $(PLACE_CHECKS)/flow.log $(PLACE_CHECKS)/shift.log \
	    --flow-logs $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log

# Write the netlist of a layout stage
$(NETLISTS)/%.v: $(FLOW_RESULTS)/%.odb scripts/write_netlist.tcl
	mkdir -p $(NETLISTS)
	FLOW_DB=$< FLOW_NETLIST=$@ $(LAYOUT_TCL) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# Prove the synthesized and the placed netlist equal to the RTL
EQ_REFERENCE = $(EQ_WORK)/reference/ref.v
equiv: equiv-synth equiv-place
equiv-synth: $(EQ_WORK)/synth/proved
equiv-place: $(EQ_WORK)/place/proved

$(EQ_REFERENCE): $(RTL_FILES) tools/checks.mk
	$(call write_reference,$@,$(RTL_FILES))

$(EQ_WORK)/synth/proved: $(FLOW_RESULTS)/1_synth.v $(EQ_REFERENCE) tools/equiv_job.yaml scripts/strip_ports.py
	$(call prove_equal,$(@D),$<,$(EQ_REFERENCE),$(FLOW_WORK)/synth/stages)
	[ "$$(cat $(@D)/status)" = 0 ] && touch $@

$(EQ_WORK)/place/proved: $(NETLISTS)/3_place.v $(EQ_REFERENCE) tools/equiv_job.yaml scripts/strip_ports.py
	$(call prove_equal,$(@D),$<,$(EQ_REFERENCE),$(FLOW_WORK)/synth/stages)
	[ "$$(cat $(@D)/status)" = 0 ] && touch $@

# Prove that a netlist with two outputs swapped differs
# sym_ready rises and dec_valid stays low after reset, so the proof finds the difference within a few cycles.
equiv-fault: $(NETLISTS)/3_place.v $(EQ_REFERENCE) tests/cases/equiv/swap_outputs.sed
	mkdir -p $(EQ_WORK)/fault
	sed -f tests/cases/equiv/swap_outputs.sed $< > $(EQ_WORK)/fault/swapped.v
	if cmp -s $< $(EQ_WORK)/fault/swapped.v; then echo "equiv-fault: the fault changed nothing"; exit 1; fi
	$(call prove_equal,$(EQ_WORK)/fault,$(EQ_WORK)/fault/swapped.v,$(EQ_REFERENCE),$(FLOW_WORK)/synth/stages)
	[ "$$(cat $(EQ_WORK)/fault/status)" = 1 ] && echo "equiv-fault: the swapped outputs were found"

# Judge the constraints and taps of the placed design
early: $(FLOW_RESULTS)/3_place.def platform
	$(SIGNOFF) --early $< --out $(SIGNOFF_OUT).early

# Shift a pattern through every scan chain
# The clock tree stage reorders the chains, so the placed netlist has a chain record of its own.
SHIFT_STAGE ?= 3_place
SHIFT_CHAINS = $(FLOW_RESULTS)/scan_chains$(if $(filter 3_place,$(SHIFT_STAGE)),_3_place).tsv
scan-shift: $(NETLISTS)/$(SHIFT_STAGE).v $(FLOW_RESULTS)/$(SHIFT_STAGE).odb scripts/scan_shift.py
	python3 scripts/scan_shift.py $< --chains $(SHIFT_CHAINS) --kit-models $(SHIFT_KIT_MODELS) \
	    --models $(MACRO_MODELS) --simulator "$(SHIFT_SIMULATE)" --work $(SHIFT_WORK)/$(SHIFT_STAGE)

# See each check of the placed design fail on its deliberate faults
# The three tests run whether or not the others pass.
check-faults:
	$(MAKE) --no-print-directory --keep-going layout-faults shift-faults equiv-fault

layout-faults: $(FLOW_RESULTS)/3_place.odb
	LAYOUT_TCL="$(LAYOUT_TCL)" LAYOUT_LOG_CHECK="$(LAYOUT_LOG_CHECK)" FLOW_DB=$< PLATFORM_DIR=$(PLATFORM_COPY) \
	    python3 tests/test_layout_checks.py

shift-faults: $(NETLISTS)/3_place.v $(FLOW_RESULTS)/3_place.odb
	SHIFT_NETLIST=$< SHIFT_CHAINS=$(FLOW_RESULTS)/scan_chains_3_place.tsv SHIFT_SIMULATE="$(SHIFT_SIMULATE)" \
	    SHIFT_KIT_MODELS=$(SHIFT_KIT_MODELS) SHIFT_MODELS="$(MACRO_MODELS)" python3 tests/test_scan_shift.py

# Rebuild to GDS, mend by ECO and sign off
# The ECO reads sign-off's own parasitics of the routed design, so a parasitics-only run on 6_final comes
# first. The project's own checks run after sign-off, whatever its verdict.
# The layout is signed off twice, at release 1.5's 1.25 GHz and at the specification's 1.1 GHz, each run in a
# folder of its own. The two run side by side, or one after the other with --record, since both write the record.
SIGNOFF_PARASITICS ?= build/signoff_full/parasitics
SIGNOFF_FULL = $(patsubst %/parasitics,%,$(SIGNOFF_PARASITICS))
SIGNOFF_CONFIG_BASE = signoff/ldpc_decoder_1g1.toml
SIGNOFF_OUT_BASE = build/signoff/ldpc_decoder_1g1
SIGNOFF_BASE = signoff run $(SIGNOFF_CONFIG_BASE) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT_BASE)
FINAL_STAGE ?= 7_eco
OWN_CHECKS = scan-shift-final bench-xcheck final-checks check-floorplan spare-census spare-faults hold-targets \
    bench-figures ir-final clock-pin-load clock-pin-load-fault
signoff: platform
	$(MAKE) --no-print-directory final
	$(SIGNOFF) -D stage=6_final --only parasitics --out $(SIGNOFF_FULL)
	$(MAKE) --no-print-directory eco
	mkdir -p $(dir $(SIGNOFF_OUT_BASE))
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
	  $(SIGNOFF) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT); status=$$?; \
	  $(SIGNOFF_BASE) > $(SIGNOFF_OUT_BASE).log 2>&1; base=$$?; \
	else \
	  { $(SIGNOFF_BASE) > $(SIGNOFF_OUT_BASE).log 2>&1; echo $$? > $(SIGNOFF_OUT_BASE).status; } & \
	  $(SIGNOFF) --out $(SIGNOFF_OUT); status=$$?; wait; base=$$(cat $(SIGNOFF_OUT_BASE).status); \
	fi; \
	echo "sign-off at 1.1 GHz ($(SIGNOFF_CONFIG_BASE)):"; tail -n 40 $(SIGNOFF_OUT_BASE).log; \
	[ "$$base" = 0 ] || status=1; \
	python3 scripts/run_steps.py $(OWN_CHECKS) --record build/signoff_steps.tsv || status=1; exit $$status

# Run the metal-only ECO tools on a small layout
# The test builds a block of its own on the platform copy, with spare clusters as the floorplan makes them,
# maps a fix onto them, routes it and takes the spare census. The router runs with two threads.
ECO_TOOLS_WORK = build/eco_tools_test
eco-tools-test: platform
	ECO_TECH_LEF=$(PLATFORM_TECH_LEF) ECO_CELL_LEFS="$(FLOW_CELL_LEFS)" \
	    ECO_LIBS="$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))" \
	    ECO_ROUTER="$(PNR_EXE) -threads 2 -exit" ECO_TEST_WORK=$(ECO_TOOLS_WORK) python3 tests/test_eco_tools.py

# Hold the final database's hold buffers to the release's targets
# Release 1.2 had 1,064 hold buffers between registers and 2,306 in all.
hold-targets:
	$(MAKE) --no-print-directory hold-census HOLD_STAGE=$(FINAL_STAGE) \
	    HOLD_LIMITS="--max-total 2306 --max-class register=1100"

# Hold the clock pin's load to what the chip's clock driver expects
# The clk port's net may reach the tree's root buffer alone, and the pin's load at SS, pins and wire, stays
# within 5 fF (release 1.3.1's views: 2.6 fF; release 1.4's: 44.5 fF, with three memory clock buffers on the net).
# The fault run moves a memory clock buffer's input onto the port's net, as release 1.4's tree stage did, and
# must fail.
CLOCK_LOAD_SETTINGS = LOAD_DB=$(FLOW_RESULTS)/$(FINAL_STAGE).odb LOAD_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
    LOAD_PORT=clk LOAD_MAX_FF=5 LOAD_MAX_PINS=1 PLATFORM_DIR=$(PLATFORM_COPY)
CLOCK_LOAD_WORK = build/clock_pin_load
.PHONY: clock-pin-load clock-pin-load-fault
clock-pin-load:
	mkdir -p $(CLOCK_LOAD_WORK)
	$(CLOCK_LOAD_SETTINGS) $(LAYOUT_TCL) scripts/clock_pin_load.tcl > $(CLOCK_LOAD_WORK)/load.log 2>&1; status=$$?; \
	grep '^clock_pin_load:' $(CLOCK_LOAD_WORK)/load.log || tail -n 20 $(CLOCK_LOAD_WORK)/load.log; \
	grep -q '^clock_pin_load: PASS' $(CLOCK_LOAD_WORK)/load.log && [ $$status = 0 ]

clock-pin-load-fault:
	mkdir -p $(CLOCK_LOAD_WORK)
	$(CLOCK_LOAD_SETTINGS) LOAD_FAULT=clkbuf_memory_0 $(LAYOUT_TCL) scripts/clock_pin_load.tcl \
	    > $(CLOCK_LOAD_WORK)/fault.log 2>&1; status=$$?; \
	grep '^clock_pin_load:' $(CLOCK_LOAD_WORK)/fault.log || tail -n 20 $(CLOCK_LOAD_WORK)/fault.log; \
	if [ $$status = 1 ] && grep -q '^clock_pin_load: fault planted' $(CLOCK_LOAD_WORK)/fault.log \
	    && grep -q '^clock_pin_load: FAIL' $(CLOCK_LOAD_WORK)/fault.log; then \
	  echo "clock-pin-load-fault: the memory buffer on the port's net was found"; \
	else echo "clock-pin-load-fault: the check missed the planted fault"; exit 1; fi

# Count the spare cells and measure their reach
# The check holds a stage's DEF to the spare record that the floorplan wrote: every spare in its place with its
# master, its inputs tied low in its own cluster and its outputs open, a whole cluster within 30 um of every
# placed logic cell, and enough spare flops and gates beside the AXI register block. The spares' share of the
# placed cells is judged on the final database, which holds the tree's and the repairs' cells too, and so are
# the placed cells themselves, which release 1.5 holds to 54,000, about 5% over release 1.4's 51,517.
SPARE_STAGE ?= $(FINAL_STAGE)
SPARE_WORK = build/spares
SPARE_RECORD = $(FLOW_RESULTS)/spare_cells.tsv
SPARE_MAX_SHARE = 1.5
MAX_PLACED_CELLS = 54000
SPARE_NEAR_BLOCK = u_axi_regs.
SPARE_NEAR_DISTANCE = 40
SPARE_NEAR_FLOPS = 12
SPARE_NEAR_GATES = 72
spare-census: $(FLOW_RESULTS)/$(SPARE_STAGE).def $(SPARE_RECORD) scripts/check_spares.py
	mkdir -p $(SPARE_WORK)
	python3 scripts/check_spares.py $< --record $(SPARE_RECORD) --lef $(FLOW_CELL_LEFS) \
	    --chains $(FLOW_RESULTS)/scan_chains$(if $(filter 3_place,$(SPARE_STAGE)),_3_place).tsv \
	    $(if $(filter $(FINAL_STAGE),$(SPARE_STAGE)),--max-share $(SPARE_MAX_SHARE) --max-placed $(MAX_PLACED_CELLS)) \
	    --near-block $(SPARE_NEAR_BLOCK) --near-distance $(SPARE_NEAR_DISTANCE) \
	    --near-flops $(SPARE_NEAR_FLOPS) --near-gates $(SPARE_NEAR_GATES) --json $(SPARE_WORK)/$(SPARE_STAGE).json

spare-census-placed:
	$(MAKE) --no-print-directory spare-census SPARE_STAGE=3_place

# See the spare check fail on a DEF with one cluster removed and one with a spare resized
spare-faults: $(FLOW_RESULTS)/$(SPARE_STAGE).def $(SPARE_RECORD) tests/test_check_spares.py
	mkdir -p $(SPARE_WORK)/faults
	SPARE_DEF=$< SPARE_RECORD=$(SPARE_RECORD) SPARE_LEFS="$(FLOW_CELL_LEFS)" SPARE_WORK=$(SPARE_WORK)/faults \
	    python3 tests/test_check_spares.py RealLayout

# Estimate the static drop with the specification's memory power
# It cross-checks sign-off's ir item with the router's own grid analysis. The specification gives the memories'
# power at 1.1 GHz, so the estimate at 1.25 GHz scales it by 1,250/1,100.
ir-final:
	$(MAKE) --no-print-directory ir-estimate IR_STAGE=$(FINAL_STAGE) IR_POWER=$(SIGNOFF_OUT)/power/instances.tsv \
	    IR_MACRO_SCALE=1.13636

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SHIFT_STAGE=$(FINAL_STAGE)

# The routed database comes with its GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds

# Check the SLVT share, the grid's track share and the stack of the final layout
final-checks: $(FLOW_RESULTS)/$(FINAL_STAGE).def $(FLOW_RESULTS)/$(FINAL_STAGE).gds
	python3 scripts/check_vt_mix.py $(FLOW_RESULTS)/$(FINAL_STAGE).def
	python3 scripts/check_grid_share.py $(FLOW_RESULTS)/$(FINAL_STAGE).def $(PLATFORM_TECH_LEF)
	python3 scripts/check_gds_stack.py $(FLOW_RESULTS)/$(FINAL_STAGE).gds

# Hold the bench's frame interval and latency to their goals
bench-figures: bench-verilator
	python3 scripts/check_bench_figures.py "$(BENCH_DIR)/verilator/test=workload.log" --limits $(LIMITS)

# Write the hand-off views
# Each corner's Liberty comes from a session of its own, since one session with several corners mixes their
# delays into each view. The views read an SDC without driving cells, which would count into every arc.
# Every view is timed on sign-off's own parasitics, which go out with it. Each mode's SDC gets a numeric form
# for each corner, with the port budgets counted from that corner's mean clock arrival, as sign-off counts them.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_RESULTS = $(FLOW_RESULTS)
VIEW_STAGE = $(FINAL_STAGE)
VIEW_DB = $(VIEW_RESULTS)/$(VIEW_STAGE).odb
VIEW_PARASITICS = $(SIGNOFF_OUT)/parasitics
VIEW_REPORT = $(SIGNOFF_OUT)/report.json
VIEW_CHAINS = $(FLOW_RESULTS)/scan_chains.tsv
VIEW_FIX ?=
VIEW_LOGS = $(VIEWS)/logs
VIEW_LEFS = $(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)
RUN ?= unrecorded
views: $(VIEW_DB) $(VIEW_RESULTS)/$(VIEW_STAGE).def $(VIEW_RESULTS)/$(VIEW_STAGE).gds \
        $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(corner).spef) scripts/write_views.tcl \
        scripts/write_numeric_sdc.tcl scripts/finish_abstract_lef.py scripts/write_scan_description.py \
        scripts/write_manifest.py
	rm -rf $(VIEWS) && mkdir -p $(VIEW_LOGS)
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_PARASITICS)/$$corner.spef $(VIEWS)/ldpc_decoder_$$corner.spef || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    FLOW_DB=$(VIEW_DB) SDC_SOURCE=constraints/$$mode.sdc SDC_CORNER=$$corner \
	      SDC_SPEF=$(VIEWS)/ldpc_decoder_$$corner.spef SDC_OUT=$(VIEWS)/ldpc_decoder_$${mode}_$$corner.sdc \
	      PLATFORM_DIR=$(PLATFORM_COPY) $(LAYOUT_TCL) scripts/write_numeric_sdc.tcl \
	      > $(VIEW_LOGS)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -n 20 $(VIEW_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    grep '^write_numeric_sdc:' $(VIEW_LOGS)/sdc_$${mode}_$$corner.log; \
	  done; \
	done
	for corner in $(VIEW_CORNERS); do \
	  { grep -v set_driving_cell $(VIEWS)/ldpc_decoder_func_$$corner.sdc; \
	    echo 'set_false_path -from [get_ports {rst_n s_axi_aresetn}]'; } > $(VIEW_LOGS)/views_input_$$corner.sdc; \
	  FLOW_DB=$(VIEW_DB) VIEW_SDC=$(VIEW_LOGS)/views_input_$$corner.sdc VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(VIEWS)/ldpc_decoder_$$corner.spef VIEW_RAW_LEF=$(VIEW_LOGS)/ldpc_decoder_raw.lef \
	    VIEWS=$(VIEWS) PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) scripts/write_views.tcl > $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/finish_abstract_lef.py $(VIEW_LOGS)/ldpc_decoder_raw.lef --def $(VIEW_RESULTS)/$(VIEW_STAGE).def \
	    --out $(VIEWS)/ldpc_decoder.lef
	cp $(VIEW_RESULTS)/$(VIEW_STAGE).gds $(VIEWS)/ldpc_decoder.gds
	$(PYTHON_EXE) scripts/check_gds_stack.py $(VIEWS)/ldpc_decoder.gds
	python3 scripts/write_scan_description.py $(VIEWS)/ldpc_decoder.v --lef $(VIEW_LEFS) \
	    --shift-sdc constraints/shift.sdc --record $(VIEW_CHAINS) $(if $(VIEW_FIX),--fix $(VIEW_FIX)) \
	    --json $(VIEWS)/ldpc_decoder_scan.json --table $(VIEWS)/ldpc_decoder_scan.txt
	python3 scripts/write_manifest.py $(VIEWS) --stage $(VIEW_STAGE) --run $(RUN) --skip 'logs/*' \
	    --source '*.gds=$(VIEW_RESULTS)/$(VIEW_STAGE).gds' \
	    --source '*.spef=$(VIEW_PARASITICS)' \
	    --source '*_func_*.sdc=constraints/func.sdc $(VIEW_DB) $(VIEW_PARASITICS)' \
	    --source '*_shift_*.sdc=constraints/shift.sdc $(VIEW_DB) $(VIEW_PARASITICS)' \
	    --source '*.lib=$(VIEW_DB) constraints/func.sdc $(VIEW_PARASITICS)' \
	    --source '*.lef=$(VIEW_DB) $(VIEW_RESULTS)/$(VIEW_STAGE).def' \
	    --source '*_scan.*=$(VIEW_DB) constraints/shift.sdc $(VIEW_CHAINS)' \
	    --source '*.v=$(VIEW_DB)'
	ls -l $(VIEWS)

# Time the final database with the numeric functional SDC of each corner
# The figures go beside sign-off's in a run record. This is a comparison, not a check.
views-timing:
	for corner in $(VIEW_CORNERS); do \
	  FLOW_DB=$(VIEW_DB) VIEW_SDC=$(VIEWS)/ldpc_decoder_func_$$corner.sdc VIEW_SPEF=$(VIEWS)/ldpc_decoder_$$corner.spef \
	    VIEW_CORNER=$$corner MACRO_VIEWS=build/macro_views PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) scripts/time_views.tcl > $(VIEW_LOGS)/time_func_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_LOGS)/time_func_$$corner.log; exit 1; }; \
	  grep '^time_views:' $(VIEW_LOGS)/time_func_$$corner.log; \
	done
	python3 -c 'import json; f = json.load(open("$(VIEW_REPORT)"))["figures"]; \
	    [print("sign-off: %s setup %.3f ps hold %.3f ps" % (c, 1000 * f["setup_slack_func_%s_ns" % c], \
	     1000 * f["hold_slack_func_%s_ns" % c])) for c in "$(VIEW_CORNERS)".split()]'

# Compare the views with the block's own timing
# Each corner's netlist is timed in a session of its own, on the SDC and parasitics that its view was written
# from. The reset pins have no arcs in the views, since both are asynchronous and enter their synchronizers.
COMPARE_CORNERS = SS TT FF
COMPARE_WORK = $(VIEWS)/compare
COMPARE_PINS = sym_data[0] sym_data[31] sym_valid sym_last dec_ready s_axi_awaddr[0] s_axi_wdata[0] \
    s_axi_awvalid s_axi_rready sym_ready dec_data[0] dec_data[63] dec_valid dec_last dec_fail s_axi_awready \
    s_axi_rdata[0] s_axi_bvalid s_axi_bresp[1] s_axi_rvalid s_axi_rresp[1] clk s_axi_aclk
views-compare: TOOL_THREADS = 4
views-compare: scripts/compare_views.tcl scripts/compare_views.py
	mkdir -p $(COMPARE_WORK)
	for corner in $(COMPARE_CORNERS); do \
	  rm -f $(COMPARE_WORK)/netlist_$$corner.tsv; \
	  FLOW_DB=$(VIEW_DB) VIEW_SDC=$(VIEW_LOGS)/views_input_$$corner.sdc VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(VIEWS)/ldpc_decoder_$$corner.spef COMPARE_OUT=$(COMPARE_WORK)/netlist_$$corner.tsv \
	    COMPARE_PINS='$(foreach pin,$(COMPARE_PINS),$(firstword $(subst :, ,$(pin))))' PLATFORM_DIR=$(PLATFORM_COPY) \
	    $(LAYOUT_TCL) scripts/compare_views.tcl > $(COMPARE_WORK)/netlist_$$corner.log 2>&1 \
	    || { tail -n 20 $(COMPARE_WORK)/netlist_$$corner.log; exit 1; }; \
	  grep '^compare_views:' $(COMPARE_WORK)/netlist_$$corner.log; \
	done
	python3 scripts/compare_views.py --table $(COMPARE_WORK)/table.tsv \
	    $(foreach corner,$(COMPARE_CORNERS),--view $(corner)=$(VIEWS)/ldpc_decoder_$(corner).lib \
	      --netlist $(corner)=$(COMPARE_WORK)/netlist_$(corner).tsv) \
	    $(foreach pin,$(COMPARE_PINS),'$(pin)')

# See the comparison fail on a scaled table, a pin without arcs, an arc without a path and absent figures
views-compare-fault: tests/test_compare_views.py
	COMPARE_VIEW=$(VIEWS)/ldpc_decoder_SS.lib COMPARE_NETLIST=$(COMPARE_WORK)/netlist_SS.tsv COMPARE_CORNER=SS \
	    python3 tests/test_compare_views.py

# Break the power down by class and unit
# Each instance is timed on sign-off's parasitics and port loads at TT with the workload's activity, and each
# register's clock share is what it draws with its other pins held still.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_STAGE ?= $(FINAL_STAGE)
POWER_WORK = build/power/$(notdir $(POWER_RUN))
POWER_LIBS = $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) $(MACRO_VIEWS)
power-breakdown: $(FLOW_RESULTS)/$(POWER_STAGE).odb scripts/power_breakdown.tcl scripts/power_breakdown.py
	mkdir -p $(POWER_WORK)
	FLOW_DB=$< POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	    POWER_SDC=$(POWER_RUN)/power/ports.sdc POWER_LIBS="$(POWER_LIBS)" POWER_OUT=$(POWER_WORK)/instances.tsv \
	    POWER_NETS=$(POWER_WORK)/nets.txt $(LAYOUT_TCL) scripts/power_breakdown.tcl > $(POWER_WORK)/breakdown.log 2>&1 \
	    || { tail -n 20 $(POWER_WORK)/breakdown.log; exit 1; }
	grep '^power_breakdown:' $(POWER_WORK)/breakdown.log
	python3 scripts/power_breakdown.py $(POWER_WORK)/instances.tsv --nets $(POWER_WORK)/nets.txt \
	    --report $(POWER_RUN)/report.json --json $(POWER_WORK)/breakdown.json

# Compare the abstract with release 1.3.1's outline and pins
# The reference table is generated from release 1.3.1's abstract, rebuilt from its commit, so a chip that holds
# release 1.3.1 takes this block in its place. Releases 1.1 to 1.3.1 share these pins and this outline.
abstract-compare:
	python3 scripts/compare_abstract.py --reference flow/abstract_release_1_3_1.tsv $(VIEWS)/ldpc_decoder.lef

# Compare the views with release 1.4's
# Pins, arcs, SDC ports and scan chains must match, and every value's change is reported for the
# integration notes.
views-release-compare:
	python3 scripts/compare_releases.py --reference tools/views_release_1_4 --new $(VIEWS) \
	    --table $(VIEWS)/release_compare.rst --json $(VIEWS)/release_compare.json

abstract-compare-fault:
	ABSTRACT_LEF=$(VIEWS)/ldpc_decoder.lef python3 tests/test_compare_abstract.py

