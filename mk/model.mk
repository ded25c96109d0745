# Murphi models of the ordering protocol

MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16 -pthread

# The drain check of the pipeline model is run at two entries, because the
# verifier proves liveness on one thread and takes too long at three.
MODEL_PIPELINE_DRAIN_EDIT := -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' -e 's/^  DRAIN: 0;/  DRAIN: 1;/'

# Generate, compile and run one verifier: name, source, sed edits.
define model_build
	@command -v rumur > /dev/null || { echo "model $(1): FAIL, rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	@echo "model $(1): generating the verifier from $(2)"
	@sed -e '' $(3) $(2) > $(MODEL_OUT)/$(1).m
	@rumur --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@echo "model $(1): compiling"
	@$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c
	@echo "model $(1): checking on $(MODEL_THREADS) threads, time-out $(MODEL_TIMEOUT) s, log in $(MODEL_OUT)/$(1).log"
	@rm -f $(MODEL_OUT)/$(1).status
	@{ timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1); echo $$? > $(MODEL_OUT)/$(1).status; } 2>&1 \
	  | tee $(MODEL_OUT)/$(1).log \
	  | awk 'NF == 0 { next } /states explored|liveness constraints proved/ { if (++n % 25) next } { sub(/^[ 	]+/, ""); print "  " $$0; fflush() }'
endef

# Pass only on a clean verdict with a state count.
define model_check
	$(call model_build,$(1),$(2),$(3))
	@status=$$(cat $(MODEL_OUT)/$(1).status 2> /dev/null); \
	if [ "$$status" = 124 ]; then echo "model $(1): FAIL, no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "model $(1): FAIL, verifier exit status $${status:-missing}"; exit 1; fi; \
	grep -q "No error found" $(MODEL_OUT)/$(1).log || { echo "model $(1): FAIL, no verdict in the log"; exit 1; }; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_OUT)/$(1).log | sed 's/^[[:space:]]*//'); \
	[ -n "$$summary" ] || { echo "model $(1): FAIL, no state count in the log"; exit 1; }; \
	echo "model $(1): PASS, $$summary"
endef

# Pass only when the weakened rule gives a counterexample.
define model_expect_error
	$(call model_build,$(1),$(2),$(3))
	@status=$$(cat $(MODEL_OUT)/$(1).status 2> /dev/null); \
	if [ "$$status" = 124 ]; then echo "model $(1): FAIL, no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -q "error(s) found" $(MODEL_OUT)/$(1).log || { echo "model $(1): FAIL, the weakened rule was not caught"; exit 1; }; \
	echo "model $(1): counterexample found, $$(grep -A2 'error trace for the error' $(MODEL_OUT)/$(1).log | sed -n 3p | sed 's/^[[:space:]]*//')"

endef

.PHONY: model model-variants

model:
	$(call model_check,messages,murphi/messages.m,)
	$(call model_check,pipeline,murphi/pipeline.m,)
	$(call model_check,pipeline_drain,murphi/pipeline.m,$(MODEL_PIPELINE_DRAIN_EDIT))

model-variants:
	$(foreach v,1 2 3 4 5,$(call model_expect_error,messages_variant$(v),murphi/messages.m,-e 's/^  VARIANT: 0;/  VARIANT: $(v);/'))
	$(foreach v,1 2 3 4 5,$(call model_expect_error,pipeline_variant$(v),murphi/pipeline.m,-e 's/^  VARIANT: 0;/  VARIANT: $(v);/'))
