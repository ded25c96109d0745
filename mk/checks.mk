# The project's own checks beside sign-off

CHECKS_OUT := build/checks
CHECK_THREADS := 2
CHECK_BANK_NETLIST = $(shell python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_inputs; print(check_inputs.netlist("tapir_bank") or "")')

.PHONY: checks flat-timing scan-shift xcheck-netlist check-targets bank-budgets landing-ir check-scripts-fail

checks: flat-timing scan-shift xcheck-netlist check-targets bank-budgets

# Flat timing of both levels, each mode at SS and FF
flat-timing:
	FLAT_OUT=$(CHECKS_OUT)/flat_timing FLAT_THREADS=$(CHECK_THREADS) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Scan shift through every chain of both levels, in Verilator
scan-shift:
	python3 scripts/scan_shift.py --threads $(CHECK_THREADS) --out $(CHECKS_OUT)/scan_shift

# Four-state reset check of the bank netlist, alone and in the top's RTL, in Icarus
xcheck-netlist:
	python3 scripts/xcheck_netlist.py --top --out $(CHECKS_OUT)/xcheck_netlist

# The clock arrival across levels comes from the last flat-timing run.
check-targets:
	python3 scripts/check_targets.py --flat-timing $(CHECKS_OUT)/flat_timing --out $(CHECKS_OUT)/check_targets

# The bank's port budgets in all eight placements, from the last flat-timing run
bank-budgets:
	python3 scripts/bank_budgets.py --flat-timing $(CHECKS_OUT)/flat_timing

# Drop of both levels at the bank landing points, from both levels' sign-off IR runs
landing-ir:
	python3 scripts/landing_ir.py --out $(CHECKS_OUT)/landing_ir

# Run a check on a bad input, and pass only when it fails for the expected
# reason: name, input, command, words of the reason.
define expect_failure
	@echo "check-scripts-fail: $(1) on $(2)"
	@mkdir -p $(CHECKS_OUT)/bad
	@set -o pipefail; if $(3) 2>&1 | tee $(CHECKS_OUT)/bad/$(1).log | sed -u 's/^/  /'; then \
	  echo "check-scripts-fail: FAIL, $(1) passed $(2)"; exit 1; fi; \
	verdict=$$(tail -n 1 $(CHECKS_OUT)/bad/$(1).log); \
	case "$$verdict" in \
	  "CHECK FAIL $(1): "*"$(4)"*) echo "check-scripts-fail: $(1) failed as it must";; \
	  *) echo "check-scripts-fail: FAIL, $(1) did not fail with '$(4)': $$verdict"; exit 1;; \
	esac

endef

FLAT_CASE := $(CHECKS_OUT)/bad/flat_case
LANDING_CASE := $(CHECKS_OUT)/bad/landing_case
landing_case = python3 scripts/landing_ir.py --bank-ir $(LANDING_CASE)/$(1)/bank_ir --top-ir $(LANDING_CASE)/$(1)/top_ir \
  --sources $(LANDING_CASE)/$(1)/sources.toml --top-layout $(LANDING_CASE)/$(1)/layout.txt --out $(LANDING_CASE)/$(1)/out

