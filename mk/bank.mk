# Bank partition flow

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

BANK_WORK = build/tapir_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/tapir_bank/base

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the
# command line. DFFHQx4 has no scan twin.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. The repair steps swap critical cells to
# SLVT, which the specification allows for at most 35% of the cells.
BANK_SYNTH_DONT_USE = $(BANK_DONT_USE) *_ASAP7_75t_SL

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/tapir_bank/config.mk \
	WORK_HOME=$(BANK_WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(BANK_DONT_USE)'

# The flow tracks the RTL but not its own settings and scripts. Clear the
# steps that a changed setting or script feeds.
BANK_SETTINGS = flow/tapir_bank/config.mk $(wildcard constraints/tapir_bank_*)
BANK_SCRIPTS = $(addprefix flow/tapir_bank/,floorplan.tcl pdn.tcl pins.tcl \
	scan_chains.tcl resize.tcl detail_place.tcl parasitics.tcl) \
	flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

$(BANK_WORK)/settings.stamp: $(BANK_SETTINGS)
	$(BANK_ORFS) clean_synth clean_floorplan clean_place
	mkdir -p $(BANK_WORK)
	touch $@

$(BANK_WORK)/scripts.stamp: $(BANK_SCRIPTS) $(BANK_WORK)/settings.stamp
	$(BANK_ORFS) clean_floorplan clean_place
	touch $@

.PHONY: bank-synth bank-place bank-abstract bank-ci bank-ci-odb check-floorplan bank-figure

# Synthesis and the cell count
bank-synth: $(BANK_WORK)/settings.stamp
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' synth
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count

# Floorplan through detailed placement, a database after each step
bank-place: bank-synth $(BANK_WORK)/scripts.stamp
	$(BANK_ORFS) place

# Views for the top's floorplan, each corner in a session of its own: with
# both loaded, the fast view would get the slow clock-to-output. The top
# reads them from the views folder.
bank-abstract: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/abstract.tcl CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/abstract.tcl CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	mkdir -p $(BANK_WORK)/views
	cp $(BANK_RESULTS)/tapir_bank.lef $(BANK_RESULTS)/tapir_bank_fast.lib $(BANK_RESULTS)/tapir_bank_slow.lib $(BANK_WORK)/views/

# The CI flow, through global placement and its gate
bank-ci: bank-synth $(BANK_WORK)/scripts.stamp
	$(BANK_ORFS) 3_3_place_gp
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks

bank-ci-odb:
	@echo $(BANK_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on the placed bank (BANK_CHECK_ODB names
# another step's database)
check-floorplan:
	$(BANK_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan

# Picture of the placed bank for the documents
bank-figure: bank-place
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/figure.tcl RUN_LOG_NAME_STEM=3_6_figure
	cp $(BANK_WORK)/reports/asap7/tapir_bank/base/tapir_bank_place.png doc/figures/tapir_bank_place.png
