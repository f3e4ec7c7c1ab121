# protocol models, checked with rumur outside CI
MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_CC := cc -O2 -mcx16
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_RUNS :=

.PHONY: model model-tools
model:
	$(MAKE) --no-print-directory -j1 $(MODEL_RUNS)

model-tools:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# run name, model, sed script that makes the variant, assertion it must fail on (empty: must pass)
define model_run
MODEL_RUNS += model-$(1)
.PHONY: model-$(1)
model-$(1): model-tools
	@sed -e '$(3)' $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/$(1).m
	@$(if $(3),! cmp -s $(MODEL_SRC)/$(2).m $(MODEL_OUT)/$(1).m || { echo "model $(1): variant edit matched nothing"; exit 1; })
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@$(MODEL_CC) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || status=$$$$?; \
	took=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log | tail -1); \
	if [ $$$$status -eq 124 ]; then echo "model $(1): FAIL, over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ -z '$(4)' ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    echo "model $(1): pass, $$$$states in $$$${took} s"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$$$status -ne 0 ] && grep -qF '$(4)' $(MODEL_OUT)/$(1).log; then \
	    echo "model $(1): fails as it must ($(4)), $$$$states in $$$${took} s"; \
	  else \
	    echo "model $(1): FAIL, the variant did not fail on '$(4)', see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

# buffer handoff
$(eval $(call model_run,handoff,handoff,,))
$(eval $(call model_run,handoff-end-early,handoff,s/^  END_WAITS_FOR_WRITES: true;/  END_WAITS_FOR_WRITES: false;/,render write lands in a buffer that render does not own))
$(eval $(call model_run,handoff-no-clear-pass,handoff,s/^  CLEAR_PASS: true;/  CLEAR_PASS: false;/,drained word differs from the rendered word))
$(eval $(call model_run,handoff-free-early,handoff,s/^  FREE_AFTER_LAST_CLEAR: true;/  FREE_AFTER_LAST_CLEAR: false;/,buffer is not blank when it is freed))

# read-modify-write pipeline
$(eval $(call model_run,rmw,rmw,,))
$(eval $(call model_run,rmw-four-words,rmw,s/^  WORDS: 3;/  WORDS: 4;/;/^liveness/Q,))
$(eval $(call model_run,rmw-window-3,rmw,s/^  ADDRESS_WINDOW: 4;/  ADDRESS_WINDOW: 3;/;/^liveness/Q,))
$(eval $(call model_run,rmw-first-slot,rmw,s/^  DRAIN_NEEDS_WITHHELD_SLOT: true;/  DRAIN_NEEDS_WITHHELD_SLOT: false;/;/^liveness/Q,))
$(eval $(call model_run,rmw-window-2,rmw,s/^  ADDRESS_WINDOW: 4;/  ADDRESS_WINDOW: 2;/,read does not see the last earlier write to its address))
$(eval $(call model_run,rmw-slot-render,rmw,s/^  SLOT_WITHHOLDS_RENDER: true;/  SLOT_WITHHOLDS_RENDER: false;/,two accesses to one bank at one edge))
$(eval $(call model_run,rmw-barrier,rmw,s/^  BARRIER_WAITS_FOR_ALIGNER: true;/  BARRIER_WAITS_FOR_ALIGNER: false;/,word sees pattern state loaded after it))
