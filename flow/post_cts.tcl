# regions and gated branches balanced, SRAM branch built, root delay and SRAM lead set
source $::env(RFE_FLOW_DIR)/cts_balance.tcl
source $::env(RFE_FLOW_DIR)/cts_sram_branch.tcl
source $::env(RFE_FLOW_DIR)/cts_delay.tcl
detailed_placement

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
