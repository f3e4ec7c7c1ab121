# trunk and chain stages that legalization moved far from their points, for the log
set stage_block [ord::get_db_block]
set stage_dbu [$stage_block getDbUnitsPerMicron]
dict for {name point} $::rfe_stage_points {
    set inst [$stage_block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs(double($x) / $stage_dbu - [lindex $point 0]) + abs(double($y) / $stage_dbu - [lindex $point 1])}]
    if {$distance > 20.0} {
        puts [format "post_cts: stage %s placed %.0f um from its point (%.0f, %.0f)" $name $distance {*}$point]
    }
}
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
