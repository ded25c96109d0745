# Tapir-ROB build

SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 4
BUILD := build
TEST ?= workload

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tapir_rob.json'))['files']))")
TB_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tapir_rob.json'))['bench']['files']))")
MODEL_FILES := $(wildcard models/*.sv)
RUNS := workload single_bank latency burst ordering faults ecc core_reset csr_reset registers backpressure

-include mk/*.mk

.PHONY: all sim sim-all bench synth bank top signoff ci lint

all: signoff

# bench on the RTL, one run (TEST=name) or all of them
$(BUILD)/sim/Vtapir_rob_tb: $(RTL_FILES) $(TB_FILES) $(MODEL_FILES)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tapir_rob_tb -Mdir $(BUILD)/sim -o Vtapir_rob_tb \
	  $(MODEL_FILES) $(RTL_FILES) $(TB_FILES)

# A run passes when it exits 0 and its last line is BENCH PASS. The
# simulator's own closing lines start with "- " and are skipped.
sim: $(BUILD)/sim/Vtapir_rob_tb
	set -o pipefail; $(BUILD)/sim/Vtapir_rob_tb +test=$(TEST) +period_ns=1.176 | tee $(BUILD)/sim/$(TEST).log
	@verdict=$$(grep -v '^- ' $(BUILD)/sim/$(TEST).log | tail -1); \
	if [ "$$verdict" != "BENCH PASS" ]; then echo "sim: $(TEST) failed"; exit 1; fi

sim-all: $(BUILD)/sim/Vtapir_rob_tb
	@failed=""; \
	for run in $(RUNS); do \
	  log=$(BUILD)/sim/$$run.log; \
	  $(BUILD)/sim/Vtapir_rob_tb +test=$$run +period_ns=1.176 > $$log; \
	  status=$$?; \
	  verdict=$$(grep -v '^- ' $$log | tail -1); \
	  echo "$$run: $$verdict"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sim-all: failed:$$failed"; exit 1; fi

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module tapir_rob $(MODEL_FILES) $(RTL_FILES)

# sign-off's function checks on both levels
bench:
	signoff run signoff/tapir_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank
	signoff run signoff/tapir_rob.toml --only lock,design,bench --out $(BUILD)/signoff/bench_rob

synth: bank-synth top-synth

bank: bank-views

# The routed ECO (make top-eco) stays out until its route of the changed
# nets has finished clean once: on the fifth build each attempt stopped
# at DRT-1231 in the router's third pass (runs/top_eco.rst).
top: top-final

# Both levels to GDS, sign-off of each, and the project's own checks
signoff: bank top
	signoff run signoff/tapir_bank.toml
	signoff run signoff/tapir_rob.toml
	$(MAKE) checks
	$(MAKE) views

ci:
	bash .ci/run
