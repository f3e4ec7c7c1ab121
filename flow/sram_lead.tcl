# The SRAM clock lead of each pair on routed and extracted wires, and the edit that brings a lead
# near or past either end of 1.0 to 1.3 ns back inside: a delay stage ahead of the pair's SRAM
# clock pins, of one of three drives, or a new drive for one of the two stages ahead of them,
# whichever leaves the lead furthest inside at both ends, or both where neither alone keeps the
# margin. A delay stage shortens the lead and a stronger stage ahead of the SRAM clock pins
# lengthens it. Shared
# by the frozen flow's routed repair and the ECO's routing round; the caller sets ::sram_lead_log,
# the prefix of its messages.
set ::sram_lead_resized {}

# a pair's SRAM clock lead, read as the clock figures read it (slow corner, extracted wires, no
# on-chip-variation derates)
proc sram_lead {pair} {
    set banks [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set sram_values {}
    set launch_values {}
    foreach bank $banks {
        lappend sram_values [get_property [get_pins "u_band.g_bank\\\[$bank\\\].u_sram.u_macro/A_CLK"] arrival_max_rise]
    }
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[string match RM_* [get_property $cell ref_name]]} {
            continue
        }
        if {[string match "u_band.g_bank\\\[[lindex $banks 0]\\\].*" $name]
            || [string match "u_band.g_bank\\\[[lindex $banks 1]\\\].*" $name]
            || [string match "u_band.g_pair\\\[$pair\\\].write_data*" $name]} {
            lappend launch_values [get_property $pin arrival_max_rise]
        }
    }
    set least [expr {[tcl::mathfunc::min {*}$launch_values] - [tcl::mathfunc::max {*}$sram_values]}]
    set most [expr {[tcl::mathfunc::max {*}$launch_values] - [tcl::mathfunc::min {*}$sram_values]}]
    return [list $least $most [expr {min($least - 1.0, 1.3 - $most)}]]
}

proc derates {on} {
    if {$on} {
        set_timing_derate -early -cell_delay 0.95
        set_timing_derate -late -cell_delay 1.05
        set_timing_derate -early -net_delay 0.95
        set_timing_derate -late -net_delay 1.05
    } else {
        unset_timing_derate
    }
}

# pairs whose lead lies within 0.03 ns of either end of the target, or past it: the late kit's
# capacitance and the rerouted clock leaves of the swapped scan flops slow the register tree more than
# the SRAM branch, and a resized or split clock driver moves a pair's registers against its SRAMs
proc lead_pairs {} {
    derates 0
    set pairs {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lassign [sram_lead $pair] least most margin
        puts [format "$::sram_lead_log: pair%d SRAM lead %.3f to %.3f ns" $pair $least $most]
        if {$margin < 0.03} {
            lappend pairs $pair
        }
    }
    derates 1
    return $pairs
}

proc odb_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# a stage ahead of the pair's SRAM clock pins, inserted on the pair's SRAM clock net
proc sram_clock_net {pair} {
    return [get_nets -of_objects [get_pins "u_band.g_bank\\\[[expr {2 * $pair}]\\\].u_sram.u_macro/A_CLK"]]
}
proc insert_stage {pair {cell sg13g2_buf_4}} {
    set net [sram_clock_net $pair]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
    lassign [$driver getAvgXY] found x y
    set name ${::sram_lead_log}_sram_clock_delay_$pair
    insert_buffer -buffer_cell $cell -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    return $name
}

