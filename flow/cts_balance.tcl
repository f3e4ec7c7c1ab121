# arrivals are balanced at the slow corner on the tree's own delays, so the derates
# of the SDC are taken off here and come back when post_cts.tcl reads the SDC again
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

proc clock_is_buffer {inst} {
    string match {sg13g2_buf_*} [[$inst getMaster] getName]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# registers and clock gates below a net, through clock buffers
proc clock_walk {net} {
    set registers {}
    set gates {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[clock_is_buffer $inst]} {
            if {[[$inst findITerm X] getNet] eq "NULL"} {
                continue
            }
            lassign [clock_walk [[$inst findITerm X] getNet]] below_registers below_gates
            lappend registers {*}$below_registers
            lappend gates {*}$below_gates
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend gates $inst
        } elseif {[string match sg13g2_sdf* $master]} {
            lappend registers [pin_name $iterm]
        }
    }
    return [list $registers $gates]
}

proc sta_pins {names} {
    set pins {}
    foreach name $names {
        lappend pins [get_pins $name]
    }
    return $pins
}

# a buffer taken out again, its loads back on its input net
proc clock_remove_buffer {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [clock_loads $output_net] {
        $iterm disconnect
        $iterm connect $input_net
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
}

proc arrival_figures {pins} {
    set values {}
    foreach pin $pins {
        lappend values [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc location_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# one buffer between a net and some of its loads
proc clock_delay_buffer {net load_iterms name location {cell sg13g2_buf_4} {estimate 1}} {
    set pins [sta_pins [lmap iterm $load_iterms {pin_name $iterm}]]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name ${name} -net_name ${name}_net
    # the new net is a signal net to the resizer, which would estimate it with the signal wire's
    # resistance instead of Metal4's until a later stage marks it as a clock net
    [[lindex $load_iterms 0] getNet] setSigType CLOCK
    if {$estimate} {
        estimate_parasitics -placement
    }
}

# a late branch moves its input up past the buffer that drives it and an early one gets an
# sg13g2_buf_4 in front, until its registers' mean is within 80 ps of the target
proc balance_branch {inst input_pin pins target} {
    for {set round 0} {$round < 16} {incr round} {
        set mean [lindex [arrival_figures $pins] 0]
        set offset [expr {$mean - $target}]
        set input [$inst findITerm $input_pin]
        set driver [clock_driver [$input getNet]]
        if {$offset > 0.08 && $driver ne "" && [clock_is_buffer $driver]} {
            set old_net [$input getNet]
            set upper_net [[$driver findITerm A] getNet]
            if {[llength [clock_loads $upper_net]] >= 8} {
                break
            }
            $input disconnect
            $input connect $upper_net
            if {[llength [clock_loads $old_net]] == 0} {
                [$driver findITerm A] disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
            }
            estimate_parasitics -placement
        } elseif {$offset < -0.08} {
            clock_delay_buffer [$input getNet] [list $input] clock_branch_delay [location_um $inst]
        } else {
            break
        }
    }
    puts [format "cts_balance: %-45s mean %.3f ns, offset %+.3f ns after %d changes" [$inst getName] $mean $offset $round]
}

set ::rfe_cts_block [ord::get_db_block]

# the kit's fanout limit of 8 holds on clock nets too; the tree builder can leave a small
# region's root above it, so such a net gets one sg13g2_buf_8 for each group of eight loads
foreach net [$::rfe_cts_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [clock_loads $net]
    if {[llength $loads] <= 8} {
        continue
    }
    set placed {}
    foreach iterm $loads {
        lassign [location_um [$iterm getInst]] x y
        lappend placed [list $y $x $iterm]
    }
    set placed [lsort -real -index 0 $placed]
    set groups [expr {int(ceil([llength $placed] / 8.0))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 0}]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        clock_delay_buffer $net [lmap entry $group {lindex $entry 2}] clock_fanout_split $centre sg13g2_buf_8
    }
    puts "cts_balance: [$net getName] split from [llength $loads] loads into $groups groups"
}
set clock_port_net [[$::rfe_cts_block findBTerm clk_core] getNet]

# the region groups of a split gate are first brought to the latest of them, so that the gate's
# branch arrives as one
dict for {branch tap} $::rfe_gate_taps {
    lassign $tap inst input_pin output_pin
    dict set gate_tap_pins $branch [sta_pins [lindex [clock_walk [[$inst findITerm $output_pin] getNet]] 0]]
}
if {[dict size $::rfe_gate_taps] > 0} {
    foreach gate [lsort -unique [lmap branch [dict keys $::rfe_gate_taps] {lindex [split $branch /] 0}]] {
        set local_target 0.0
        dict for {branch pins} $gate_tap_pins {
            if {[lindex [split $branch /] 0] eq $gate} {
                set local_target [expr {max($local_target, [lindex [arrival_figures $pins] 0])}]
            }
        }
        dict for {branch pins} $gate_tap_pins {
            if {[lindex [split $branch /] 0] eq $gate} {
                lassign [dict get $::rfe_gate_taps $branch] inst input_pin
                balance_branch $inst $input_pin $pins $local_target
            }
        }
    }
}

# every region and every gated branch is brought to the latest of their means, since a
# branch can be held back by any amount but moved forward only as far as its trunk allows
set branch_pins [dict create]
set target 0.0
dict for {branch tap} $::rfe_region_taps {
    lassign $tap inst input_pin output_pin
    set pins [sta_pins [lindex [clock_walk [[$inst findITerm $output_pin] getNet]] 0]]
    if {[llength $pins] == 0} {
        continue
    }
    dict set branch_pins $branch $pins
    set mean [lindex [arrival_figures $pins] 0]
    puts [format "cts_balance: %-45s mean %.3f ns before balancing" $branch $mean]
    set target [expr {max($target, $mean)}]
}
puts [format "cts_balance: %d branches, target mean %.3f ns" [dict size $branch_pins] $target]
dict for {branch pins} $branch_pins {
    lassign [dict get $::rfe_region_taps $branch] inst input_pin
    balance_branch $inst $input_pin $pins $target
}
