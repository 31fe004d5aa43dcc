# Tool commands of the project's own checks
KIT_DIR = $(FLOW_HOME)/platforms/asap7
comma := ,
space := $() $()

# Scan a layout check's logs for faults
LAYOUT_LOG_CHECK = python3 tools/check_layout_logs.py --unclocked-allowed '^spare_c[0-9]+_flop/CLK$$'

# Simulate a netlist for the scan shift test
# Cell models run without their specify blocks, whose zero-delay checks would only set notifiers.
SHIFT_SIMULATE = $(SIMULATE) --threads 4 -nospecify --timescale 1ns/1ps
SHIFT_KIT_MODELS = $(KIT_DIR)/verilog/stdcell

# Slow-corner Liberty for the equivalence check
# The kit's own files are named, since eqcheck refuses a path through the platform copy's links.
EQUIVALENCE_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeram_256x64,$(KIT_DIR)/lib/NLDM/$(macro).lib)

# Write the reference of the RTL
# Words: the reference file, then the RTL files. The findings name every x and undriven net of the RTL.
define write_reference
	mkdir -p $(dir $(1))
	$(REFERENCE) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 \
	    || { cat $(1).log; exit 1; }
endef

# Prove a netlist equal to the reference
# Words: the working folder, the netlist, the reference and the synthesis stages. eqcheck refuses inputs in its
# working folder and paths through a link, so the inputs are copied one folder below, and it runs from the
# folder's real path. Its exit goes to the folder's status file: 0 is a proof, 1 a difference, 2 no answer
# within the budget, and higher a refusal.
define prove_equal
	rm -rf $(1)/in $(1)/job.yaml $(1)/eqcheck.log $(1)/report.json $(1)/run.log $(1)/status
	mkdir -p $(1)/in
	python3 scripts/strip_ports.py $(2) --top ldpc_decoder --port scan_out --output $(1)/in/net.v
	cp $(3) $(1)/in/ref.v
	cp $(3).boxes $(1)/in/ref.v.boxes
	cp -r $(4) $(1)/in/stages
	{ cat tools/equiv_job.yaml; \
	  printf "liberty_files: [%s]\n" "$(subst $(space),$(comma) ,$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))"; \
	} > $(1)/job.yaml
	real=$$(realpath $(1)); status=0; \
	    (cd $$real && $(EQUIVALENCE) job.yaml > run.log 2>&1) || status=$$?; \
	    grep -h "Verdict" $$real/run.log || tail -n 5 $$real/run.log; \
	    echo "equivalence: exit $$status in $(1)"; echo $$status > $$real/status
endef
