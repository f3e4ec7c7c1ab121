export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rfe
export DESIGN_NICKNAME = rfe

RFE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export RFE_FLOW_DIR = $(RFE_ROOT)/flow
export RFE_SDC = $(RFE_ROOT)/constraints/rfe.sdc
RFE_DESIGN_JSON ?= $(RFE_ROOT)/design.json

export NUM_CORES ?= 4

# sources
design_field = $(shell $(PYTHON_EXE) -c "import json, sys; print(' '.join('$(RFE_ROOT)/' + f for f in json.load(open('$(RFE_DESIGN_JSON)')).get('$(1)') or []))")
export VERILOG_FILES = $(call design_field,files)
export VERILOG_INCLUDE_DIRS = $(call design_field,inc)
export SDC_FILE = $(RFE_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 8680

# macros: layout views from the platform, Liberty from the kit's own SRAM views, since the platform's
# copies give the data-out capacitance limit as a string that the resizer cannot read
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LIBS = $(PDK_ROOT)/$(PLATFORM)/libs.ref/sg13g2_sram/lib
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIBS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIBS)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_LIBS)/$(m)_fast_1p32V_m55C.lib)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SRAM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(SRAM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(RFE_FLOW_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(RFE_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(RFE_FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(RFE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(RFE_FLOW_DIR)/keepouts.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(RFE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RFE_FLOW_DIR)/check_grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(RFE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(RFE_FLOW_DIR)/check_place.tcl

# clock tree
# CTS_ARGS replaces the cluster size and buffer distance settings, so they are flags here;
# the PRE_CTS_TCL hook adds the region and gated nets as -clk_nets. Leaves are sg13g2_buf_4 for
# up to eight clock pins and the levels above them sg13g2_buf_8; the specification derives both.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RFE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(RFE_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 200 \
	-buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
	-dont_use_dummy_load
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(RFE_FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(RFE_FLOW_DIR)/route_antennas.tcl
# the stock repair after global routing has no ratio margin, so the hook repairs in its place
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# slew, capacitance and hold repaired again on extracted parasitics, then routed incrementally
export POST_DETAIL_ROUTE_TCL = $(RFE_FLOW_DIR)/route_repair.tcl
export DETAILED_ROUTE_END_ITERATION = 64
# plain fill only, since the kit's decap cells break M1.b beside routed wires
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# finishing
export ADDITIONAL_GDS = $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(m).gds)

# an edited hook reruns its stage
RFE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(RFE_RESULTS)/2_1_floorplan.odb: $(addprefix $(RFE_FLOW_DIR)/,floorplan.py pins.toml floorplan_size.tcl pins.tcl scan_replace.tcl)
$(RFE_RESULTS)/2_2_floorplan_macro.odb: $(addprefix $(RFE_FLOW_DIR)/,macros.tcl keepouts.tcl)
$(RFE_RESULTS)/2_4_floorplan_pdn.odb: $(addprefix $(RFE_FLOW_DIR)/,pdn.tcl check_grid.tcl)
$(RFE_RESULTS)/3_3_place_gp.odb: $(addprefix $(RFE_FLOW_DIR)/,scan_stitch.tcl tie_share.tcl)
$(RFE_RESULTS)/3_5_place_dp.odb: $(RFE_FLOW_DIR)/check_place.tcl
$(RFE_RESULTS)/4_1_cts.odb: $(addprefix $(RFE_FLOW_DIR)/,cts_pre.tcl cts_sram_detach.tcl cts_regions.tcl post_cts.tcl cts_macro_leaves.tcl cts_balance.tcl cts_sram_branch.tcl cts_delay.tcl)
$(RFE_RESULTS)/5_1_grt.odb: $(addprefix $(RFE_FLOW_DIR)/,route_global.tcl route_antennas.tcl)
$(RFE_RESULTS)/5_2_route.odb: $(RFE_FLOW_DIR)/route_repair.tcl
