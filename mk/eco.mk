# late kit update and the ECO on the frozen routed database
ECO_VARIANT ?= eco
ECO_START ?= build/flow/results/ihp-sg13g2/rfe/base/6_final.odb
ECO_START_SDC ?= $(basename $(ECO_START)).sdc
ECO_RESULTS = build/flow/results/ihp-sg13g2/rfe/$(ECO_VARIANT)
ECO_REPORTS = build/flow/reports/ihp-sg13g2/rfe/$(ECO_VARIANT)
ECO_LOGS = build/flow/logs/ihp-sg13g2/rfe/$(ECO_VARIANT)
ECO_OBJECTS = build/flow/objects/ihp-sg13g2/rfe/$(ECO_VARIANT)
ECO_OPENROAD = openroad -no_init -no_splash -threads 4
ECO_PYTHON ?= python3
ECO_SDC = constraints/rfe.sdc
ECO_SRAM_LIBS = $(CURDIR)/build/flow/kit

KIT_UPDATE = build/kit_update
KIT_PLATFORM = $(KIT_UPDATE)/platform/ihp-sg13g2
KIT_RULES = $(KIT_UPDATE)/rcx/IHP_rcx_patterns.rules
KIT_SOURCE_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: kit-update kit-update-bad kit-update-check

# updated kit
kit-update: $(KIT_RULES)

$(KIT_RULES): scripts/kit_update.py
	$(ECO_PYTHON) scripts/kit_update.py --out $(KIT_UPDATE)

# a release with one more drive-1 buffer than the specification names must stop the script
KIT_BAD = $(KIT_UPDATE)/bad
kit-update-bad:
	@mkdir -p $(KIT_BAD)
	sed 's/^\(\s*cell *( *\)sg13g2_buf_2\( *)\)/\1sg13g2_clkbuf_1\2/' \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(KIT_BAD)/extra_buffer.lib
	grep -q 'cell (sg13g2_clkbuf_1)' $(KIT_BAD)/extra_buffer.lib
	@$(ECO_PYTHON) scripts/kit_update.py --liberty $(KIT_BAD)/extra_buffer.lib --out $(KIT_BAD)/out \
	  > $(KIT_BAD)/kit_update.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'differs from the release' $(KIT_BAD)/kit_update.log; then \
	  echo "kit-update-bad: fails as it must: $$(grep -m1 FAIL $(KIT_BAD)/kit_update.log)"; \
	else \
	  echo "kit-update-bad: the script did not stop, see $(KIT_BAD)/kit_update.log"; exit 1; \
	fi

# the start database extracted by the kit's rules and by the updated ones: every net must scale by 1.12
ECO_START_SPEF = $(ECO_OBJECTS)/start_updated.spef
ECO_START_KIT_SPEF = $(ECO_OBJECTS)/start_kit.spef

$(ECO_START_SPEF): $(ECO_START) $(KIT_RULES)
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_ODB=$(ECO_START) ECO_RULES=$(KIT_RULES) ECO_SPEF=$@ \
	  $(ECO_OPENROAD) -exit eco/extract.tcl > $(ECO_LOGS)/eco_extract_start.log 2>&1

$(ECO_START_KIT_SPEF): $(ECO_START)
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_ODB=$(ECO_START) ECO_RULES=$(KIT_SOURCE_RULES) ECO_SPEF=$@ \
	  $(ECO_OPENROAD) -exit eco/extract.tcl > $(ECO_LOGS)/eco_extract_start_kit.log 2>&1

kit-update-check: $(ECO_START_SPEF) $(ECO_START_KIT_SPEF)
	$(ECO_PYTHON) scripts/eco_rcx_compare.py $(ECO_START_KIT_SPEF) $(ECO_START_SPEF)

.PHONY: eco-time

# stage a: the frozen database under the new capacitance, before any change
ECO_TIME_REPORT = $(ECO_REPORTS)/eco_start_timing.txt
eco-time: $(ECO_TIME_REPORT)

$(ECO_TIME_REPORT): $(ECO_START_SPEF) eco/time.tcl
	@$(MAKE) --no-print-directory $(FLOW_SRAM_LIBS)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$(ECO_START) ECO_SDC=$(ECO_SDC) ECO_SPEF=$(ECO_START_SPEF) \
	    ECO_SRAM_LIBS=$(ECO_SRAM_LIBS) $(ECO_OPENROAD) -exit eco/time.tcl \
	    > $(ECO_LOGS)/eco_start_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -c '^eco_time: ' $(ECO_LOGS)/eco_start_$${mode}_$$corner.log | grep -q '^2$$' \
	    || { echo "eco-time: FAIL, no figures for $$mode at $$corner, see $(ECO_LOGS)/eco_start_$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	for corner in slow typical fast; do \
	  RFE_CORNER=$$corner RFE_ODB=$(ECO_START) RFE_SDC=$(ECO_SDC) RFE_SPEF=$(ECO_START_SPEF) \
	    $(ECO_OPENROAD) -exit scripts/clock_figures.tcl > $(ECO_LOGS)/eco_start_clock_$$corner.log 2>&1; \
	  grep -q '^clock_figures: .*insertion_max' $(ECO_LOGS)/eco_start_clock_$$corner.log \
	    || { echo "eco-time: FAIL, no clock figures at $$corner, see $(ECO_LOGS)/eco_start_clock_$$corner.log"; status=1; }; \
	done; \
	$(ECO_OPENROAD) -python scripts/banned_cells.py $(ECO_START) > $(ECO_LOGS)/eco_start_banned.log 2>&1 || status=1; \
	{ echo "frozen database $(ECO_START) with the updated extraction rules ($(ECO_START_SPEF))"; \
	  for mode in func shift; do for corner in slow typical fast; do \
	    grep -h '^eco_time: ' $(ECO_LOGS)/eco_start_$${mode}_$$corner.log; done; done; \
	  for corner in slow typical fast; do grep -h '^clock_figures: ' $(ECO_LOGS)/eco_start_clock_$$corner.log; done; \
	  grep -h '^banned_cells: ' $(ECO_LOGS)/eco_start_banned.log; } > $@.tmp; \
	cat $@.tmp; \
	if [ $$status -eq 0 ]; then mv $@.tmp $@; else echo "eco-time: FAIL"; exit 1; fi
