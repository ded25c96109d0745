# Views for chip integration

# VIEWS_BUILD names the build folder the views are taken from, so that they
# can be made from an older build too. The views go to its views/ folder.
VIEWS_BUILD ?= build
VIEWS_OUT ?= $(VIEWS_BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_LEVELS := tapir_bank tapir_rob

views_results = $(VIEWS_BUILD)/$(1)/results/asap7/$(1)/base
lower = $(shell echo $(1) | tr A-Z a-z)

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Write the commit beside a view, marked when the work tree differs from it
define views_commit
	@{ git rev-parse HEAD | tr -d '\n'; [ -z "$$(git status --porcelain)" ] || printf ' modified'; echo; } > $(1).commit
endef

# Time a step and report it
define views_timed
	@echo "views: $(1)"
	@start=$$(date +%s); $(2) || exit 1; echo "views: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-list pin-tables bank-placements check-views-fail

views: views-gds views-lef views-spef views-sdc views-lib views-netlist
	python3 scripts/list_views.py $(VIEWS_OUT)

views-list:
	python3 scripts/list_views.py $(VIEWS_OUT)

# Layout of both levels, the top's with its eight banks merged by the top flow
VIEWS_GDS := $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/gds/$(level).gds)
views-gds: $(VIEWS_GDS)
define views_gds_rule
$(VIEWS_OUT)/gds/$(1).gds: $(call views_results,$(1))/6_final.gds
	@mkdir -p $$(@D)
	$$(call views_timed,layout of $(1),cp $$< $$@)
	$$(call views_commit,$$@)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_gds_rule,$(level))))

# Abstracts: the bank's from its own flow, the top's written here
VIEWS_LEF := $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/lef/$(level).lef)
views-lef: $(VIEWS_LEF)
$(VIEWS_OUT)/lef/tapir_bank.lef: $(VIEWS_BUILD)/tapir_bank/views/tapir_bank.lef
	@mkdir -p $(@D)
	cp $< $@
	$(call views_commit,$@)

$(VIEWS_OUT)/lef/tapir_rob.lef: $(call views_results,tapir_rob)/6_final.odb flow/views/top_abstract.tcl \
		flow/tapir_rob/bumps.tcl
	$(call views_timed,abstract of tapir_rob, \
	  VIEW_BUILD=$(VIEWS_BUILD) VIEW_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) flow/views/top_abstract.tcl)
	$(call views_commit,$@)

# Parasitics of each level at each RC corner, as sign-off extracted them
VIEWS_SPEF := $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(level)_$(corner).spef))
views-spef: $(VIEWS_SPEF)
define views_spef_rule
$(VIEWS_OUT)/spef/$(1)_$(2).spef: $(VIEWS_BUILD)/signoff/$(1)/parasitics/$(2).spef
	@mkdir -p $$(@D)
	$$(call views_timed,parasitics of $(1) at $(2),cp $$< $$@)
	$$(call views_commit,$$@)
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_spef_rule,$(level),$(corner)))))

