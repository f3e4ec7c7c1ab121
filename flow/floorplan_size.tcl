# core size, pin plan and macro plan from the synthesized netlist
exec $::env(PYTHON_EXE) $::env(RFE_FLOW_DIR)/floorplan.py \
    --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
    --lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --pins $::env(RFE_FLOW_DIR)/pins.toml \
    --out $::env(OBJECTS_DIR)/floorplan >@ stdout 2>@ stderr
source $::env(OBJECTS_DIR)/floorplan/area.tcl
