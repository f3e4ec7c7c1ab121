# whole sign-off: the flow to GDS, the sign-off command, then the own checks
SIGNOFF_VARIANT ?= base
SIGNOFF_OUT ?= build/signoff/rfe
SIGNOFF_CORES ?= 8
# --record writes runs/signoff.csv, for the run that closes a change
SIGNOFF_ARGS ?=
SIGNOFF_PENDING = signoff/pending
SIGNOFF_RESULTS = build/flow/results/ihp-sg13g2/rfe/$(SIGNOFF_VARIANT)
ROUTE_CORES ?= 8
# the own checks, as mk/own.mk lists them under own-checks
OWN_CHECK_TARGETS = $(shell sed -n 's/^own-checks: *//p' mk/own.mk)

.PHONY: signoff signoff-flow signoff-checks

signoff: signoff-flow
	$(MAKE) --no-print-directory signoff-checks

# routing and finishing take more threads than the stages before
signoff-flow:
	$(MAKE) --no-print-directory cts FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(MAKE) --no-print-directory gds FLOW_VARIANT=$(SIGNOFF_VARIANT) NUM_CORES=$(ROUTE_CORES)

# An own check that fails is OPEN when its target stands in signoff/pending as a key without a colon.
# Every check runs before the verdict, so that one run shows every miss.
signoff-checks:
	@test -n "$(OWN_CHECK_TARGETS)" || { echo "make signoff: FAIL, no own checks found under own-checks in mk/own.mk"; exit 1; }
	@status=0; \
	$(SIGNOFF) run signoff/rfe.toml -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check OWN_RESULTS=$(SIGNOFF_RESULTS); then \
	    echo "own check $$check: PASS"; \
	  elif grep -q "^$$check[[:space:]]" $(SIGNOFF_PENDING) 2>/dev/null; then \
	    echo "own check $$check: OPEN, listed in $(SIGNOFF_PENDING)"; \
	  else \
	    echo "own check $$check: FAIL"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed or is listed as open"; \
	else echo "make signoff: FAIL"; fi; \
	exit $$status
