# Top-level flow

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

TOP_WORK = build/tapir_rob
TOP_RESULTS = $(TOP_WORK)/results/asap7/tapir_rob/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/tapir_rob/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/tapir_rob/base

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tapir_rob.json"))["files"]))')

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/tapir_rob/config.mk \
	VERILOG_FILES='$(TOP_RTL)' \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-synth top-floorplan top-place top-groute top-ci top-ci-netlist

# Synthesis with the bank as a black box. It needs no bank view, so CI can
# run it before the bank is hardened.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) flow/tapir_rob/canonicalize.tcl flow/tapir_rob/flow.sdc \
		constraints/tapir_rob_common.tcl flow/tapir_rob/config.mk
	$(TOP_ORFS) ADDITIONAL_LEFS= BANK_LIBS= do-yosys-canonicalize do-yosys

# CI holds this netlist to the constraints with sign-off's early run.
top-ci: $(TOP_RESULTS)/1_2_yosys.v
	@echo "top-ci: cells of tapir_rob, the banks as black boxes:"
	@sed -n '/=== design hierarchy ===/,$$p' $(TOP_REPORTS)/synth_stat.txt | awk '$$NF == "tapir_rob" {print; exit}'

top-ci-netlist:
	@echo $(TOP_RESULTS)/1_2_yosys.v

# The layout steps read the bank abstract, which the bank flow writes.
top-synth: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) run RUN_SCRIPT=flow/tapir_rob/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count

top-floorplan: top-synth
	$(TOP_ORFS) do-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=flow/tapir_rob/figures.tcl RUN_LOG_NAME_STEM=2_5_figure \
		FIGURE_STAGE=floorplan

# Global placement, then the placement-stage repair of slew and long wires,
# and the timing report at the slow corner.
top-place: top-floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(TOP_ORFS) run RUN_SCRIPT=flow/tapir_rob/report_timing.tcl RUN_LOG_NAME_STEM=3_4_timing
	$(TOP_ORFS) run RUN_SCRIPT=flow/tapir_rob/figures.tcl RUN_LOG_NAME_STEM=3_6_figure \
		FIGURE_STAGE=place

# Trial global route, with M6 use over each bank. Global placement leaves a
# few hundred cells over the banks, pulled towards the outer banks' pins, so
# the cells are legalized into the top region's rows first.
top-groute: top-place
	$(TOP_ORFS) do-3_5_place_dp
	$(TOP_ORFS) run RUN_SCRIPT=flow/tapir_rob/groute_trial.tcl RUN_LOG_NAME_STEM=5_0_groute_trial
