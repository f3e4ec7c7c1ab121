# the project's own checks, beside sign-off
OWN_RESULTS ?= build/flow/results/ihp-sg13g2/rfe/base
OWN_OUT = build/own
OWN_SYNTH_NETLIST ?= $(OWN_RESULTS)/1_2_yosys.v
OWN_FINAL_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_SCAN_NETLIST ?= $(OWN_FINAL_NETLIST)
OWN_BANNED_DESIGN ?= $(OWN_RESULTS)/6_final.odb
OWN_BANNED_ENFORCE ?= 0
OWN_PLACED_ODB ?= $(OWN_RESULTS)/3_place.odb
OWN_CTS_ODB ?= $(OWN_RESULTS)/4_cts.odb
OWN_SPEF ?=
# sign-off's extracted parasitics by corner; when given, the clock and port figures are read on the final database
OWN_SPEF_DIR ?=
own_spef = $(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C))).spef,$(OWN_SPEF))
OWN_CLOCK_ODB = $(if $(OWN_SPEF_DIR),$(OWN_LAYOUT_ODB),$(OWN_CTS_ODB))
OWN_FLOORPLAN_ODB ?= $(OWN_RESULTS)/2_1_floorplan.odb
OWN_LAYOUT_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_GDS ?= $(OWN_RESULTS)/6_final.gds
OWN_SDC ?= constraints/rfe.sdc
OWN_PYTHON ?= python3
OWN_OPENROAD ?= openroad -no_init -no_splash -threads 4
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Icarus runs the kit's flops at zero delay, so a flop on a deeper clock leaf takes its
# neighbour's new value in the same edge. The copy gives every flop and latch output 0.1 ns.
OWN_CELLS = $(OWN_OUT)/kit/sg13g2_stdcell_q.v
$(OWN_CELLS): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed 's/buf (\(Q\|Q_N\), \(int_fwire_IQN\{0,1\}\));/buf #0.1 (\1, \2);/' $< > $@.tmp
	grep -q 'buf #0.1 (Q, int_fwire_IQ);' $@.tmp
	! grep -q 'buf (Q\(_N\)\{0,1\}, int_fwire_IQ' $@.tmp
	mv $@.tmp $@

.PHONY: own-checks xcheck xcheck-rtl xcheck-synth xcheck-final banned-cells scan-flush clock-figures layout-figures port-timing size-count
own-checks: xcheck banned-cells scan-flush clock-figures layout-figures port-timing size-count

xcheck: xcheck-rtl xcheck-synth xcheck-final

xcheck-rtl: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/xcheck.py --rtl --cells $(OWN_CELLS) --out $(OWN_OUT)/xcheck/rtl

xcheck-synth: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/xcheck.py --netlist $(OWN_SYNTH_NETLIST) --cells $(OWN_CELLS) --out $(OWN_OUT)/xcheck/synth

xcheck-final: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/xcheck.py --netlist $(OWN_FINAL_NETLIST) --cells $(OWN_CELLS) --out $(OWN_OUT)/xcheck/final

size-count:
	$(OWN_OPENROAD) -python scripts/size_count.py $(OWN_LAYOUT_ODB)

banned-cells:
	$(OWN_OPENROAD) -python scripts/banned_cells.py $(OWN_BANNED_DESIGN) $(if $(filter 1,$(OWN_BANNED_ENFORCE)),--enforce)

scan-flush: $(OWN_CELLS)
	$(OWN_PYTHON) scripts/scan_flush.py $(OWN_SCAN_NETLIST) --cells $(OWN_CELLS) --out $(OWN_OUT)/scan

# one corner a session, so that no view of another corner mixes in
clock-figures:
	@mkdir -p $(OWN_OUT)
	@status=0; for corner in slow typical fast; do \
	  case $$corner in slow) spef="$(call own_spef,slow)";; typical) spef="$(call own_spef,typical)";; fast) spef="$(call own_spef,fast)";; esac; \
	  if [ -n "$(OWN_SPEF_DIR)" ] && [ ! -f "$$spef" ]; then echo "clock_figures: FAIL, no parasitics $$spef"; status=1; continue; fi; \
	  RFE_CORNER=$$corner RFE_ODB=$(OWN_CLOCK_ODB) RFE_SDC=$(OWN_SDC) RFE_SPEF=$$spef \
	    $(OWN_OPENROAD) -exit scripts/clock_figures.tcl > $(OWN_OUT)/clock_figures_$$corner.log 2>&1 || status=1; \
	  grep '^clock_figures: ' $(OWN_OUT)/clock_figures_$$corner.log \
	    || { echo "clock_figures: FAIL, no figures at the $$corner corner, see $(OWN_OUT)/clock_figures_$$corner.log"; status=1; }; \
	done; exit $$status

layout-figures:
	$(OWN_OPENROAD) -python scripts/layout_figures.py --odb $(OWN_LAYOUT_ODB) --floorplan $(OWN_FLOORPLAN_ODB)
	$(if $(OWN_GDS),$(KLAYOUT_PYTHON) scripts/layout_figures.py --gds $(OWN_GDS),@echo "layout_figures: GDS not checked, OWN_GDS is empty")

