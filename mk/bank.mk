# Bank partition flow

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

BANK_WORK = build/tapir_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/tapir_bank/base
BANK_REPORTS = $(BANK_WORK)/reports/asap7/tapir_bank/base
BANK_STAMPS = $(BANK_WORK)/stamps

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

# Stages by content
# Each stage leaves a stamp named by a hash of its inputs' content and of
# the stage before, so a fresh checkout with new file dates redoes nothing,
# and a changed script redoes its own stage and those after it. The flow's
# own date checks are bypassed by its do- targets.
bank_hash = $(shell (echo $(1); cat $(2)) | sha1sum | cut -c1-16)
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tapir_bank.json"))["files"]))')
BANK_HASH_SYNTH := $(call bank_hash,synth,$(BANK_RTL) designs/tapir_bank.json flow/tapir_bank/config.mk \
	flow/tapir_bank/flow.sdc flow/tapir_bank/cell_count.tcl $(wildcard constraints/tapir_bank_*))
BANK_HASH_PLACE := $(call bank_hash,$(BANK_HASH_SYNTH),$(addprefix flow/tapir_bank/,floorplan.tcl pdn.tcl \
	pins.tcl power_pins.tcl scan_chains.tcl resize.tcl port_cells.tcl port_drivers.tcl detail_place.tcl parasitics.tcl) \
	flow/common/scan_swap.tcl flow/common/scan_stitch.tcl flow/common/landing_rows.tcl)
BANK_HASH_CTS := $(call bank_hash,$(BANK_HASH_PLACE),flow/tapir_bank/cts_pre.tcl flow/tapir_bank/cts_post.tcl \
	flow/common/sram_clock.tcl)
BANK_HASH_FINAL := $(call bank_hash,$(BANK_HASH_CTS),/dev/null)
BANK_HASH_ECO := $(call bank_hash,$(BANK_HASH_FINAL),flow/tapir_bank/eco.tcl \
	flow/tapir_bank/eco_wires.tcl flow/tapir_bank/eco_reroute.txt)
BANK_HASH_VIEWS := $(call bank_hash,$(BANK_HASH_ECO),flow/tapir_bank/abstract.tcl)

BANK_SYNTH_STAMP = $(BANK_STAMPS)/synth.$(BANK_HASH_SYNTH)
BANK_PLACE_STAMP = $(BANK_STAMPS)/place.$(BANK_HASH_PLACE)
BANK_CTS_STAMP = $(BANK_STAMPS)/cts.$(BANK_HASH_CTS)
BANK_FINAL_STAMP = $(BANK_STAMPS)/final.$(BANK_HASH_FINAL)
BANK_ECO_STAMP = $(BANK_STAMPS)/eco.$(BANK_HASH_ECO)
BANK_VIEWS_STAMP = $(BANK_STAMPS)/views.$(BANK_HASH_VIEWS)
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/tapir_bank/eco

.PHONY: bank-synth bank-place bank-cts bank-final bank-eco bank-views bank-abstract \
	bank-hashes bank-ci bank-ci-odb check-floorplan bank-figure

