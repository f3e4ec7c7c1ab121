FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rfe/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/rfe/$(FLOW_VARIANT)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT)

# SRAM Liberty as the kit gives it
FLOW_SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLOW_SRAM_LIBS = $(foreach sram,512x64 256x64 64x64,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
	$(FLOW_SRAM_LIB_DIR)/RM_IHPSG13_1P_$(sram)_c2_bm_bist_$(corner).lib))

.PHONY: synth floorplan place cts route gds

synth: $(FLOW_SRAM_LIBS)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan
	@! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_LOGS)/1_*.log $(FLOW_LOGS)/2_*.log \
		|| (echo "flow: a constraint matches nothing" && false)

place: floorplan
	$(ORFS) place
	@echo "flow: placed database $(FLOW_RESULTS)/3_place.odb"

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

# checks on the placed database, after 'make place'
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_PLAN = $(FLOW_WORK)/objects/ihp-sg13g2/rfe/$(FLOW_VARIANT)/floorplan/floorplan.json
SIGNOFF ?= signoff

.PHONY: early-check floorplan-check

early-check:
	$(SIGNOFF) run signoff/rfe.toml --early $(FLOW_PLACED)

floorplan-check:
	python3 scripts/check_floorplan.py $(FLOW_PLACED) --plan $(FLOW_PLAN)

# power of a tree on the placement estimate, with the activity of sign-off's sustained workload run
TREE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
TREE_ACTIVITY ?= build/signoff/rfe/activity/activity.tcl
TREE_SPEF ?=
.PHONY: tree-power
tree-power:
	RFE_ODB=$(TREE_ODB) RFE_SDC=constraints/rfe.sdc RFE_ACTIVITY=$(TREE_ACTIVITY) RFE_SPEF=$(TREE_SPEF) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/tree_power.tcl
