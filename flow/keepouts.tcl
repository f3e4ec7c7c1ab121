# halos and channel blockages around the macros, which the macro placer found fixed and left
source $::env(OBJECTS_DIR)/floorplan/keepouts.tcl
