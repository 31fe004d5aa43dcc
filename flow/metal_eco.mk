# Metal-only ECO of release 1.3.1 on the release 1.3 database
ECO_WORK = build/eco
ECO_SOURCE = $(ECO_WORK)/source
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH = $(ECO_WORK)/synth
ECO_RESULTS = $(FLOW_WORK)/results/asap7/ldpc_decoder/release_1_3_1
ECO_BASE = $(FLOW_RESULTS)/7_eco
ECO_STAGE = $(ECO_RESULTS)/8_eco
ECO_PATCH_DIR = $(ECO_WORK)/patch

.PHONY: eco-source eco-synth eco-patch eco-layout eco-base-check

# Apply the patches to a copy of the release sources
# Files of the copy keep their dates while their content stays, and the RTL's stamp changes only with it.
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) design.json scripts/eco_source.py
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(addprefix --patch ,$(ECO_PATCHES))
	touch $@

$(ECO_RTL_FILES) $(ECO_SOURCE)/rtl.sha256 $(ECO_SOURCE)/design.json: $(ECO_SOURCE)/applied

# Synthesize the patched RTL
# The script and constraints are those of release 1.3. The netlist is the reference of the equivalence check.
eco-synth: $(ECO_SYNTH)/ldpc_decoder.v

$(ECO_SYNTH)/ldpc_decoder.v: SYNTH_WORK = $(ECO_SYNTH)
$(ECO_SYNTH)/ldpc_decoder.v: RTL_INCLUDES = $(ECO_SOURCE)/rtl
$(ECO_SYNTH)/ldpc_decoder.v: $(ECO_SOURCE)/rtl.sha256 constraints/synth.sdc constraints/func.sdc tools/synth.tcl \
        $(PLATFORM_TECH_LEF)
	mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(PLATFORM_COPY) constraints/synth.sdc $(ECO_SYNTH) ldpc_decoder $(ECO_RTL_FILES)

# Hold the release database to release 1.3's
# The base of the ECO must be the signed-off database of release 1.3, byte for byte.
eco-base-check: $(ECO_BASE).def
	sha256sum --check eco/release_1_3.sha256

# Map the fix onto the spare cells
# The description gives each gate of the fix and its nets. The script takes a spare for each gate, stitches the
# new flops into the chains, checks the patched netlist against the synthesis of the patched RTL, and writes the
# patched DEF with the changed nets unrouted.
ECO_FUNCTION_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(PLATFORM_COPY)/lib/NLDM/$(macro).lib)
ECO_FIX = eco/status_fix.txt

eco-patch: $(ECO_PATCH_DIR)/patched.def

$(ECO_PATCH_DIR)/patched.def: $(ECO_FIX) $(ECO_SYNTH)/ldpc_decoder.v $(NETLISTS)/7_eco.v $(ECO_BASE).def \
        $(SPARE_RECORD) $(FLOW_RESULTS)/scan_chains.tsv scripts/spare_eco.py
	mkdir -p $(@D) $(ECO_RESULTS)
	python3 scripts/spare_eco.py $(ECO_FIX) --base $(NETLISTS)/7_eco.v --base-def $(ECO_BASE).def \
	    --synth $(ECO_SYNTH)/ldpc_decoder.v --lib $(ECO_FUNCTION_LIBS) --spares $(SPARE_RECORD) \
	    --chains $(FLOW_RESULTS)/scan_chains.tsv --out-def $@ --out-changed $(@D)/changed.txt \
	    --out-fix $(ECO_RESULTS)/spare_fix.tsv --out-chains $(ECO_RESULTS)/scan_chains.tsv \
	    --out-netlist-edits $(@D)/edits.tsv --out-registers $(ECO_RESULTS)/spare_registers.tsv \
	    > $(@D)/spare_eco.log || { tail -n 30 $(@D)/spare_eco.log; exit 1; }
	grep -v '^spare_eco: .* -> ' $(@D)/spare_eco.log | tail -n 12

$(ECO_PATCH_DIR)/changed.txt $(ECO_RESULTS)/spare_fix.tsv $(ECO_RESULTS)/scan_chains.tsv \
    $(ECO_RESULTS)/spare_registers.tsv: $(ECO_PATCH_DIR)/patched.def

# Route the changed nets below M6
# Every other net is held as it is: the scratch layout makes it a special net with the same shapes, so that
# the router routes the changed nets around it, and their wiring is then spliced into the patched DEF.
$(ECO_PATCH_DIR)/scratch.def: $(ECO_PATCH_DIR)/patched.def $(ECO_PATCH_DIR)/changed.txt scripts/hold_nets.py
	python3 scripts/hold_nets.py $< --changed $(ECO_PATCH_DIR)/changed.txt --lef $(PLATFORM_TECH_LEF) --out $@

