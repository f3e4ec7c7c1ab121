# repair on extracted wires, because the estimates of placement and global routing miss the detours
# around the bank columns and the clock wires' real load

# extraction as sign-off makes it, with the kit's nominal rules and the capacitance scaled by 1.12 at
# the slow corner and 0.88 at the fast one. It runs on a written copy in a session of its own, because
# extract_parasitics drops the router's min-area patches from the database it extracts.
set ::block [ord::get_db_block]
set ::rfe_extract_db $::env(RESULTS_DIR)/5_2_route_extract.odb
set ::rfe_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef

proc rfe_extract {} {
    write_db $::rfe_extract_db
    exec env RFE_EXTRACT_DB=$::rfe_extract_db RFE_EXTRACT_SPEF=$::rfe_spef \
        $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(RFE_FLOW_DIR)/route_extract.tcl \
        >@ stdout 2>@ stderr
    file delete $::rfe_extract_db
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set spef [file rootname $::rfe_spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::rfe_spef > $spef
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
            error "route_repair: the capacitance unit of $spef was not scaled"
        }
        read_spef -corner $corner $spef
    }
    # the port budgets count from the register nearest the mean clock arrival, which the tree stage
    # picked on estimated wires. It is picked again on the extracted ones, as sign-off picks it, so
    # that the ports' hold agrees with sign-off's.
    set ::clock_tree_built 1
    source $::env(RFE_SDC)
}

proc rfe_report {stage} {
    foreach corner {slow fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "route_repair: %-6s %-4s setup WNS %.3f ns, hold WNS %.3f ns" $stage $corner $setup $hold]
    }
    puts "route_repair: $stage slew, capacitance and fanout misses"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# each net's pins and their cells' places, to find the nets that a repair changes
proc rfe_net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set signature {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend signature [$bterm getName]
        }
        dict set pins [$net getName] [lsort $signature]
    }
    return $pins
}

proc rfe_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# only new and resized cells move in legalization; the wires of every net whose pins changed or
# moved are taken up and routed again
proc rfe_legalize_and_route {pins_before masters_before} {
    set locked {}
    set added 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            incr added
        } elseif {[dict get $masters_before $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched 0
    dict for {name signature} [rfe_net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "route_repair: $added cells added, $touched nets routed again"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
    detailed_route {*}$::all_args

    # diodes on nets that the repair routed again
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$::all_args
        incr antenna_rounds
    }
}

# pins over their slew or capacitance limit, as the timer lists them
proc rfe_violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# the resizer estimates the nets it changes from the global routes, every other net is extracted
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
rfe_extract
rfe_report before

# pins over their limit with 3% more wire capacitance at the slow corner, so that a net that the
# violator list reads just under its limit is buffered too
proc rfe_near_limit_pins {} {
    set spef [file rootname $::rfe_spef]_slow.spef
    set guard [file rootname $::rfe_spef]_guard.spef
    exec sed -e "s/^\\*C_UNIT 1.12 PF\$/*C_UNIT 1.1536 PF/" $spef > $guard
    if {[catch {exec grep -c "^\\*C_UNIT 1.1536 PF\$" $guard}]} {
        error "route_repair: the capacitance unit of $guard was not scaled"
    }
    read_spef -corner slow $guard
    set pins [rfe_violating_pins]
    read_spef -corner slow $spef
    file delete $guard
    return $pins
}

# round 1 repairs slew, capacitance and fanout, then setup and hold. Setup is repaired after the design
# repair every time, because the design repair buffers with any size, sg13g2_buf_1 too. Hold keeps
# 0.05 ns, which the flow chapter sizes from the difference between this stage's timing and sign-off's.
proc rfe_repair_timing {} {
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
}
set pins_before [rfe_net_pins]
set masters_before [rfe_masters]
global_route -start_incremental

repair_design -slew_margin 15 -cap_margin 15
rfe_repair_timing
rfe_legalize_and_route $pins_before $masters_before
rfe_extract
rfe_report round1

# SRAM clock leads on the extracted wires: a pair near or over 1.3 ns gets the lead edit of
# sram_lead.tcl, routed like a repair, because routing can slow the register tree's trunks by some
# 0.04 ns more than the SRAM branch. The trial nets are estimated from placement, as they have no
# global route.
set ::sram_lead_log route_repair
source $::env(RFE_FLOW_DIR)/sram_lead.tcl
est::set_parasitics_src placement
set lead_edits [lead_plan [lead_pairs]]
est::set_parasitics_src global_routing
if {[llength $lead_edits]} {
    set pins_before [rfe_net_pins]
    set masters_before [rfe_masters]
    global_route -start_incremental
    est::set_parasitics_src placement
    lead_apply $lead_edits
    est::set_parasitics_src global_routing
    rfe_legalize_and_route $pins_before $masters_before
    rfe_extract
    rfe_report leads
    lead_pairs
}

# setup endpoints within the margin whose worst path has a gate (no buffer or register) driving
# more than 60 fF on its extracted wires. Routing can couple such a net to a neighbour, which the
# repair's estimate of the net misses: it then takes a pin swap or a small resize as a fix, and the
# rerouted net is as slow as before. A strong buffer at the driver takes the load off the gate.
proc rfe_setup_pins {} {
    set pins {}
    foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            if {[regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_buf_|sg13g2_s?lgcp|RM_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                continue
            }
            if {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] > 0.06e-12} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return [lsort -unique $pins]
}

# each listed net gets a strong buffer of its own, at the pin edge for an SRAM output and at the
# driver otherwise
set ::rfe_buffer_count 0
proc rfe_buffer_round {names stage} {
    set pins_before [rfe_net_pins]
    set masters_before [rfe_masters]
    global_route -start_incremental
    set drivers {}
    foreach name $names {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name $driver] $net
        }
    }
    set count 0
    dict for {driver_name net} $drivers {
        set driver [sta::sta_to_db_pin [get_pins $driver_name]]
        set inst [$driver getInst]
        set box [$driver getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000}]
        if {[[$inst getMaster] isBlock]} {
            set macro [$inst getBBox]
            set y [expr {$y < ([$macro yMin] + [$macro yMax]) / 2000.0 ? [$macro yMin] / 1000.0 - 12.0 : [$macro yMax] / 1000.0 + 12.0}]
            set cell sg13g2_buf_4
        } else {
            set cell sg13g2_buf_8
        }
        insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name route_repair_buffer_$::rfe_buffer_count -net_name route_repair_net_$::rfe_buffer_count
        incr ::rfe_buffer_count
        incr count
    }
    puts "route_repair: $stage buffered $count nets"
    repair_design -slew_margin 15 -cap_margin 15
    rfe_repair_timing
    rfe_legalize_and_route $pins_before $masters_before
    rfe_extract
    rfe_report $stage
}

