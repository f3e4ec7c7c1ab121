# both corners on the start database's extracted wires
set platform $::env(ECO_PLATFORM)
set sram_libs $::env(ECO_SRAM_LIBS)
read_db $::env(ECO_ODB)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {512x64 256x64 64x64} {
    read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# constraints after the wires, so that the port budgets count from the register nearest the mean
# clock arrival on the extracted wires, as sign-off picks it
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# nets that the edits touch get placement estimates; the others keep their extracted parasitics
est::set_parasitics_src placement

set banned [split [string trim [read [open $::env(ECO_DONT_USE)]]] "\n"]
set_dont_use [concat $banned {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the start, to find the touched nets at the end
set block [ord::get_db_block]
set before_inst [dict create]
foreach inst [$block getInsts] {
    dict set before_inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set before_net [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_net [$net getName] [net_pins $net]
    }
}

remove_fillers

# allowed sizes in place of the banned ones
# the delay gates become buffers of drive 2, and hold repair below adds the delay that they gave
set sizes {
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_inv_1 sg13g2_inv_2
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_buf_2
    sg13g2_dlygate4sd2_1 sg13g2_buf_2
    sg13g2_dlygate4sd3_1 sg13g2_buf_2
}
if {[lsort [dict keys $sizes]] ne [lsort $banned]} {
    error "eco_swap: the size table does not cover the banned cells $banned"
}
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sizes $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        dict incr swapped $master
    }
}
dict for {master count} $swapped {
    puts [format "eco_swap: %-24s -> %-18s %6d" $master [dict get $sizes $master] $count]
}

# legalize the given cells only: the others are locked around the placer
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_inst $name] && [lindex [dict get $before_inst $name] 0] ne [[$inst getMaster] getName]} {
        dict set movable $name 1
    }
}
legalize $movable
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair with allowed cells; hold buffers go in front of the capture pins
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# repair judges a net by its Steiner tree, which misses the detours that routing takes around the bank
# columns, so a net still over its limit on the extracted wires gets a buffer next to its driver
with_output_to_variable violations {
    report_check_types -max_slew -max_capacitance -violators
}
set over {}
foreach line [split $violations "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        lappend over [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
}

# SRAM data outputs are held 40% below their 64 fF limit, because the detailed router's rip-up and
# reroute also adds capacitance to nets that no edit touched
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "direction==output"] {
    set net [get_nets -of_objects $pin]
    if {[$net capacitance [sta::cmd_scene] max] > 0.6 * 64e-15} {
        lappend over [get_full_name $net]
    }
}

# other data drivers are held 15% below their 0.3 pF limit at the slow corner for the same reason,
# by a design-wide limit that is set only while the violators are listed
set_max_capacitance 0.255 [current_design]
with_output_to_variable near_limit {
    report_check_types -max_capacitance -violators
}
set_max_capacitance 1.0 [current_design]
foreach line [split $near_limit "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[get_property $pin direction] ne "output" || [string match RM_* $master]} {
            continue
        }
        # the clock tree, its gates and the strong drivers, whose own limits lie above 0.3 pF, keep their nets
        if {[regexp {^(clkbuf_|clkload|clock_|sram_clock_|port_leaf_delay)} [get_full_name $cell]]
            || [regexp {^sg13g2_(slgcp|lgcp|buf_8|buf_16|inv_8|inv_16)} $master]} {
            continue
        }
        lappend over [get_full_name [get_nets -of_objects $pin]]
    }
}

set count 0
foreach net [lsort -unique $over] {
    set driver [sta::sta_to_db_pin [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_drive$count
    incr count
}
puts "eco_swap: $count nets over their slew or capacitance limit, or SRAM outputs near it, buffered at the driver"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -allow_setup_violations

# new and resized cells to legal sites
set movable [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_inst $name]} {
        dict set movable $name 1
    } else {
        lassign [dict get $before_inst $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            dict set movable $name 1
        }
    }
}
legalize $movable
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3

# touched nets: new, or with a pin that moved, changed cell or changed net
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before_inst $name] || [dict get $before_inst $name] ne $now} {
        dict set moved $name 1
    }
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $before_net $name] || [dict get $before_net $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched $name
    }
}
set file [open $::env(ECO_TOUCHED) w]
puts $file [join $touched "\n"]
close $file
puts "eco_swap: [dict size $moved] cells added, moved or resized, [llength $touched] nets touched"

# the touched nets lose their wires; the others keep theirs
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

write_db $::env(ECO_OUT)