$(ECO_PATCH_DIR)/routed.def: $(ECO_PATCH_DIR)/scratch.def tools/route_changed.tcl
	ROUTE_DEF=$< ROUTE_OUT=$@ TECH_LEF=$(PLATFORM_TECH_LEF) CELL_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" \
	    $(LAYOUT_TCL) tools/route_changed.tcl > $(ECO_PATCH_DIR)/route.log 2>&1 || { tail -n 30 $(ECO_PATCH_DIR)/route.log; exit 1; }
	grep '^route_changed:' $(ECO_PATCH_DIR)/route.log

$(ECO_STAGE).def: $(ECO_PATCH_DIR)/patched.def $(ECO_PATCH_DIR)/routed.def $(ECO_PATCH_DIR)/changed.txt \
        scripts/splice_routes.py
	python3 scripts/splice_routes.py $< --routed $(ECO_PATCH_DIR)/routed.def --changed $(ECO_PATCH_DIR)/changed.txt \
	    --lef $(PLATFORM_TECH_LEF) \
	    --out $@

# Save the database and time the new paths
# The stage extracts the patched layout with the kit's rules and reports every path through a new net.
eco-layout: $(ECO_STAGE).gds

$(ECO_STAGE).odb: $(ECO_STAGE).def flow/metal_eco.tcl constraints/flow.sdc
	ECO_DEF=$< ECO_OUT=$(ECO_STAGE) ECO_SDC=constraints/flow.sdc TECH_LEF=$(PLATFORM_TECH_LEF) \
	    CELL_LEFS="$(FLOW_CELL_LEFS) $(FLOW_MACRO_LEFS)" RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    PLATFORM_DIR=$(PLATFORM_COPY) $(LAYOUT_TCL) flow/metal_eco.tcl > $(ECO_WORK)/metal_eco.log 2>&1 \
	    || { tail -n 30 $(ECO_WORK)/metal_eco.log; exit 1; }
	grep '^metal_eco:' $(ECO_WORK)/metal_eco.log | sort -k4 -n -s | head -n 40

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
    eco-check-floorplan eco-bench-figures eco-ir eco-views eco-views-timing eco-views-compare eco-tests-first \
    eco-spare-census eco-spare-faults eco-images

eco-bench: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_SIGNOFF_OUT).bench

eco-mutants: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only mutants --out $(ECO_SIGNOFF_OUT).mutants

eco-coverage: platform $(ECO_SOURCE)/applied
	$(ECO_SIGNOFF) --only coverage --out $(ECO_SIGNOFF_OUT).coverage

# Run the new bench checks on the release RTL
# The bench patch alone goes onto a copy of release 1.3. Every run reads STATUS with the counters, so each must
# fail there, first on a STATUS read or its response.
ECO_TESTS_FIRST = $(ECO_WORK)/tests_first
ECO_FAILING_RUNS = test=workload test=noisy test=backpressure test=gaps test=axi test=reset_core test=reset_axi \
    test=last test=order test=slots test=directed1 test=noisy,seed=2
eco-tests-first: eco/tb.patch scripts/eco_source.py platform
	python3 scripts/eco_source.py --out $(ECO_TESTS_FIRST)/source --patch eco/tb.patch
	-$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(ECO_TESTS_FIRST) \
	    BENCH_FILES=$(ECO_TESTS_FIRST)/source/tb/ldpc_decoder_tb.sv \
	    BENCH_DESIGN=$(ECO_TESTS_FIRST)/source/design.json > $(ECO_TESTS_FIRST)/runs.log 2>&1
	cat $(ECO_TESTS_FIRST)/runs.log
	python3 scripts/check_tests_first.py $(ECO_TESTS_FIRST)/runs.log --logs $(ECO_TESTS_FIRST)/verilator \
	    --failing $(ECO_FAILING_RUNS) --pattern 'STATUS|resp|SLVERR|OKAY'

# Prove the ECO's netlist equal to the patched RTL
# The spare flops that stand for the new registers take those registers' names in a copy of the netlist.
# Without the names the proof found no relation between the registers and ended undecided.
ECO_EQ = $(EQ_WORK)/eco
$(ECO_EQ)/reference/ref.v: $(ECO_SOURCE)/rtl.sha256 tools/checks.mk
	$(call write_reference,$@,$(ECO_RTL_FILES))

$(ECO_EQ)/8_eco_named.v: $(NETLISTS)/8_eco.v $(ECO_RESULTS)/spare_registers.tsv scripts/rename_instances.py
	mkdir -p $(@D)
	python3 scripts/rename_instances.py $< --names $(ECO_RESULTS)/spare_registers.tsv --output $@