# round 2 buffers each net still over its limit, or within 3% of it, and the heavy nets of setup
# paths within the margin. The resizer places its buffers on the straight line between pins, which
# runs across the bank columns, so nets that detour round a column can stay over.
set violating [lsort -unique [concat [rfe_near_limit_pins] [rfe_setup_pins]]]
if {[llength $violating]} {
    rfe_buffer_round $violating round2
}

# the heavy nets of setup paths that the rerouting of round 2 left under the margin
set setup_pins [rfe_setup_pins]
if {[llength $setup_pins]} {
    rfe_buffer_round $setup_pins round2_setup
}

# round 3, for what the rerouting of round 2 left
if {[llength [rfe_violating_pins]] || [worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    set pins_before [rfe_net_pins]
    set masters_before [rfe_masters]
    global_route -start_incremental
    repair_design -slew_margin 15 -cap_margin 15
    rfe_repair_timing
    rfe_legalize_and_route $pins_before $masters_before
    rfe_extract
}

# round 4: a driver still over its limit takes the next drive of its own cell. In run r40 round 3
# left a drive-1 write-data register feeding two SRAM data pins at 0.623 ns against 0.595 ns.
set violating [rfe_violating_pins]
if {[llength $violating]} {
    set pins_before [rfe_net_pins]
    set masters_before [rfe_masters]
    global_route -start_incremental
    set resized [dict create]
    foreach name $violating {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $resized [$inst getName]] || ![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
                continue
            }
            set stronger [[ord::get_db] findMaster $stem[expr {$drive * 2}]]
            if {$stronger eq "NULL"} {
                puts "route_repair: $master at [$inst getName] has no stronger drive, left to sign-off"
                continue
            }
            $inst swapMaster $stronger
            dict set resized [$inst getName] 1
            puts "route_repair: round4 [$inst getName] resized from $master to [$stronger getName]"
        }
    }
    rfe_legalize_and_route $pins_before $masters_before
    rfe_extract
}
rfe_report after
