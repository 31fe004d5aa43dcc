# Functional ECO of release 1.1 on the release 1.0 database
ECO_WORK = build/eco
ECO_SOURCE = $(ECO_WORK)/source
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH = $(ECO_WORK)/synth
ECO_RESULTS = $(FLOW_WORK)/results/asap7/ldpc_decoder/release_1_1
ECO_BASE = $(FLOW_RESULTS)/7_eco

.PHONY: eco-source eco-synth eco-patch eco-layout

# Apply the patches to a copy of the release sources
# Files of the copy keep their dates while their content stays, and the RTL's stamp changes only with it.
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) design.json scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(addprefix --patch ,$(ECO_PATCHES))
	touch $@

$(ECO_RTL_FILES) $(ECO_SOURCE)/rtl.sha256 $(ECO_SOURCE)/design.json: $(ECO_SOURCE)/applied

# Synthesize the patched RTL
# The script and constraints are those of release 1.0.
eco-synth: $(ECO_SYNTH)/ldpc_decoder.v

$(ECO_SYNTH)/ldpc_decoder.v: SYNTH_WORK = $(ECO_SYNTH)
$(ECO_SYNTH)/ldpc_decoder.v: RTL_INCLUDES = $(ECO_SOURCE)/rtl
$(ECO_SYNTH)/ldpc_decoder.v: $(ECO_SOURCE)/rtl.sha256 constraints/synth.sdc constraints/func.sdc tools/synth.tcl \
        $(PLATFORM_TECH_LEF)
	mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(PLATFORM_COPY) constraints/synth.sdc $(ECO_SYNTH) ldpc_decoder $(ECO_RTL_FILES)

# Write the patch of the changed cones
# Endpoints whose function differs between the released netlist and the patched synthesis get their cones
# copied, down to nets of the release that already carry the same function.
ECO_PATCH = $(ECO_WORK)/patch/patch.tcl
ECO_FUNCTION_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_COPY)/lib/NLDM/$(macro).lib)

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_SYNTH)/ldpc_decoder.v $(NETLISTS)/7_eco.v $(ECO_BASE).def scripts/functional_eco.py
	mkdir -p $(@D)
	python3 scripts/functional_eco.py --base $(NETLISTS)/7_eco.v --base-def $(ECO_BASE).def \
	    --patched $(ECO_SYNTH)/ldpc_decoder.v --lib $(ECO_FUNCTION_LIBS) --tcl $@ --report $(@D)/patch.tsv

# Lay the patch into the released database
# The ECO times the release on the parasitics of its own sign-off run, and writes its stage, its scan chain
# record and a summary of what it added, removed and rewired.
ECO_STAGE = $(ECO_RESULTS)/8_eco
ECO_RELEASE_PARASITICS = $(SIGNOFF_OUT)/parasitics

eco-layout: $(ECO_STAGE).gds

$(ECO_STAGE).odb: $(ECO_PATCH) flow/functional_eco.tcl $(ECO_BASE).odb $(ECO_RELEASE_PARASITICS)/SS.spef \
        $(ECO_RELEASE_PARASITICS)/FF.spef $(FLOW_RESULTS)/scan_chains.tsv
	mkdir -p $(ECO_RESULTS)
	ECO_BASE_DB=$(ECO_BASE).odb ECO_SDC=constraints/flow.sdc ECO_SPEF_DIR=$(ECO_RELEASE_PARASITICS) \
	    ECO_PATCH=$(ECO_PATCH) ECO_PREFIX=eco ECO_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.tsv \
	    ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv ECO_OUT=$(ECO_STAGE) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) \
	    PLATFORM_DIR=$(PLATFORM_COPY) FILL_CELLS="$(ECO_FILL_CELLS)" \
	    $(LAYOUT_TCL) flow/functional_eco.tcl > $(ECO_WORK)/eco.log 2>&1 || { tail -n 30 $(ECO_WORK)/eco.log; exit 1; }
	grep '^eco:' $(ECO_WORK)/eco.log

$(ECO_STAGE).gds: $(ECO_STAGE).odb
	cd $(ECO_RESULTS) && GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=ldpc_decoder \
	    -rd in_def=8_eco.def -rd in_files="$(foreach flavour,L R SL,$(abspath $(PLATFORM_COPY)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds))" \
	    -rd seal_file="" -rd out_file=8_eco.gds -rd tech_file=$(abspath $(FLOW_WORK))/objects/asap7/ldpc_decoder/base/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
	$(PYTHON_EXE) scripts/check_gds_stack.py $@

# Write the ECO's netlist
$(NETLISTS)/8_eco.v: $(ECO_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(NETLISTS)
	FLOW_DB=$< FLOW_NETLIST=$@ $(LAYOUT_TCL) scripts/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# Run the bench, mutants and coverage on the patched RTL
# They are sign-off's own checks, run on the ECO's configuration, each into a folder of its own.
ECO_CONFIG = signoff/ldpc_decoder_eco.toml
ECO_SIGNOFF = signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
ECO_SIGNOFF_OUT = build/signoff/ldpc_decoder_eco

.PHONY: eco-bench eco-mutants eco-coverage eco-signoff eco-equiv eco-scan-shift eco-xcheck eco-final-checks \
    eco-check-floorplan eco-bench-figures eco-ir eco-views eco-views-timing eco-views-compare eco-tests-first eco-images

eco-bench: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_SIGNOFF_OUT).bench

