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
ECO_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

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

# capacitance of the ECO's own timing at each corner, as sign-off reads it: 12% above the rules at slow, 12% below at fast
KIT_RULES_slow = $(KIT_UPDATE)/rcx/IHP_rcx_patterns_max.rules
KIT_RULES_typical = $(KIT_RULES)
KIT_RULES_fast = $(KIT_UPDATE)/rcx/IHP_rcx_patterns_min.rules
ECO_CORNERS = slow typical fast

# the start database extracted by the kit's rules and by the updated ones: every net must scale by 1.12
ECO_START_KIT_SPEF = $(ECO_OBJECTS)/start_kit.spef

$(ECO_OBJECTS)/start_%.spef: $(ECO_START) $(KIT_RULES)
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_ODB=$(ECO_START) ECO_RULES=$(KIT_RULES_$*) ECO_SPEF=$@ \
	  $(ECO_OPENROAD) -exit eco/extract.tcl > $(ECO_LOGS)/eco_extract_start_$*.log 2>&1

$(ECO_START_KIT_SPEF): $(ECO_START)
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_ODB=$(ECO_START) ECO_RULES=$(KIT_SOURCE_RULES) ECO_SPEF=$@ \
	  $(ECO_OPENROAD) -exit eco/extract.tcl > $(ECO_LOGS)/eco_extract_start_kit.log 2>&1

kit-update-check: $(ECO_OBJECTS)/start_typical.spef $(ECO_START_KIT_SPEF)
	$(ECO_PYTHON) scripts/eco_rcx_compare.py $(ECO_START_KIT_SPEF) $(ECO_OBJECTS)/start_typical.spef

# timing of a routed database in both modes at every corner, its clock figures and banned cells:
# $(1) database, $(2) name of its parasitics and logs, $(3) report
define eco_timing
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@status=0; for mode in func shift; do for corner in $(ECO_CORNERS); do \
	  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=$(1) ECO_SDC=$(ECO_SDC) ECO_SPEF=$(ECO_OBJECTS)/$(2)_$$corner.spef \
	    ECO_SRAM_LIBS=$(ECO_SRAM_LIBS) $(ECO_OPENROAD) -exit eco/time.tcl > $(ECO_LOGS)/$(2)_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -c '^eco_time: ' $(ECO_LOGS)/$(2)_$${mode}_$$corner.log | grep -q '^2$$' \
	    || { echo "eco timing: FAIL, no figures for $$mode at $$corner, see $(ECO_LOGS)/$(2)_$${mode}_$$corner.log"; status=1; }; \
	done; done; \
	for corner in $(ECO_CORNERS); do \
	  RFE_CORNER=$$corner RFE_ODB=$(1) RFE_SDC=$(ECO_SDC) RFE_SPEF=$(ECO_OBJECTS)/$(2)_$$corner.spef \
	    $(ECO_OPENROAD) -exit scripts/clock_figures.tcl > $(ECO_LOGS)/$(2)_clock_$$corner.log 2>&1; \
	  grep -q '^clock_figures: .*insertion_max' $(ECO_LOGS)/$(2)_clock_$$corner.log \
	    || { echo "eco timing: FAIL, no clock figures at $$corner, see $(ECO_LOGS)/$(2)_clock_$$corner.log"; status=1; }; \
	done; \
	$(ECO_OPENROAD) -python scripts/banned_cells.py $(1) > $(ECO_LOGS)/$(2)_banned.log 2>&1 || status=1; \
	{ echo "database $(1), parasitics $(ECO_OBJECTS)/$(2)_CORNER.spef (updated rules, capacitance times 1.12 at slow and 0.88 at fast)"; \
	  for mode in func shift; do for corner in $(ECO_CORNERS); do \
	    grep -h '^eco_time: ' $(ECO_LOGS)/$(2)_$${mode}_$$corner.log; done; done; \
	  for corner in $(ECO_CORNERS); do grep -h '^clock_figures: ' $(ECO_LOGS)/$(2)_clock_$$corner.log; done; \
	  grep -h '^banned_cells: ' $(ECO_LOGS)/$(2)_banned.log; } > $(3).tmp; \
	cat $(3).tmp; \
	if [ $$status -eq 0 ]; then mv $(3).tmp $(3); else echo "eco timing: FAIL"; exit 1; fi
endef

.PHONY: eco eco-time eco-swap eco-route eco-finish eco-final-time

# stage a: the frozen database under the new capacitance, before any change
ECO_TIME_REPORT = $(ECO_REPORTS)/eco_start_timing.txt
eco-time: $(ECO_TIME_REPORT)

$(ECO_TIME_REPORT): $(foreach corner,$(ECO_CORNERS),$(ECO_OBJECTS)/start_$(corner).spef) eco/time.tcl
	$(call eco_timing,$(ECO_START),start,$@)