# Constraints of each level by mode, with the common file read in place
VIEWS_SDC := $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/$(level)_$(mode).sdc))
views-sdc: $(VIEWS_SDC)
$(VIEWS_OUT)/sdc/%.sdc: constraints/%.sdc $(wildcard constraints/*_common.tcl)
	@mkdir -p $(@D)
	@echo "views: constraints $(notdir $@)"
	@{ echo "# Written by make views from $< as signed off, with each constraints file it sources read in place"; \
	  awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $<; } > $@
	@! grep -n '^source constraints/' $@ || { echo "views: $@ still sources a constraints file"; exit 1; }
	$(call views_commit,$@)

# Liberty of each level, corner and mode, each in a session of its own: with
# several corners loaded, the fast view would get the slow clock-to-output.
# The top reads the bank's view of the same corner and mode.
VIEWS_LIB_BANK := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/lib/tapir_bank_$(call lower,$(corner))_$(mode).lib))
VIEWS_LIB_TOP := $(subst tapir_bank_,tapir_rob_,$(VIEWS_LIB_BANK))
views-lib: $(VIEWS_LIB_BANK) $(VIEWS_LIB_TOP)
define views_lib_rule
$(VIEWS_OUT)/lib/$(1)_$(call lower,$(2))_$(3).lib: $(call views_results,$(1))/6_final.odb \
		$(VIEWS_OUT)/spef/$(1)_$(2).spef constraints/$(1)_$(3).sdc $(wildcard constraints/$(1)_common.tcl) \
		flow/views/liberty.tcl flow/common/view_derate.tcl $(if $(filter tapir_rob,$(1)),$(VIEWS_OUT)/lib/tapir_bank_$(call lower,$(2))_$(3).lib)
	$$(call views_timed,Liberty of $(1) at $(2) in the $(3) mode, \
	  VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_BUILD=$(VIEWS_BUILD) VIEW_OUT=$(VIEWS_OUT) \
	  FLOW_HOME=$(FLOW_HOME) $(VIEWS_OPENROAD) flow/views/liberty.tcl)
	$$(call views_commit,$$@)
	$(if $(and $(filter tapir_rob,$(1)),$(filter func,$(3))),$$(call views_commit,$(VIEWS_OUT)/clock/tapir_rob_$(call lower,$(2))_clock.txt))
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
	$(eval $(call views_lib_rule,$(level),$(corner),$(mode))))))

# The bank's clock insertion by corner, measured by its own flow
VIEWS_CLOCK_BANK := $(foreach corner,typ slow fast,$(VIEWS_OUT)/clock/tapir_bank_$(corner)_clock.txt)
views-lib: $(VIEWS_CLOCK_BANK)
$(VIEWS_OUT)/clock/tapir_bank_%_clock.txt: $(VIEWS_BUILD)/tapir_bank/views/tapir_bank_%_clock.txt
	@mkdir -p $(@D)
	cp $< $@
	$(call views_commit,$@)

# Flat netlist, checked against both levels' cell counts and the kit
VIEWS_NETLIST := $(VIEWS_OUT)/netlist/tapir_rob_flat.v
views-netlist: $(VIEWS_NETLIST)
$(VIEWS_NETLIST): $(call views_results,tapir_rob)/6_final.v $(call views_results,tapir_bank)/6_final.v \
		scripts/flat_netlist.py
	$(call views_timed,flat netlist, \
	  python3 scripts/flat_netlist.py --build $(VIEWS_BUILD) --out $@)
	$(call views_commit,$@)

# Pin tables of the top's north and south edges for the documents, from
# its final DEF. Commit the tables with the build they came from.
pin-tables:
	python3 scripts/pin_tables.py --build $(VIEWS_BUILD) --out doc

# Margins of the eight bank placements in flat timing, for the budgets
bank-placements:
	python3 scripts/bank_placements.py --build $(VIEWS_BUILD) --threads $(VIEWS_THREADS) \
	  --out doc/bank_placements.rst

# Bad inputs: a views folder without the top's Liberty at FF in the shift
# mode, a bank netlist with a cell that the kit lacks, and a top DEF with a
# link pin west of the middle third
VIEWS_CASE := build/checks/bad/views_case
check-views-fail:
	rm -rf $(VIEWS_CASE)
	python3 tests/cases/checks/views/write_case.py $(VIEWS_CASE)
	$(call expect_failure,list_views,a views folder without the top's Liberty at FF in the shift mode, \
	  python3 scripts/list_views.py $(VIEWS_CASE)/views,lib/tapir_rob_ff_shift.lib)
	$(call expect_failure,flat_netlist,a bank netlist with a cell that the kit lacks, \
	  python3 scripts/flat_netlist.py --top $(VIEWS_CASE)/tapir_rob.v --bank $(VIEWS_CASE)/tapir_bank.v \
	  --out $(VIEWS_CASE)/flat.v,DFFHQNx9_ASAP7_75t_L)
	$(call expect_failure,pin_tables,a top DEF with link_data[0] west of the middle third, \
	  python3 scripts/pin_tables.py --def tests/cases/checks/pins/link_pin_outside.def \
	  --out $(VIEWS_CASE)/pins,link_data[0] at x 200.004 um leaves the middle third)
	@echo "check-views-fail: PASS, every views check failed on its bad input"