eco-mutants: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only mutants --out $(ECO_SIGNOFF_OUT).mutants

eco-coverage: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only coverage --out $(ECO_SIGNOFF_OUT).coverage

# Run the new bench checks on the release RTL
# The bench patch alone goes onto a copy of release 1.0, and the runs that check the new responses must fail
# there, each with a response error, while the other runs pass.
ECO_TESTS_FIRST = $(ECO_WORK)/tests_first
ECO_FAILING_RUNS = test=axi test=reset_axi test=reset_core
eco-tests-first: eco/tb.patch scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO_TESTS_FIRST)/source --patch eco/tb.patch
	-$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(ECO_TESTS_FIRST) \
	    BENCH_FILES=$(ECO_TESTS_FIRST)/source/tb/ldpc_decoder_tb.sv > $(ECO_TESTS_FIRST)/runs.log 2>&1
	cat $(ECO_TESTS_FIRST)/runs.log
	python3 scripts/check_tests_first.py $(ECO_TESTS_FIRST)/runs.log --logs $(ECO_TESTS_FIRST)/verilator \
	    --failing $(ECO_FAILING_RUNS)

# Prove the ECO's netlist equal to the patched RTL
ECO_EQ = $(EQ_WORK)/eco
$(ECO_EQ)/reference/ref.v: $(ECO_SOURCE)/rtl.sha256 tools/checks.mk
	$(call write_reference,$@,$(ECO_RTL_FILES))

eco-equiv: $(ECO_EQ)/final/proved
$(ECO_EQ)/final/proved: $(NETLISTS)/8_eco.v $(ECO_EQ)/reference/ref.v tools/equiv_job.yaml scripts/strip_ports.py
	$(call prove_equal,$(@D),$<,$(ECO_EQ)/reference/ref.v,$(ECO_SYNTH)/stages)
	[ "$$(cat $(@D)/status)" = 0 ] && touch $@

# Run the project's own checks on the ECO
eco-scan-shift: $(NETLISTS)/8_eco.v $(ECO_STAGE).odb scripts/scan_shift.py
	python3 scripts/scan_shift.py $< --chains $(ECO_RESULTS)/scan_chains.tsv --kit-models $(SHIFT_KIT_MODELS) \
	    --models $(MACRO_MODELS) --simulator "$(SHIFT_SIMULATE)" --work $(SHIFT_WORK)/8_eco

eco-xcheck: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench-xcheck RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES=-I$(ECO_SOURCE)/rtl \
	    XCHECK_FILES=$(ECO_SOURCE)/tb/ldpc_decoder_xcheck_tb.sv BENCH_DIR=$(ECO_WORK)/bench

eco-final-checks: $(ECO_STAGE).def $(ECO_STAGE).gds
	python3 scripts/check_vt_mix.py $(ECO_STAGE).def
	python3 scripts/check_grid_share.py $(ECO_STAGE).def $(PLATFORM_TECH_LEF)
	python3 scripts/check_gds_stack.py $(ECO_STAGE).gds

eco-check-floorplan: $(ECO_STAGE).def
	python3 scripts/check_floorplan.py $(ECO_STAGE).def --chains --record $(ECO_RESULTS)/scan_chains.tsv \
	    --lef $(PLATFORM_COPY)/lef --settings flow/config.mk $(FLOW_WORK)/floorplan.mk

eco-bench-figures: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench-figures RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES=-I$(ECO_SOURCE)/rtl \
	    BENCH_FILES=$(ECO_SOURCE)/tb/ldpc_decoder_tb.sv BENCH_DIR=$(ECO_WORK)/bench

eco-ir:
	$(MAKE) --no-print-directory ir-estimate IR_RESULTS=$(ECO_RESULTS) IR_STAGE=8_eco \
	    IR_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv

# Sign off the ECO
# The release's sign-off run comes first, since the ECO reads its parasitics. The whole run then judges the
# ECO's database, and the project's own checks follow it.
eco-signoff: platform $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory eco-layout
	$(ECO_SIGNOFF) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	python3 scripts/run_steps.py eco-tests-first eco-equiv eco-scan-shift eco-xcheck eco-final-checks eco-check-floorplan \
	    eco-bench-figures eco-ir --record $(ECO_WORK)/signoff_steps.tsv && exit $$status

# Write and time the release 1.1 views from the ECO's database
ECO_VIEW_SETTINGS = VIEW_RESULTS=$(ECO_RESULTS) VIEW_STAGE=8_eco VIEW_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
    VIEW_REPORT=$(ECO_SIGNOFF_OUT)/report.json VIEW_CHAINS=$(ECO_RESULTS)/scan_chains.tsv VIEWS=$(ECO_WORK)/views \
    COMPARE_MORE_PINS="s_axi_bresp[1] s_axi_rresp[1]"

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS) RUN=$(RUN)

eco-views-timing:
	$(MAKE) --no-print-directory views-timing $(ECO_VIEW_SETTINGS)

eco-views-compare:
	$(MAKE) --no-print-directory views-compare $(ECO_VIEW_SETTINGS)

# Draw the ECO's cells in the released layout
# doc/images/eco.png is a committed copy of this target's output.
eco-images: $(PICTURES)/eco.png

$(PICTURES)/eco.png: $(ECO_STAGE).def scripts/render_eco.py scripts/render_units.py scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_eco.py $< $@ --summary $(ECO_STAGE).summary.tsv --width 900 --lef $(PICTURE_LEFS)
