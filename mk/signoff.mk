# whole sign-off: the frozen flow to GDS, its sign-off and own checks, then the late-kit ECO from its
# database, the ECO's sign-off and its own checks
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

ECO_SIGNOFF_OUT ?= build/signoff/rfe_eco
ECO_CHECK_TARGETS = $(shell sed -n 's/^eco-checks: *//p' mk/eco.mk)

.PHONY: signoff signoff-flow signoff-checks signoff-eco

signoff: signoff-flow
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: both databases passed every check or list it as open"; \
	else echo "make signoff: FAIL"; fi; \
	exit $$status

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
	  if $(MAKE) --no-print-directory $$check OWN_RESULTS=$(SIGNOFF_RESULTS) OWN_SPEF_DIR=$(SIGNOFF_OUT)/parasitics; then \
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

# the ECO from the frozen database, then its sign-off and own checks
signoff-eco:
	@test -n "$(ECO_CHECK_TARGETS)" || { echo "make signoff-eco: FAIL, no checks found under eco-checks in mk/eco.mk"; exit 1; }
	$(MAKE) --no-print-directory eco ECO_START=$(SIGNOFF_RESULTS)/6_final.odb
	@status=0; \
	$(SIGNOFF) run signoff/rfe_eco.toml -D start=$(SIGNOFF_VARIANT) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(ECO_CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$check ECO_START=$(SIGNOFF_RESULTS)/6_final.odb; then \
	    echo "ECO check $$check: PASS"; \
	  elif grep -q "^$$check[[:space:]]" $(SIGNOFF_PENDING) 2>/dev/null; then \
	    echo "ECO check $$check: OPEN, listed in $(SIGNOFF_PENDING)"; \
	  else \
	    echo "ECO check $$check: FAIL"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff-eco: every check passed or is listed as open"; \
	else echo "make signoff-eco: FAIL"; fi; \
	exit $$status
