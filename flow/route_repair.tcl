# Repair on the routed design with extracted parasitics. The estimates of placement and global routing
# miss the detours around the bank columns and the clock wires' real load, which left hold on the scan
# inputs and slew on the detoured nets short at sign-off.

# extraction as sign-off makes it
set ::tech [ord::get_db_tech]
set ::block [ord::get_db_block]
set ::cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::rfe_spef $::env(RESULTS_DIR)/5_2_route_extracted.spef

proc rfe_extract {} {
    set saved {}
    dict for {layer ohms} $::cut_resistance {
        set tech_layer [$::tech findLayer $layer]
        lappend saved $tech_layer [$tech_layer getResistance]
        $tech_layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::rfe_spef
    foreach {tech_layer ohms} $saved {
        $tech_layer setResistance $ohms
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::rfe_spef
    }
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

define_process_corner -ext_model_index 0 X
set_propagated_clock [all_clocks]
rfe_extract
rfe_report before

# each net's pins and their cells' places, to find the nets that the repair changes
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
set pins_before [rfe_net_pins]
set masters_before [dict create]
foreach inst [$::block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# slew and capacitance first, then hold; setup only where the design still misses
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0
if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -setup_margin 0.0
}

# only new and resized cells move in legalization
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

# wires of every net whose pins changed or moved are taken up and routed again
set pins_after [rfe_net_pins]
set touched 0
dict for {name signature} $pins_after {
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

rfe_extract
rfe_report after
