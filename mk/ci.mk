# checks that run on every landing
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: ci function-check
function-check:
	$(SIGNOFF) run signoff/rfe.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: check-cases function-check place early-check floorplan-check
