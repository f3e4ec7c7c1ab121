# SRAM output share of 64 fF above which the output is buffered
set sram_limit 0.95
if {[info exists ::env(ECO_ROUTE_SRAM_LIMIT)] && $::env(ECO_ROUTE_SRAM_LIMIT) ne ""} {
    set sram_limit $::env(ECO_ROUTE_SRAM_LIMIT)
}
set platform $::env(ECO_PLATFORM)
set sram_libs $::env(ECO_SRAM_LIBS)
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64 64x64} {
    read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

# extraction with the updated slow-corner rules on a written copy in a session of its own, because
# extract_parasitics drops the router's min-area patches from the database it extracts
proc eco_extract {} {
    set copy [file dirname $::env(ECO_OUT)]/eco_route_extract.odb
    write_db $copy
    exec env ECO_ODB=$copy ECO_RULES=$::env(ECO_RULES_SLOW) ECO_SPEF=$::env(ECO_ROUTE_SPEF) \
        openroad -no_init -no_splash -threads 4 -exit eco/extract.tcl >@ stdout 2>@ stderr
    file delete $copy
    read_spef -corner slow $::env(ECO_ROUTE_SPEF)
}

# nets over their limits on the extracted wires, with their driver pins
proc eco_over_limit {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set net [get_nets -of_objects [get_pins $name]]
            dict set nets [get_full_name $net] over
        }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~RM_*"] -filter "direction==output"] {
        set net [get_nets -of_objects $pin]
        if {$net ne "" && [$net capacitance [sta::cmd_scene] max] > $::sram_limit * 64e-15} {
            dict set nets [get_full_name $net] sram
        }
    }
    return $nets
}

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

