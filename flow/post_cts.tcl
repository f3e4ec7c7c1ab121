# regions and gated branches balanced, SRAM branch built, root delay and SRAM lead set, leaves kept
# on their side of the SRAMs
source $::env(RFE_FLOW_DIR)/cts_balance.tcl
source $::env(RFE_FLOW_DIR)/cts_sram_branch.tcl
source $::env(RFE_FLOW_DIR)/cts_delay.tcl
source $::env(RFE_FLOW_DIR)/cts_macro_leaves.tcl
detailed_placement

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