# lead edits are tried outside the global router's incremental window and only the chosen ones are
# made inside it, because a net made and destroyed inside the window crashes the router at its end.
# A stage of sg13g2_buf_4 moves the lead by about 0.135 ns and a stronger one by less, and a new drive
# for one of the two stages ahead of the SRAM clock pins moves it by less again.
proc lead_plan {pairs} {
    set block [ord::get_db_block]
    set plan {}
    derates 0
    foreach pair $pairs {
        lassign [sram_lead $pair] least most margin
        set sram_pin [sta::sta_to_db_pin [get_pins "u_band.g_bank\\\[[expr {2 * $pair}]\\\].u_sram.u_macro/A_CLK"]]
        set original_net [$sram_pin getNet]
        set original_name [$original_net getName]
        set stage [odb_driver $original_net]
        set before ""
        if {$stage ne ""} {
            set before [odb_driver [[$stage findITerm A] getNet]]
        }
        set stage_margin -1e9
        set stage_cell ""
        set pair_margin -1e9
        set pair_edit {}
        foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            set name [insert_stage $pair $cell]
            lassign [sram_lead $pair] new_least new_most new_margin
            # the stage together with a new drive for one of the two stages ahead of it
            foreach inst [list $stage $before] {
                if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                set original [[$inst getMaster] getName]
                foreach size_cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                    if {$size_cell eq $original} {
                        continue
                    }
                    $inst swapMaster [[ord::get_db] findMaster $size_cell]
                    lassign [sram_lead $pair] both_least both_most both_margin
                    if {$both_margin > $pair_margin} {
                        set pair_margin $both_margin
                        set pair_edit [list [list $pair stage "" $cell] [list $pair resize [$inst getName] $size_cell]]
                        puts [format "$::sram_lead_log: pair%d a delay stage of %s with %s as %s would give %.3f to %.3f ns" \
                            $pair $cell [$inst getName] $size_cell $both_least $both_most]
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $original]
            }
            # the trial stage is taken out again, and the original net keeps its wires, the driver and the
            # SRAM clock pins
            set inst [[sta::sta_to_db_pin [get_pins -of_objects [sram_clock_net $pair] -filter "direction==output"]] getInst]
            if {![string match "${name}*" [$inst getName]]} {
                error "$::sram_lead_log: the trial stage ahead of pair $pair's SRAM clocks was not found"
            }
            set keep [$block findNet $original_name]
            set drop ""
            foreach term {A X} {
                if {[[$inst findITerm $term] getNet] ne $keep} {
                    set drop [[$inst findITerm $term] getNet]
                }
            }
            if {$keep eq "NULL" || $drop eq ""} {
                error "$::sram_lead_log: the nets of pair $pair's trial stage were not found"
            }
            foreach iterm [$drop getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $keep
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $drop
            if {[[$sram_pin getNet] getName] ne $original_name || [llength [$keep getITerms]] != 3} {
                error "$::sram_lead_log: pair $pair's SRAM clock net was not restored after the trial stage"
            }
            puts [format "$::sram_lead_log: pair%d a delay stage of %s would give %.3f to %.3f ns" $pair $cell $new_least $new_most]
            if {$new_margin > $stage_margin} {
                set stage_margin $new_margin
                set stage_cell $cell
            }
        }

        set best_margin $margin
        set best {}
        foreach inst [list $stage $before] {
            if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set original [[$inst getMaster] getName]
            foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                if {$cell eq $original} {
                    continue
                }
                $inst swapMaster [[ord::get_db] findMaster $cell]
                lassign [sram_lead $pair] size_least size_most size_margin
                puts [format "$::sram_lead_log: pair%d %s as %s would give %.3f to %.3f ns" $pair [$inst getName] $cell $size_least $size_most]
                if {$size_margin > $best_margin} {
                    set best_margin $size_margin
                    set best [list $pair resize [$inst getName] $cell]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $original]
        }
        # the edit that leaves the lead furthest inside the target at both ends is made; a stage
        # together with a new drive only where no single edit keeps the 0.03 ns margin, since a
        # launch window about 0.2 ns wide leaves under 0.04 ns of play, which the single edits' steps
        # can miss
        if {max($stage_margin, $best_margin) < 0.03 && $pair_margin > max($stage_margin, $best_margin)} {
            lappend plan {*}$pair_edit
            puts "$::sram_lead_log: pair$pair delay stage of [lindex $pair_edit 0 3] with [lindex $pair_edit 1 2] as [lindex $pair_edit 1 3] chosen"
        } elseif {$stage_margin > $best_margin} {
            lappend plan [list $pair stage "" $stage_cell]
            puts "$::sram_lead_log: pair$pair delay stage of $stage_cell chosen"
        } elseif {[llength $best]} {
            lappend plan $best
            puts "$::sram_lead_log: pair$pair [lindex $best 2] as [lindex $best 3] chosen"
        }
    }
    derates 1
    return $plan
}

# the chosen lead edits, inside the incremental window
proc lead_apply {plan} {
    set block [ord::get_db_block]
    derates 0
    foreach edit $plan {
        lassign $edit pair kind name cell
        if {$kind eq "stage"} {
            insert_stage $pair $cell
        } else {
            set inst [$block findInst $name]
            $inst swapMaster [[ord::get_db] findMaster $cell]
            $inst setPlacementStatus PLACED
            lappend ::sram_lead_resized $name
        }
        lassign [sram_lead $pair] least most margin
        puts [format "$::sram_lead_log: pair%d %s made, lead %.3f to %.3f ns" $pair $kind $least $most]
    }
    derates 1
    return [llength $plan]
}

