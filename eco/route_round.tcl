# SRAM output share of 64 fF above which the output is buffered
set sram_limit 0.95
if {[info exists ::env(ECO_ROUTE_SRAM_LIMIT)] && $::env(ECO_ROUTE_SRAM_LIMIT) ne ""} {
    set sram_limit $::env(ECO_ROUTE_SRAM_LIMIT)
}
set platform $::env(ECO_PLATFORM)
set sram_libs $::env(ECO_SRAM_LIBS)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {512x64 256x64 64x64} {
    read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
source $platform/setRC.tcl

# the late kit's banned cells stay out of the round's repairs, as in the swap stage
set banned [split [string trim [read [open $::env(ECO_DONT_USE)]]] "\n"]
set_dont_use [concat $banned {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# extraction with the updated rules of each corner on a written copy, in sessions of their own,
# because extract_parasitics drops the router's min-area patches from the database it extracts. The
# constraints are read after the wires, so that the port budgets count from the register nearest
# the mean clock arrival on the extracted wires, as sign-off picks it.
proc eco_extract {} {
    set copy [file dirname $::env(ECO_OUT)]/eco_route_extract.odb
    write_db $copy
    foreach {corner rules} [list slow $::env(ECO_RULES_SLOW) fast $::env(ECO_RULES_FAST)] {
        set spef [file rootname $::env(ECO_ROUTE_SPEF)]_$corner.spef
        exec env ECO_ODB=$copy ECO_RULES=$rules ECO_SPEF=$spef \
            openroad -no_init -no_splash -threads 4 -exit eco/extract.tcl >@ stdout 2>@ stderr
        read_spef -corner $corner $spef
    }
    file delete $copy
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
}

# hold at the fast corner is repaired to this margin on the extracted wires
set ::eco_hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set ::eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
proc eco_report {stage} {
    puts [format "eco_route: %s setup WNS %.4f ns at slow, hold WNS %.4f ns at fast" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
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

# clock nets with a pin over the aim at the typical corner on their extracted wires, with their
# drivers, because rerouting a swapped register's clock net can double its wire and add an antenna
# diode. The aim lies under the clock figures' 0.12 ns (the 0.15 ns limit less the margin).
set ::clock_slew_aim 0.115
if {[info exists ::env(ECO_CLOCK_SLEW_AIM)] && $::env(ECO_CLOCK_SLEW_AIM) ne ""} {
    set ::clock_slew_aim $::env(ECO_CLOCK_SLEW_AIM)
}
proc eco_clock_slew {} {
    set copy [file dirname $::env(ECO_OUT)]/eco_route_clock.odb
    set listing [file dirname $::env(ECO_OUT)]/eco_route_clock_slew.txt
    write_db $copy
    file delete $listing
    exec env ECO_ODB=$copy ECO_RULES=$::env(ECO_RULES_TYPICAL) ECO_SPEF=[file rootname $::env(ECO_ROUTE_SPEF)]_clock_typical.spef \
        ECO_SDC=$::env(ECO_SDC) ECO_SRAM_LIBS=$::env(ECO_SRAM_LIBS) ECO_CLOCK_SLEW_AIM=$::clock_slew_aim \
        ECO_CLOCK_SLEW_OUT=$listing openroad -no_init -no_splash -threads 4 -exit eco/clock_slew.tcl >@ stdout 2>@ stderr
    file delete $copy
    if {![file isfile $listing]} {
        error "eco_route: the typical clock slew session wrote no listing"
    }
    set drivers [dict create]
    set handle [open $listing]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 4} {
            lassign $line inst cell slew net
            dict set drivers $inst [list $cell $slew $net]
        }
    }
    close $handle
    return $drivers
}

set ::sram_lead_log eco_route
source [file join [file dirname [info script]] .. flow sram_lead.tcl]

# A clock driver over the aim that has no stronger size gets a twin on its own input net, and the
# twin takes the half of its loads on one side, split along the wider spread of their places.
proc eco_split_clock_stage {inst} {
    set block [ord::get_db_block]
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set name [$inst getName]_twin
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $twin_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads 0 [expr {$half - 1}]] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $twin_net
    }
    lappend ::sram_lead_resized $name
    puts "eco_route: clock driver [$inst getName] drove [llength $loads] pins, $half moved to its twin $name"
    return 1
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
eco_report before
# nets that the round changes get placement estimates; the others keep their extracted parasitics
est::set_parasitics_src placement
set over [eco_over_limit]
puts "eco_route: [dict size $over] nets over their slew or capacitance limit or SRAM outputs near it, on the routed wires"
set clock_drivers [eco_clock_slew]
dict for {name entry} $clock_drivers {
    puts [format "eco_route: clock net %s of %s (%s) reads %.4f ns at the typical corner" [lindex $entry 2] $name {*}[lrange $entry 0 1]]
}
set pairs [lead_pairs]
set hold_short [expr {[worst_slack -min -corner fast] < $::eco_hold_margin}]
if {[dict size $over] || [llength $pairs] || [dict size $clock_drivers] || $hold_short} {
    set pins_before [eco_net_pins]
    set old_insts [dict create]
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] 1
    }
    global_route -start_incremental

    # a clock driver over the aim takes the next drive up. This comes first, because a stronger
    # driver clocks its registers earlier, and the SRAM leads are then chosen on the new arrivals.
    set resized 0
    set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    dict for {name entry} $clock_drivers {
        set inst [$block findInst $name]
        set cell [[$inst getMaster] getName]
        if {![dict exists $stronger $cell]} {
            if {[string match sg13g2_buf_* $cell] && [eco_split_clock_stage $inst]} {
                incr resized
            } else {
                puts "eco_route: clock driver $name is $cell, which has no stronger buffer and no loads to share, left to the checks"
            }
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $cell]]
        $inst setPlacementStatus PLACED
        lappend ::sram_lead_resized $name
        puts "eco_route: clock driver $name resized from $cell to [dict get $stronger $cell]"
        incr resized
    }

    # SRAM leads on the arrivals after the resizes
    set pairs [lead_pairs]
    puts "eco_route: [llength $pairs] pairs with their SRAM lead within 0.03 ns of either end of 1.0 to 1.3 ns or past it: $pairs"
    set plan [lead_plan $pairs]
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
    # hold at the fast corner, after every edit that moves a clock or a data path
    eco_report edits
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin 0.0 -max_buffer_percent 2
    eco_report repaired

    # only the new buffers move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lsearch -exact $::sram_lead_resized [$inst getName]] < 0} {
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
    puts "eco_route: $stages SRAM clock stages added or resized, $resized clock drivers resized or split, $count buffers added, $rerouted nets routed again"
    global_connect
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
    eco_report after
    set over [eco_over_limit]
    puts "eco_route: [dict size $over] nets over their limit or SRAM outputs near it after the round: [dict keys $over]"
    lead_pairs
    puts "eco_route: [dict size [eco_clock_slew]] clock nets over the typical slew aim after the round"
}
