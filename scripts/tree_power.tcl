proc fail {message} {
    puts "tree_power: FAIL, $message"
    exit 1
}

foreach name {RFE_ODB RFE_SDC RFE_ACTIVITY} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name names no file"
    }
}

# typical corner, functional mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {512x64 256x64 64x64} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(RFE_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4
if {[info exists ::env(RFE_SPEF)] && $::env(RFE_SPEF) ne ""} {
    read_spef $::env(RFE_SPEF)
} else {
    estimate_parasitics -placement
}

# the bench's activity by pin name, where the pin exists in this database
namespace eval ::so {}
source $::env(RFE_ACTIVITY)
if {![array exists ::so::activity]} {
    fail "$::env(RFE_ACTIVITY) holds no activity"
}

# clock buffers made after the bench's netlist carry the activity of the clock gate or port
# above them, since a gated branch toggles only while its gate is open
proc clock_source_activity {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getBTerms] ne ""} {
            return $::so::activity(clk_core)
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set key "[string map {\\ {}} [$inst getName]].GCLK"
            return [expr {[info exists ::so::activity($key)] ? $::so::activity($key) : ""}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set activity [clock_source_activity [$inst findITerm A]]
    if {$activity eq ""} {
        fail "no clock source found above [$inst getName]"
    }
    foreach pin [get_pins -of_objects [get_cells [string map {\\ \\\\} [$inst getName]]]] {
        if {[get_property $pin direction] in {input output}} {
            sta::set_power_pin_activity $pin {*}$activity
        }
    }
    incr clock_buffers
}

# power by class
set classes {clock sequential sram combinational}
foreach class $classes {
    dict set power $class {0.0 0.0 0.0}
    dict set count $class 0
}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[string match RM_* $cell]} {
        set class sram
    } elseif {[string match sg13g2_slgcp_* $cell] || [regexp {^(clkbuf_|clkload|clock_|sram_clock_|port_leaf_delay)} $name]} {
        set class clock
    } elseif {[regexp {^sg13g2_(sdf|df|dll)} $cell]} {
        set class sequential
    } else {
        set class combinational
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    lassign [dict get $power $class] sum_internal sum_switching sum_leakage
    dict set power $class [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
    dict incr count $class
}
set total 0.0
foreach class $classes {
    lassign [dict get $power $class] internal switching leakage
    set sum [expr {($internal + $switching + $leakage) * 1e3}]
    set total [expr {$total + $sum}]
    puts [format "tree_power: %-13s %6d cells %7.2f mW (internal %.2f, switching %.2f)" \
        $class [dict get $count $class] $sum [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}
puts [format "tree_power: total %.2f mW, %d clock buffers annotated from their source" $total $clock_buffers]
