# Testbench runs
SHELL := /bin/bash

BENCH_DIR ?= build/bench
THREADS ?= 4
KIT_CELLS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# Read the sources, runs and clock from design.json
design_key = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(str(x) for x in $(1)))')
RTL_FILES := $(call design_key,d["files"])
RTL_INCLUDES := $(addprefix -I,$(call design_key,d["inc"]))
BENCH_TOP := $(call design_key,[d["bench"]["top"]])
BENCH_FILES := $(call design_key,d["bench"]["files"])
PERIOD_NS := $(call design_key,[d["clocks"][0]["period_ns"]])
MACRO_MODELS := $(wildcard sim/*.sv)
SOURCES := $(RTL_FILES) $(MACRO_MODELS) $(addprefix -v ,$(KIT_CELLS))
XCHECK_TOP := ldpc_decoder_xcheck_tb
XCHECK_FILES := tb/ldpc_decoder_xcheck_tb.sv

# One line per run, with the run's name (as the sign-off names it) first
BENCH_DESIGN ?= design.json
list_runs = python3 -c 'import json; [print(p.strip().lstrip("+").replace(" +", ","), p) for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]]'

# Judge a run's log: exit code zero, BENCH PASS last, no failure or error line
define judge_run
  if [ $$rc -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $$log; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
  printf '%-28s %s %6.1f s  %s\n' "$$name" $$result "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"
endef

.PHONY: bench bench-verilator bench-sim bench-xcheck demap-unit

bench: bench-verilator bench-sim bench-xcheck

# Build the bench in Verilator as the sign-off builds it
$(BENCH_DIR)/verilator/obj/$(BENCH_TOP): $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "building $(BENCH_TOP) in Verilator"
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) $(RTL_INCLUDES) $(SOURCES) $(BENCH_FILES) \
	  -Mdir $(BENCH_DIR)/verilator/obj -o $(BENCH_TOP) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# Run every bench run in Verilator
bench-verilator: $(BENCH_DIR)/verilator/obj/$(BENCH_TOP)
	@failed=0; total=0; \
	while read -r name args; do \
	  log=$(BENCH_DIR)/verilator/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/obj/$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(judge_run); \
	done < <($(list_runs)); \
	printf 'Verilator: %s runs failed, %.1f s in all\n' $$failed $$total; \
	[ $$failed -eq 0 ]

# Run every bench run in the four-state simulator
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; total=0; \
	while read -r name args; do \
	  log=$(BENCH_DIR)/sim/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --threads $(THREADS) $(RTL_INCLUDES) $(SOURCES) $(BENCH_FILES) --top $(BENCH_TOP) \
	    $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  $(judge_run); \
	done < <($(list_runs)); \
	printf 'Poppy: %s runs failed, %.1f s in all\n' $$failed $$total; \
	[ $$failed -eq 0 ]

# Check the control outputs for unknowns after reset, from an unknown start
bench-xcheck:
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; name=xcheck; log=$(BENCH_DIR)/sim/xcheck.log; \
	start=$$(date +%s.%N); \
	poppy sim --threads $(THREADS) $(RTL_INCLUDES) $(SOURCES) $(XCHECK_FILES) --top $(XCHECK_TOP) \
	  +period_ns=$(PERIOD_NS) > $$log 2>&1; rc=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	$(judge_run); \
	[ $$failed -eq 0 ]

# Compare a demapper lane with the model at every coordinate pair
# The same run on a copy of the table with one wrong copy field must fail, to show that the comparison bites.
UNIT_DIR = $(BENCH_DIR)/unit
UNIT_RUN = poppy sim --threads $(THREADS) rtl/demap_lane.sv tb/demap_lane_tb.sv --top demap_lane_tb
demap-unit:
	@mkdir -p $(UNIT_DIR)
	python3 -m model demap-table --out $(UNIT_DIR)/demap_lane.hex
	@$(UNIT_RUN) +expected=$(UNIT_DIR)/demap_lane.hex > $(UNIT_DIR)/demap_lane.log 2>&1; rc=$$?; \
	tail -n 2 $(UNIT_DIR)/demap_lane.log; \
	[ $$rc -eq 0 ] && [ "$$(tail -n 1 $(UNIT_DIR)/demap_lane.log)" = "UNIT PASS" ] \
	  || { echo "demap-unit: the lane differs from the model"; exit 1; }
	@sed '1000s/^./f/' $(UNIT_DIR)/demap_lane.hex > $(UNIT_DIR)/demap_lane_wrong.hex
	@$(UNIT_RUN) +expected=$(UNIT_DIR)/demap_lane_wrong.hex > $(UNIT_DIR)/demap_lane_wrong.log 2>&1; rc=$$?; \
	if [ $$rc -ne 0 ] && grep -q "1 mismatches" $(UNIT_DIR)/demap_lane_wrong.log; then \
	  echo "demap-unit: the wrong table gave its one mismatch"; \
	else echo "demap-unit: the wrong table was not caught"; exit 1; fi