eco-equiv: $(ECO_EQ)/final/proved
$(ECO_EQ)/final/proved: $(ECO_EQ)/8_eco_named.v $(ECO_EQ)/reference/ref.v tools/equiv_job.yaml scripts/strip_ports.py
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
	$(PYTHON_EXE) scripts/check_gds_stack.py $(ECO_STAGE).gds

eco-check-floorplan: $(ECO_STAGE).def $(ECO_RESULTS)/spare_fix.tsv
	python3 scripts/check_floorplan.py $(ECO_STAGE).def --chains --record $(ECO_RESULTS)/scan_chains.tsv \
	    --fix $(ECO_RESULTS)/spare_fix.tsv \
	    --lef $(PLATFORM_COPY)/lef --settings flow/config.mk $(FLOW_WORK)/floorplan.mk

eco-bench-figures: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory bench-figures RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES=-I$(ECO_SOURCE)/rtl \
	    BENCH_FILES=$(ECO_SOURCE)/tb/ldpc_decoder_tb.sv BENCH_DIR=$(ECO_WORK)/bench BENCH_DESIGN=$(ECO_SOURCE)/design.json

eco-ir:
	$(MAKE) --no-print-directory ir-estimate IR_RESULTS=$(ECO_RESULTS) IR_STAGE=8_eco \
	    IR_POWER=$(ECO_SIGNOFF_OUT)/power/instances.tsv

# Count the spares left and check the ones that the fix uses against its record
eco-spare-census: $(ECO_STAGE).def $(SPARE_RECORD) $(ECO_RESULTS)/spare_fix.tsv scripts/check_spares.py
	mkdir -p $(SPARE_WORK)
	python3 scripts/check_spares.py $< --record $(SPARE_RECORD) --lef $(FLOW_CELL_LEFS) \
	    --chains $(ECO_RESULTS)/scan_chains.tsv --fix $(ECO_RESULTS)/spare_fix.tsv --json $(SPARE_WORK)/8_eco.json

eco-spare-faults: $(ECO_STAGE).def $(SPARE_RECORD) $(ECO_RESULTS)/spare_fix.tsv tests/test_check_spares.py
	mkdir -p $(SPARE_WORK)/faults_eco
	SPARE_DEF=$< SPARE_RECORD=$(SPARE_RECORD) SPARE_LEFS="$(FLOW_CELL_LEFS)" SPARE_WORK=$(SPARE_WORK)/faults_eco \
	    SPARE_FIX=$(ECO_RESULTS)/spare_fix.tsv python3 tests/test_check_spares.py RealLayout

# Sign off the ECO
# The release database is rebuilt first and held to release 1.3's, the ECO stage runs on it, and the whole
# run then judges the ECO's database. The project's own checks follow it.
eco-signoff: platform $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory eco-base-check
	$(MAKE) --no-print-directory eco-layout
	$(ECO_SIGNOFF) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	python3 scripts/run_steps.py eco-tests-first eco-equiv eco-scan-shift eco-xcheck eco-final-checks \
	    eco-check-floorplan eco-spare-census eco-spare-faults eco-bench-figures eco-ir \
	    --record $(ECO_WORK)/signoff_steps.tsv || status=1; exit $$status

# Write, time and compare the release 1.3.1 views from the ECO's database
ECO_VIEW_SETTINGS = VIEW_RESULTS=$(ECO_RESULTS) VIEW_STAGE=8_eco VIEW_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics \
    VIEW_REPORT=$(ECO_SIGNOFF_OUT)/report.json VIEW_CHAINS=$(ECO_RESULTS)/scan_chains.tsv VIEWS=$(ECO_WORK)/views \
    VIEW_FIX=$(ECO_RESULTS)/spare_fix.tsv

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS) RUN=$(RUN)

eco-views-timing:
	$(MAKE) --no-print-directory views-timing $(ECO_VIEW_SETTINGS)

eco-views-compare:
	$(MAKE) --no-print-directory views-compare $(ECO_VIEW_SETTINGS)

eco-abstract-compare:
	$(MAKE) --no-print-directory abstract-compare $(ECO_VIEW_SETTINGS)

# Draw the spare cells that the ECO uses and the wiring of its changed nets
# doc/images/spares.png is a committed copy of this target's output.
eco-images: $(PICTURES)/spares.png

$(PICTURES)/spares.png: $(ECO_STAGE).def $(ECO_RESULTS)/spare_fix.tsv $(ECO_PATCH_DIR)/changed.txt \
        scripts/render_spares.py scripts/render_units.py scripts/render_layout.py
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/render_spares.py $< $@ --width 900 --fix $(ECO_RESULTS)/spare_fix.tsv \
	    --changed $(ECO_PATCH_DIR)/changed.txt --lef $(PICTURE_LEFS)