# Synthesis and the cell count
bank-synth: $(BANK_SYNTH_STAMP)
$(BANK_SYNTH_STAMP):
	rm -f $(BANK_STAMPS)/*
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	mkdir -p $(BANK_STAMPS) && touch $@

# Floorplan through detailed placement, a database after each step
bank-place: $(BANK_PLACE_STAMP)
$(BANK_PLACE_STAMP): $(BANK_SYNTH_STAMP)
	rm -f $(BANK_STAMPS)/place.* $(BANK_STAMPS)/cts.* $(BANK_STAMPS)/final.* $(BANK_STAMPS)/eco.* $(BANK_STAMPS)/views.*
	$(BANK_ORFS) do-floorplan do-place
	touch $@

# Clock tree
bank-cts: $(BANK_CTS_STAMP)
$(BANK_CTS_STAMP): $(BANK_PLACE_STAMP)
	rm -f $(BANK_STAMPS)/cts.* $(BANK_STAMPS)/final.* $(BANK_STAMPS)/eco.* $(BANK_STAMPS)/views.*
	$(BANK_ORFS) do-cts
	touch $@

# Routing, fill, the final report and the GDS
bank-final: $(BANK_FINAL_STAMP)
$(BANK_FINAL_STAMP): $(BANK_CTS_STAMP)
	rm -f $(BANK_STAMPS)/final.* $(BANK_STAMPS)/eco.* $(BANK_STAMPS)/views.*
	$(BANK_ORFS) do-route
	$(BANK_ORFS) do-finish
	$(BANK_ORFS) do-gds
	for kind in odb sdc spef v gds; do cp $(BANK_RESULTS)/6_final.$$kind $(BANK_RESULTS)/6_route.$$kind; done
	touch $@

# Timing ECO on the routed bank, in the flow variant eco: setup repair on
# the extracted wires with every other cell locked, the touched nets routed
# again, then the flow's final report and GDS. Its results replace the
# base 6_final files, which the views, the top and sign-off read. It
# always starts from the routed bank's own copy, 6_route.
bank-eco: $(BANK_ECO_STAMP)
$(BANK_ECO_STAMP): $(BANK_FINAL_STAMP)
	rm -f $(BANK_STAMPS)/eco.* $(BANK_STAMPS)/views.*
	rm -rf $(BANK_ECO_RESULTS) && mkdir -p $(BANK_ECO_RESULTS)
	cp $(BANK_RESULTS)/6_route.odb $(BANK_ECO_RESULTS)/6_eco_start.odb
	cp $(BANK_RESULTS)/6_route.sdc $(BANK_ECO_RESULTS)/6_eco_start.sdc
	cp $(BANK_RESULTS)/6_route.spef $(BANK_ECO_RESULTS)/6_eco_start.spef
	$(BANK_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/tapir_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	$(BANK_ORFS) FLOW_VARIANT=eco do-6_report
	$(BANK_ORFS) FLOW_VARIANT=eco do-gds
	for kind in odb sdc spef v gds; do cp $(BANK_ECO_RESULTS)/6_final.$$kind $(BANK_RESULTS)/6_final.$$kind; done
	touch $@

# Views for the top, each corner in a session of its own: with several
# loaded, the fast view would get the slow clock-to-output. With them go
# the mean insertion delays to the bank's registers. The top reads them
# from the views folder.
bank-views: $(BANK_VIEWS_STAMP)
bank-abstract: bank-views
$(BANK_VIEWS_STAMP): $(BANK_ECO_STAMP)
	rm -f $(BANK_STAMPS)/views.*
	for corner in typ slow fast; do \
	  $(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/abstract.tcl CORNERS=$$corner \
	    BANK_ABSTRACT_ODB=6_final.odb RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done
	mkdir -p $(BANK_WORK)/views
	cp $(BANK_RESULTS)/tapir_bank.lef $(BANK_RESULTS)/tapir_bank_typ.lib \
	  $(BANK_RESULTS)/tapir_bank_slow.lib $(BANK_RESULTS)/tapir_bank_fast.lib \
	  $(BANK_RESULTS)/tapir_bank_typ_clock.txt $(BANK_RESULTS)/tapir_bank_slow_clock.txt \
	  $(BANK_RESULTS)/tapir_bank_fast_clock.txt $(BANK_WORK)/views/
	touch $@

# The CI flow, through global placement and its gate
bank-ci: $(BANK_SYNTH_STAMP)
	$(BANK_ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks

bank-ci-odb:
	@echo $(BANK_RESULTS)/3_3_place_gp.odb

# Floorplan and scan targets on the placed bank (BANK_CHECK_ODB names
# another step's database)
check-floorplan:
	$(BANK_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan

# Pictures of the placed and the routed bank for the documents
bank-figure: $(BANK_FINAL_STAMP)
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/figure.tcl FIGURE_STAGE=3_place RUN_LOG_NAME_STEM=7_figure_place
	$(BANK_ORFS) run RUN_SCRIPT=flow/tapir_bank/figure.tcl FIGURE_STAGE=6_final RUN_LOG_NAME_STEM=7_figure_route
	cp $(BANK_REPORTS)/tapir_bank_3_place.png doc/figures/tapir_bank_place.png
	cp $(BANK_REPORTS)/tapir_bank_6_final.png doc/figures/tapir_bank_route.png

# Print the stage hashes
bank-hashes:
	@echo synth.$(BANK_HASH_SYNTH) place.$(BANK_HASH_PLACE) cts.$(BANK_HASH_CTS) final.$(BANK_HASH_FINAL) eco.$(BANK_HASH_ECO) views.$(BANK_HASH_VIEWS)