# stage b: banned cells swapped for allowed sizes, legalized, setup and hold repaired, and the wires of
# the touched nets removed
ECO_SWAP_ODB = $(ECO_RESULTS)/eco_1_swap.odb
ECO_TOUCHED = $(ECO_OBJECTS)/touched_nets.txt
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05
ECO_SLEW_MARGIN ?= 30
ECO_CAP_MARGIN ?= 30
# SRAM outputs' share of their 64 fF limit above which the routing stage's electrical round buffers them
ECO_ROUTE_SRAM_LIMIT ?= 0.95
eco-swap: $(ECO_SWAP_ODB)

$(ECO_SWAP_ODB): $(ECO_START) $(ECO_OBJECTS)/start_slow.spef $(ECO_OBJECTS)/start_fast.spef eco/swap.tcl
	@mkdir -p $(@D) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_ODB=$(ECO_START) ECO_SDC=$(ECO_SDC) ECO_PLATFORM=$(KIT_PLATFORM) ECO_SRAM_LIBS=$(ECO_SRAM_LIBS) \
	  ECO_SPEF_SLOW=$(ECO_OBJECTS)/start_slow.spef ECO_SPEF_FAST=$(ECO_OBJECTS)/start_fast.spef \
	  ECO_DONT_USE=$(KIT_UPDATE)/dont_use.txt ECO_TOUCHED=$(ECO_TOUCHED) ECO_REPORTS=$(ECO_REPORTS) ECO_OUT=$@ \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  /usr/bin/time -f 'eco_swap: %e s, %M kB' $(ECO_OPENROAD) -exit eco/swap.tcl > $(ECO_LOGS)/eco_1_swap.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_1_swap.log; exit 1; }
	@grep '^eco_swap: ' $(ECO_LOGS)/eco_1_swap.log

# stage c: global and detailed routing of the touched nets, antennas, fill and supplies; the flow's
# finish then writes the views
ECO_ROUTE_ODB = $(ECO_RESULTS)/6_1_fill.odb
eco-route: $(ECO_ROUTE_ODB)

$(ECO_ROUTE_ODB): $(ECO_SWAP_ODB) eco/route.tcl eco/route_round.tcl eco/extract.tcl eco/clock_slew.tcl flow/sram_lead.tcl $(KIT_RULES)
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	ECO_ODB=$(ECO_SWAP_ODB) ECO_REPORTS=$(ECO_REPORTS) ECO_OUT=$@ \
	  ECO_PLATFORM=$(KIT_PLATFORM) ECO_SRAM_LIBS=$(ECO_SRAM_LIBS) ECO_SDC=$(ECO_SDC) \
	  ECO_RULES_SLOW=$(KIT_RULES_slow) ECO_RULES_TYPICAL=$(KIT_RULES_typical) ECO_RULES_FAST=$(KIT_RULES_fast) \
	  ECO_ROUTE_SPEF=$(ECO_OBJECTS)/route.spef ECO_ROUTE_SRAM_LIMIT=$(ECO_ROUTE_SRAM_LIMIT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DONT_USE=$(KIT_UPDATE)/dont_use.txt \
	  /usr/bin/time -f 'eco_route: %e s, %M kB' $(ECO_OPENROAD) -exit eco/route.tcl > $(ECO_LOGS)/eco_2_route.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_2_route.log; exit 1; }
	@grep '^eco_route: ' $(ECO_LOGS)/eco_2_route.log
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_route.sdc

# the flow's finish stage on the ECO variant, with the updated platform
eco-finish: $(ECO_ROUTE_ODB)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) PLATFORM_DIR=$(CURDIR)/$(KIT_PLATFORM) do-6_report do-6_final.sdc do-gds

# the ECO database under the new capacitance
ECO_FINAL_REPORT = $(ECO_REPORTS)/eco_final_timing.txt
eco-final-time: $(ECO_FINAL_REPORT)

$(ECO_OBJECTS)/final_%.spef: $(ECO_RESULTS)/6_final.odb $(KIT_RULES)
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_RULES=$(KIT_RULES_$*) ECO_SPEF=$@ \
	  $(ECO_OPENROAD) -exit eco/extract.tcl > $(ECO_LOGS)/eco_extract_final_$*.log 2>&1

$(ECO_FINAL_REPORT): $(foreach corner,$(ECO_CORNERS),$(ECO_OBJECTS)/final_$(corner).spef) eco/time.tcl
	$(call eco_timing,$(ECO_RESULTS)/6_final.odb,final,$@)

eco: kit-update eco-time eco-swap eco-route
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-final-time

# own checks of the ECO database, beside its sign-off
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_FLOORPLAN_ODB ?= $(dir $(ECO_START))2_1_floorplan.odb
.PHONY: eco-checks eco-banned eco-layout eco-clock eco-ports eco-macros eco-bad-inputs
eco-checks: eco-banned eco-layout eco-clock eco-ports eco-macros

# the script's own list must hold every cell that the kit update bans
eco-banned: $(KIT_RULES)
	@mkdir -p $(ECO_LOGS)
	@$(ECO_OPENROAD) -python scripts/banned_cells.py $(ECO_FINAL_ODB) --enforce > $(ECO_LOGS)/eco_banned.log 2>&1; status=$$?; \
	grep '^banned_cells: ' $(ECO_LOGS)/eco_banned.log; \
	for cell in $$(cat $(KIT_UPDATE)/dont_use.txt); do \
	  grep -q "^banned_cells: $$cell " $(ECO_LOGS)/eco_banned.log \
	    || { echo "eco-banned: FAIL, banned_cells.py does not count $$cell"; status=1; }; \
	done; exit $$status