check-scripts-fail:
	python3 tests/cases/checks/flat_timing/write_case.py $(FLAT_CASE)
	$(call expect_failure,flat_timing,a clock of 20 ps on a small stand-in of both levels, \
	  env FLAT_OUT=$(CHECKS_OUT)/bad/flat_timing FLAT_THREADS=$(CHECK_THREADS) FLAT_CORNERS=slow \
	  FLAT_MODES=func=tests/cases/checks/flat_timing/tight.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_CASE)/tapir_rob.v FLAT_BANK_NETLIST=$(FLAT_CASE)/tapir_bank.v \
	  FLAT_TOP_SPEF_SLOW=$(FLAT_CASE)/tapir_rob.spef FLAT_BANK_SPEF_SLOW=$(FLAT_CASE)/tapir_bank.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl,setup slack)
	$(call expect_failure,flat_timing,the small flat case with 150 fF on the net into u_bank0, \
	  env FLAT_OUT=$(CHECKS_OUT)/bad/flat_timing_slew FLAT_THREADS=$(CHECK_THREADS) FLAT_CORNERS=slow \
	  FLAT_MODES=func=tests/cases/checks/bank_budgets/late_input.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_CASE)/tapir_rob.v FLAT_BANK_NETLIST=$(FLAT_CASE)/tapir_bank.v \
	  FLAT_TOP_SPEF_SLOW=$(FLAT_CASE)/tapir_rob.spef FLAT_BANK_SPEF_SLOW=$(FLAT_CASE)/tapir_bank.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl,slew slack)
	@test -n "$(CHECK_BANK_NETLIST)" || { echo "check-scripts-fail: FAIL, no final netlist of tapir_bank to plant faults in"; exit 1; }
	python3 scripts/netlist_fault.py $(CHECK_BANK_NETLIST) $(CHECKS_OUT)/bad/scan_enable_tied.v --tie-scan-enable
	$(call expect_failure,scan_shift,the bank netlist with one scan enable tied low, \
	  python3 scripts/scan_shift.py --levels tapir_bank --bank $(CHECKS_OUT)/bad/scan_enable_tied.v \
	  --threads $(CHECK_THREADS) --out $(CHECKS_OUT)/bad/scan_shift,delivers)
	python3 scripts/netlist_fault.py $(CHECK_BANK_NETLIST) $(CHECKS_OUT)/bad/commit_req_held.v --hold-register commit_req
	$(call expect_failure,xcheck_netlist,the bank netlist with the commit_req register unreset, \
	  python3 scripts/xcheck_netlist.py --bank $(CHECKS_OUT)/bad/commit_req_held.v \
	  --out $(CHECKS_OUT)/bad/xcheck_netlist,unknown control outputs)
	$(call expect_failure,check_targets,a latency log with bank 5 over the bound, \
	  python3 scripts/check_targets.py --only latency --bench-log tests/cases/checks/latency_over_bound.txt \
	  --out $(CHECKS_OUT)/bad/check_targets,bank 5 takes 10 cycles)
	@# The 150 fF load that makes the input late also breaks the slew limit,
	@# so this flat run ends with its own failure (status 1) after writing
	@# the bank pin times that the budget case reads; any other status stops.
	env FLAT_OUT=$(CHECKS_OUT)/bad/bank_budgets_flat FLAT_THREADS=$(CHECK_THREADS) \
	  FLAT_MODES=func=tests/cases/checks/bank_budgets/late_input.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_CASE)/tapir_rob.v FLAT_BANK_NETLIST=$(FLAT_CASE)/tapir_bank.v \
	  FLAT_TOP_SPEF_SLOW=$(FLAT_CASE)/tapir_rob.spef FLAT_BANK_SPEF_SLOW=$(FLAT_CASE)/tapir_bank.spef \
	  FLAT_TOP_SPEF_FAST=$(FLAT_CASE)/tapir_rob.spef FLAT_BANK_SPEF_FAST=$(FLAT_CASE)/tapir_bank.spef \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl; \
	  test $$? -le 1
	$(call expect_failure,bank_budgets,the small flat case with the input of u_bank0 loaded to arrive late, \
	  python3 scripts/bank_budgets.py --flat-timing $(CHECKS_OUT)/bad/bank_budgets_flat --modes func,over 450 ps)
	python3 tests/cases/checks/landing_ir/write_case.py $(LANDING_CASE)/spread
	$(call landing_case,spread)
	python3 tests/cases/checks/landing_ir/write_case.py $(LANDING_CASE)/concentrated --concentrated
	$(call expect_failure,landing_ir,the small IR case with 3 mA of the bank at one VDD landing point, \
	  $(call landing_case,concentrated),over 2%)
	python3 tests/cases/checks/landing_ir/write_case.py $(LANDING_CASE)/skewed --skewed
	$(call expect_failure,landing_ir,the small IR case whose top run feeds each VDD landing point unevenly, \
	  $(call landing_case,skewed),mV apart)
	@echo "check-scripts-fail: PASS, every check failed on its bad input"

# IR-drop maps of both levels' sign-off runs, red at each level's limit
.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py build/signoff/tapir_bank/ir doc/figures/tapir_bank_ir.png --limit 0.5 --bin-um 1 --scale 4
	python3 scripts/ir_map.py build/signoff/tapir_rob/ir doc/figures/tapir_rob_ir.png --limit 1.5 --bin-um 4 --scale 2
