# bank pairs, mask and tile SRAMs as the generator planned them
source $::env(OBJECTS_DIR)/floorplan/macros.tcl
