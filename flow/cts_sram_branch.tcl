# the SRAM branch: a trunk from the clk_core port to a hub in the spine, then one chain of
# trunk stages to each pair channel and to each north SRAM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM groups: each bank pair shares its channel, the north SRAMs stand alone
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}

proc clock_pin_point {inst} {
    set box [[$inst findITerm A_CLK] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set groups [dict create]
foreach inst $srams {
    if {[regexp {g_bank\\\[(\d+)\\\]} [$inst getName] -> bank]} {
        dict lappend groups pair[expr {$bank / 2}] $inst
    } else {
        dict lappend groups [lindex [split [$inst getName] .] 0] $inst
    }
}

# trunk from the port to the hub at the upper pairs' channel height
set port_box [[$block findBTerm clk_core] getBBox]
set port_point [list [expr {[$port_box xMax] / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
set clock_port_net [[$block findBTerm clk_core] getNet]
set hub_y 0.0
foreach inst [dict get $groups pair1] {
    set hub_y [expr {$hub_y + [lindex [clock_pin_point $inst] 1] / 2}]
}
set hub_point [list $::rfe_spine_x $hub_y]
set hub_net [clock_chain sram_clock_trunk [list $port_point [list [lindex $port_point 0] [lindex $hub_point 1]] $hub_point] $clock_port_net]

# each group's chain runs along the spine, then along its channel or below its SRAM
set group_end [dict create]
dict for {group members} $groups {
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [clock_pin_point $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set end_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {[llength $members] > 1} {
        set end_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    } else {
        set end_y [expr {[lindex $ys 0] - 20}]
    }
    set net [clock_chain sram_clock_$group [list $hub_point [list $::rfe_spine_x $end_y] [list $end_x $end_y]] $hub_net]
    foreach inst $members {
        [$inst findITerm A_CLK] connect $net
    }
    dict set group_end $group $net
}
# the hub feeds six chains over about 1.1 mm of wire, so it is split like the register hub to keep
# its far load under the clock-pin slew aim at the typical corner
split_trunk_stage [clock_driver_inst $hub_net]
global_connect
detailed_placement
estimate_parasitics -placement

