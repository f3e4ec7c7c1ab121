# clock wires estimated as Metal4, where the router puts them: the platform's clock value put the
# tree's registers 0.15 ns later and 0.15 ns closer together than extraction of the routed tree did
set_wire_rc -clock -layer Metal4

# SRAM clock pins off the tree, register tree split into regions
source $::env(RFE_FLOW_DIR)/cts_sram_detach.tcl
source $::env(RFE_FLOW_DIR)/cts_regions.tcl
