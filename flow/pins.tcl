# west pins for command, register, clocks, resets and test; east pins for video
source $::env(OBJECTS_DIR)/floorplan/pins.tcl
