# SRAM clock pins off the tree, register tree split into regions
source $::env(RFE_FLOW_DIR)/cts_sram_detach.tcl
source $::env(RFE_FLOW_DIR)/cts_regions.tcl