# hold buffers under 8% of the cell area, and the other layout figures
eco-layout:
	$(ECO_OPENROAD) -python scripts/layout_figures.py --odb $(ECO_FINAL_ODB) --floorplan $(ECO_FLOORPLAN_ODB)

# insertion, skew and port registers under the new capacitance, with each corner's scaling
eco-clock: $(foreach corner,$(ECO_CORNERS),$(ECO_OBJECTS)/final_$(corner).spef)
	@mkdir -p $(ECO_LOGS)
	@status=0; for corner in $(ECO_CORNERS); do \
	  RFE_CORNER=$$corner RFE_ODB=$(ECO_FINAL_ODB) RFE_SDC=$(ECO_SDC) RFE_SPEF=$(ECO_OBJECTS)/final_$$corner.spef \
	    $(ECO_OPENROAD) -exit scripts/clock_figures.tcl > $(ECO_LOGS)/eco_clock_$$corner.log 2>&1 || status=1; \
	  grep '^clock_figures: ' $(ECO_LOGS)/eco_clock_$$corner.log \
	    || { echo "eco-clock: FAIL, no figures at the $$corner corner"; status=1; }; \
	done; exit $$status

# ports against the neighbours' trees under the new capacitance, the fast corner's trees scaled by
# the slow corner's register mean
eco-ports: $(ECO_OBJECTS)/final_slow.spef $(ECO_OBJECTS)/final_fast.spef
	@mkdir -p $(ECO_LOGS)
	@RFE_CORNER=slow RFE_ODB=$(ECO_FINAL_ODB) RFE_SPEF=$(ECO_OBJECTS)/final_slow.spef \
	  $(ECO_OPENROAD) -exit scripts/port_timing.tcl > $(ECO_LOGS)/eco_ports_slow.log 2>&1; status=$$?; \
	grep '^port_timing: ' $(ECO_LOGS)/eco_ports_slow.log; \
	grep -c '^port_timing: slow .*worst slack' $(ECO_LOGS)/eco_ports_slow.log | grep -q '^4$$' \
	  || { echo "eco-ports: FAIL, no result at the slow corner, see $(ECO_LOGS)/eco_ports_slow.log"; exit 1; }; \
	mean=$$(sed -n 's/^port_timing: slow  register mean \([0-9.]*\) ns.*/\1/p' $(ECO_LOGS)/eco_ports_slow.log); \
	RFE_CORNER=fast RFE_ODB=$(ECO_FINAL_ODB) RFE_SPEF=$(ECO_OBJECTS)/final_fast.spef RFE_SLOW_MEAN=$$mean \
	  $(ECO_OPENROAD) -exit scripts/port_timing.tcl > $(ECO_LOGS)/eco_ports_fast.log 2>&1 || status=1; \
	grep '^port_timing: ' $(ECO_LOGS)/eco_ports_fast.log; \
	grep -c '^port_timing: fast .*worst slack' $(ECO_LOGS)/eco_ports_fast.log | grep -q '^4$$' \
	  || { echo "eco-ports: FAIL, no result at the fast corner, see $(ECO_LOGS)/eco_ports_fast.log"; exit 1; }; \
	exit $$status

eco-macros:
	$(ECO_OPENROAD) -python scripts/eco_macros.py $(ECO_START) $(ECO_FINAL_ODB)

# each check on a bad input must fail with its own message
ECO_BAD = $(ECO_OBJECTS)/bad
eco-bad-inputs: kit-update-bad
	@mkdir -p $(ECO_BAD)
	ECO_ODB=$(ECO_START) ECO_OUT=$(ECO_BAD)/moved_macro.odb $(ECO_OPENROAD) -exit eco/bad_macro.tcl > $(ECO_BAD)/moved_macro.log 2>&1
	@$(ECO_OPENROAD) -python scripts/eco_macros.py $(ECO_START) $(ECO_BAD)/moved_macro.odb > $(ECO_BAD)/eco_macros.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'macros moved' $(ECO_BAD)/eco_macros.log; then \
	  echo "eco-bad-inputs: eco_macros fails as it must: $$(grep -m1 FAIL $(ECO_BAD)/eco_macros.log)"; \
	else \
	  echo "eco-bad-inputs: eco_macros did not fail, see $(ECO_BAD)/eco_macros.log"; exit 1; \
	fi
	@$(ECO_OPENROAD) -python scripts/banned_cells.py $(ECO_START) --enforce > $(ECO_BAD)/banned.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'banned instances left' $(ECO_BAD)/banned.log; then \
	  echo "eco-bad-inputs: banned_cells fails as it must on the frozen database: $$(grep -m1 FAIL $(ECO_BAD)/banned.log)"; \
	else \
	  echo "eco-bad-inputs: banned_cells did not fail on the frozen database, see $(ECO_BAD)/banned.log"; exit 1; \
	fi