# pairs whose lead lies within 0.03 ns of the target's upper end, or over it, because the late kit's
# capacitance and the rerouted clock leaves of the swapped scan flops slow the register tree more than
# the SRAM branch
proc lead_pairs {} {
    derates 0
    set pairs {}
    for {set pair 0} {$pair < 4} {incr pair} {
        lassign [sram_lead $pair] least most margin
        puts [format "eco_route: pair%d SRAM lead %.3f to %.3f ns" $pair $least $most]
        if {$margin < 0.03 && 1.3 - $most < $least - 1.0} {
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
proc insert_stage {pair} {
    set net [sram_clock_net $pair]
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
    lassign [$driver getAvgXY] found x y
    set name eco_sram_clock_delay_$pair
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    return $name
}

# lead edits are tried outside the global router's incremental window and only the chosen ones are
# made inside it, because a net made and destroyed inside the window crashes the router at its end.
# A stage moves the lead by about 0.135 ns, so a new drive for one of the two stages ahead of the
# SRAM clock pins, which moves it by less, is tried as well.
proc lead_plan {pairs} {
    set block [ord::get_db_block]
    set plan {}
    derates 0
    foreach pair $pairs {
        lassign [sram_lead $pair] least most margin
        set sram_pin [sta::sta_to_db_pin [get_pins "u_band.g_bank\\\[[expr {2 * $pair}]\\\].u_sram.u_macro/A_CLK"]]
        set original_net [$sram_pin getNet]
        set original_name [$original_net getName]
        set name [insert_stage $pair]
        lassign [sram_lead $pair] new_least new_most new_margin
        # the trial stage is taken out again, and the original net keeps its wires, the driver and the
        # SRAM clock pins
        set inst [[sta::sta_to_db_pin [get_pins -of_objects [sram_clock_net $pair] -filter "direction==output"]] getInst]
        if {![string match "${name}*" [$inst getName]]} {
            error "eco_route: the trial stage ahead of pair $pair's SRAM clocks was not found"
        }
        set keep [$block findNet $original_name]
        set drop ""
        foreach term {A X} {
            if {[[$inst findITerm $term] getNet] ne $keep} {
                set drop [[$inst findITerm $term] getNet]
            }
        }
        if {$keep eq "NULL" || $drop eq ""} {
            error "eco_route: the nets of pair $pair's trial stage were not found"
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
            error "eco_route: pair $pair's SRAM clock net was not restored after the trial stage"
        }
        puts [format "eco_route: pair%d a delay stage would give %.3f to %.3f ns" $pair $new_least $new_most]

        set stage [odb_driver [[sta::sta_to_db_pin [get_pins "u_band.g_bank\\\[[expr {2 * $pair}]\\\].u_sram.u_macro/A_CLK"]] getNet]]
        set before ""
        if {$stage ne ""} {
            set before [odb_driver [[$stage findITerm A] getNet]]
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
                puts [format "eco_route: pair%d %s as %s would give %.3f to %.3f ns" $pair [$inst getName] $cell $size_least $size_most]
                if {$size_margin > $best_margin} {
                    set best_margin $size_margin
                    set best [list $pair resize [$inst getName] $cell]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $original]
        }
        # the edit that leaves the lead furthest inside the target at both ends is made
        if {$new_margin > $best_margin} {
            lappend plan [list $pair stage]
            puts "eco_route: pair$pair delay stage chosen"
        } elseif {[llength $best]} {
            lappend plan $best
            puts "eco_route: pair$pair [lindex $best 2] as [lindex $best 3] chosen"
        }
    }
    derates 1
    return $plan
}

# the chosen lead edits, inside the incremental window
set ::eco_round_resized {}
proc lead_apply {plan} {
    set block [ord::get_db_block]
    derates 0
    foreach edit $plan {
        lassign $edit pair kind name cell
        if {$kind eq "stage"} {
            insert_stage $pair
        } else {
            set inst [$block findInst $name]
            $inst swapMaster [[ord::get_db] findMaster $cell]
            $inst setPlacementStatus PLACED
            lappend ::eco_round_resized $name
        }
        lassign [sram_lead $pair] least most margin
        puts [format "eco_route: pair%d %s made, lead %.3f to %.3f ns" $pair $kind $least $most]
    }
    derates 1
    return [llength $plan]
}

proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}

# the detailed router also reroutes nets that no edit touched, so every net is checked on its
# extracted wires
eco_extract
# nets that the round changes get placement estimates; the others keep their extracted parasitics
est::set_parasitics_src placement
set over [eco_over_limit]
puts "eco_route: [dict size $over] nets over their slew or capacitance limit or SRAM outputs near it, on the routed wires"
set pairs [lead_pairs]
puts "eco_route: [llength $pairs] pairs with their SRAM lead within 0.03 ns of 1.3 ns or over: $pairs"
set plan [lead_plan $pairs]
if {[dict size $over] || [llength $plan]} {
    set pins_before [eco_net_pins]
    set old_insts [dict create]
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] 1
    }
    global_route -start_incremental
    set stages [lead_apply $plan]
    set count 0
    dict for {name kind} $over {
        set net [get_nets $name]
        set driver_pin [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver_pin] != 1} {
            puts "eco_route: net $name has no single driver, left to sign-off"
            continue
        }
        set driver [sta::sta_to_db_pin $driver_pin]
        set inst [$driver getInst]
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000}]
        if {[[$inst getMaster] isBlock]} {
            # SRAM pins lie on the macro's edge: the buffer goes 12 um outside it
            set macro [$inst getBBox]
            set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2000.0 ? [$macro yMin] / 1000.0 - 12.0 : [$macro yMax] / 1000.0 + 12.0}]
            set cell sg13g2_buf_4
        } else {
            set cell sg13g2_buf_8
        }
        insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name eco_route_buffer_$count -net_name eco_route_net_$count
        puts "eco_route: $kind net $name buffered by $cell at ([format %.1f $x], [format %.1f $y])"
        incr count
    }
    # only the new buffers move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lsearch -exact $::eco_round_resized [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set rerouted 0
    dict for {name signature} [eco_net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "eco_route: $stages SRAM clock stages added or resized, $count buffers added, $rerouted nets routed again"
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/eco_congestion_electrical.rpt
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_electrical.rpt -droute_end_iter 64 -verbose 1
    set left [check_antennas]
    for {set round 0} {$round < 5 && $left > 0} {incr round} {
        repair_antennas -iterations 1 -ratio_margin 30
        detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_electrical_antenna$round.rpt -droute_end_iter 64 -verbose 1
        set left [check_antennas]
    }
    check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
    puts "eco_route: $left nets with antenna violations left after the electrical round"
    eco_extract
    set over [eco_over_limit]
    puts "eco_route: [dict size $over] nets over their limit or SRAM outputs near it after the round: [dict keys $over]"
    lead_pairs
}