# each check on its small bad input must fail with its own message
OWN_BAD = $(OWN_OUT)/bad
define own_must_fail
	@mkdir -p $(OWN_BAD)
	@$(2) > $(OWN_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(OWN_BAD)/$(1).log; then \
	  echo "own-bad-inputs: $(1) fails as it must: $$(grep -m1 '$(3)' $(OWN_BAD)/$(1).log)"; \
	else \
	  echo "own-bad-inputs: $(1) did not fail on '$(3)', see $(OWN_BAD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: own-bad-inputs
own-bad-inputs: $(OWN_CELLS)
	$(call own_must_fail,xcheck,$(OWN_PYTHON) scripts/xcheck.py --netlist tests/cases/own/xcheck_no_reset.v --cells $(OWN_CELLS) --out $(OWN_BAD)/xcheck,unknown control output)
	$(call own_must_fail,banned_cells,$(OWN_PYTHON) scripts/banned_cells.py tests/cases/own/scan_chains.v --enforce,banned instances left)
	$(OWN_PYTHON) scripts/scan_flush.py tests/cases/own/scan_chains.v --cells $(OWN_CELLS) --out $(OWN_BAD)/scan_good
	$(call own_must_fail,scan_flush,$(OWN_PYTHON) scripts/scan_flush.py tests/cases/own/scan_chains_gate_closed.v --cells $(OWN_CELLS) --out $(OWN_BAD)/scan,chain 2. shift)
	$(call own_must_fail,clock_figures,RFE_CORNER=slow RFE_ODB=$(OWN_PLACED_ODB) RFE_SDC=$(OWN_SDC) $(OWN_OPENROAD) -exit scripts/clock_figures.tcl,there is no clock tree yet)
	$(OWN_OPENROAD) -python tests/cases/own/top_metal2.py --odb $(OWN_PLACED_ODB) --out $(OWN_BAD)/top_metal2.odb
	$(call own_must_fail,port_timing,RFE_CORNER=slow RFE_ODB=$(OWN_PORT_ODB) RFE_NEIGHBOUR_LATENCY=4.0 $(OWN_OPENROAD) -exit scripts/port_timing.tcl,port checks miss)
	$(call own_must_fail,layout_figures,$(OWN_OPENROAD) -python scripts/layout_figures.py --odb $(OWN_BAD)/top_metal2.odb --floorplan $(OWN_FLOORPLAN_ODB),top_metal2_shapes .* MISS)
	$(KLAYOUT_PYTHON) tests/cases/own/top_metal2.py --gds --out $(OWN_BAD)/top_metal2.gds
	$(call own_must_fail,layout_figures_gds,$(KLAYOUT_PYTHON) scripts/layout_figures.py --gds $(OWN_BAD)/top_metal2.gds,top_metal2_gds_shapes .* MISS)

# ports against the neighbours' trees: 3.0 ns at the slow corner, scaled at the fast one by the
# block's own mean register arrival
OWN_PORT_ODB ?= $(OWN_CLOCK_ODB)
port-timing:
	@mkdir -p $(OWN_OUT)
	@RFE_CORNER=slow RFE_ODB=$(OWN_PORT_ODB) RFE_SPEF=$(call own_spef,slow) \
	  $(OWN_OPENROAD) -exit scripts/port_timing.tcl > $(OWN_OUT)/port_timing_slow.log 2>&1; status=$$?; \
	grep '^port_timing: ' $(OWN_OUT)/port_timing_slow.log || { echo "port_timing: FAIL, no result at the slow corner"; exit 1; }; \
	mean=$$(sed -n 's/^port_timing: slow  register mean \([0-9.]*\) ns.*/\1/p' $(OWN_OUT)/port_timing_slow.log); \
	RFE_CORNER=fast RFE_ODB=$(OWN_PORT_ODB) RFE_SPEF=$(call own_spef,fast) RFE_SLOW_MEAN=$$mean \
	  $(OWN_OPENROAD) -exit scripts/port_timing.tcl > $(OWN_OUT)/port_timing_fast.log 2>&1 || status=1; \
	grep '^port_timing: ' $(OWN_OUT)/port_timing_fast.log || { echo "port_timing: FAIL, no result at the fast corner"; exit 1; }; \
	exit $$status

# flops behind a clock gate and sequential power by unit, from sign-off's power table
GATING_NETLIST ?= $(OWN_FINAL_NETLIST)
GATING_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
GATING_DESIGN ?= design.json
.PHONY: gating-figures
gating-figures:
	@mkdir -p $(OWN_OUT)
	$(OWN_PYTHON) scripts/gating_figures.py $(GATING_NETLIST) $(GATING_POWER) $(if $(GATING_DESIGN),--design $(GATING_DESIGN)) --csv $(OWN_OUT)/gating_figures.csv
