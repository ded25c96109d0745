# Four-state reset check in Icarus

XCHECK_OUT := $(BUILD)/xcheck
XCHECK_RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tapir_rob.json'))['files']))")
XCHECK_TB := tests/xcheck/tapir_rob_xcheck_tb.sv

.PHONY: xcheck xcheck-fault

# Pass only on the bench's own verdict, with no assertion fired.
define xcheck_run
	@mkdir -p $(2)
	@echo "xcheck: compiling $(1)"
	@iverilog -g2012 -o $(2)/xcheck.vvp -s tapir_rob_xcheck_tb models/*.sv $(3) $(XCHECK_TB)
	@echo "xcheck: simulating"
	@vvp -n $(2)/xcheck.vvp | tee $(2)/xcheck.log
	@grep -q '^XCHECK PASS' $(2)/xcheck.log
	@! grep -q '^ERROR' $(2)/xcheck.log || { echo "xcheck: FAIL, an assertion fired"; exit 1; }
endef

xcheck:
	$(call xcheck_run,the RTL,$(XCHECK_OUT),$(XCHECK_RTL))

# The check must fail on a copy of the RTL whose link_ready register lost its reset.
xcheck-fault:
	@rm -rf $(XCHECK_OUT)/fault
	@mkdir -p $(XCHECK_OUT)/fault/rtl
	@cp $(XCHECK_RTL) $(XCHECK_OUT)/fault/rtl/
	@python3 tests/xcheck/drop_reset.py $(XCHECK_OUT)/fault/rtl/tapir_ingress.sv
	@if $(MAKE) --no-print-directory xcheck XCHECK_OUT=$(XCHECK_OUT)/fault/run XCHECK_RTL="$(addprefix $(XCHECK_OUT)/fault/,$(XCHECK_RTL))"; then \
	  echo "xcheck-fault: FAIL, the check passed a design with an unreset control register"; exit 1; \
	else \
	  echo "xcheck-fault: PASS, the check caught the unreset control register"; \
	fi
