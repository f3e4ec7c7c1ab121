# a clock gate on a port path counts as a register clock pin, but it sits at the head of its own
# branch and is not a port register
proc is_register {pin} {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
        return 0
    }
    return [expr {![string match sg13g2_slgcp_* [get_property [get_cells -of_objects $pin] ref_name]]}]
}

# registers on the command and video links
set port_pins {}
foreach pin [get_fanout -from [get_ports {cmd_valid cmd_data[*] vid_ready}] -endpoints_only -flat] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] {
        if {[is_register $clock_pin]} {
            lappend port_pins $clock_pin
        }
    }
}
foreach pin [get_fanin -to [get_ports {cmd_ready vid_valid vid_data[*] vid_last}] -startpoints_only -flat] {
    if {[is_register $pin]} {
        lappend port_pins $pin
    }
}
# sorted by name: the pins' handles are addresses, whose order differs from run to run and would
# name the trim buffers differently, which the router then takes in another order
proc by_full_name {a b} {
    return [string compare [get_full_name $a] [get_full_name $b]]
}
set port_pins [lsort -unique -command by_full_name $port_pins]

# root delay: the register tree, without the SRAM branch, is held back behind sg13g2_buf_16
# stages at the port until its latest register is between 2.72 and 2.80 ns at the slow corner.
# That leaves room under the 3.0 ns cap for the trims below, the detours of routed branches and
# the late kit's 12% more wire capacitance, which moved the latest register by 0.10 ns in the ECO.
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
set port_box [[$::rfe_cts_block findBTerm clk_core] getBBox]
set dbu [$::rfe_cts_block getDbUnitsPerMicron]
set port_location [list [expr {double([$port_box xMax]) / $dbu + 5}] [expr {double([$port_box yMin]) / $dbu}]]
set sram_trunk_head [$::rfe_cts_block findInst sram_clock_trunk_1]
set delay_stages 0
while {$delay_stages < 12} {
    lassign [arrival_figures $register_pins] register_mean register_min register_max
    if {$register_max >= 2.72} {
        break
    }
    set loads {}
    foreach iterm [clock_loads $clock_port_net] {
        if {[$iterm getInst] ne $sram_trunk_head} {
            lappend loads $iterm
        }
    }
    # the stage nearest the trunks drives them in groups of eight at most, for the fanout limit
    set stages {}
    set group_count [expr {int(ceil([llength $loads] / 8.0))}]
    set group_size [expr {int(ceil([llength $loads] / double($group_count)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        clock_delay_buffer $clock_port_net $group clock_root_delay $port_location sg13g2_buf_16 0
        lappend stages [clock_driver [[lindex $group 0] getNet]]
    }
    estimate_parasitics -placement
    if {[lindex [arrival_figures $register_pins] 2] > 2.80} {
        foreach stage $stages {
            clock_remove_buffer $stage
        }
        break
    }
    incr delay_stages
}
lassign [arrival_figures $register_pins] register_mean register_min register_max
set port_min [lindex [arrival_figures $port_pins] 1]
puts [format "cts_delay: %d root delay stages, registers %.3f to %.3f ns, mean %.3f ns, port registers from %.3f ns" \
    $delay_stages $register_min $register_max $register_mean $port_min]

# a register group is narrowed by one sg13g2_buf_4 on each clock net, driving only the group's
# registers there that are clocked earlier than the floor, since the port and SRAM windows are
# narrower than the skew. Delaying a whole leaf instead would also move registers that are not
# early, some of them clocked straight from a branch buffer. A net's early registers are split
# into clusters whose members lie within 100 um of another member, each with its own buffer:
# pair 1's write-data registers on both sides of a bank shared buffers with 400 um of wire, which
# the ECO's rerouting took from 56 to 103 fF and 0.136 ns of clock-pin slew at the typical corner.
set ::trim_link 100.0
proc trim_clusters {iterms} {
    set points {}
    foreach iterm $iterms {
        lappend points [location_um [$iterm getInst]]
    }
    set count [llength $iterms]
    set cluster {}
    for {set i 0} {$i < $count} {incr i} {
        lappend cluster $i
    }
    # single linkage: two registers within the link distance join their clusters
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $points $j] xj yj
            if {abs($xi - $xj) + abs($yi - $yj) <= $::trim_link} {
                set from [lindex $cluster $j]
                set to [lindex $cluster $i]
                if {$from != $to} {
                    for {set k 0} {$k < $count} {incr k} {
                        if {[lindex $cluster $k] == $from} {
                            lset cluster $k $to
                        }
                    }
                }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $count} {incr i} {
        dict lappend groups [lindex $cluster $i] [lindex $iterms $i]
    }
    return [dict values $groups]
}

proc delay_early_registers {pins floor name} {
    set early [dict create]
    foreach pin $pins {
        if {[get_property $pin arrival_max_rise] < $floor} {
            set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
            dict lappend early [[$iterm getNet] getName] $iterm
        }
    }
    set buffers 0
    dict for {net_name net_iterms} $early {
        foreach iterms [trim_clusters $net_iterms] {
            set xs {}
            set ys {}
            foreach iterm $iterms {
                lassign [location_um [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            clock_delay_buffer [[ord::get_db_block] findNet $net_name] $iterms $name $centre sg13g2_buf_4 0
            incr buffers
        }
    }
    estimate_parasitics -placement
    return $buffers
}

# port registers under 2.75 ns on the estimate: extraction reads the port registers behind the
# longest trunks up to 0.11 ns earlier than the estimate, the rest up to 0.06 ns
set port_nets 0
for {set round 0} {$round < 3} {incr round} {
    set delayed [delay_early_registers $port_pins 2.75 clock_port_delay]
    if {$delayed == 0} {
        break
    }
    incr port_nets $delayed
}
lassign [arrival_figures $port_pins] port_mean port_min port_max
lassign [arrival_figures $register_pins] register_mean register_min register_max
puts [format "cts_delay: port registers delayed by %d trim buffers, port registers %.3f to %.3f ns, registers %.3f to %.3f ns, mean %.3f ns" \
    $port_nets $port_min $port_max $register_min $register_max $register_mean]

# registers more than 0.48 ns before the latest get the same trim, in up to two rounds, because the
# port trims can lift the latest register above the root band and extraction has read the register
# skew up to 0.05 ns wider than the estimate
set skew_nets 0
for {set round 0} {$round < 2} {incr round} {
    set floor [expr {[lindex [arrival_figures $register_pins] 2] - 0.48}]
    set delayed [delay_early_registers $register_pins $floor clock_skew_delay]
    if {$delayed == 0} {
        break
    }
    incr skew_nets $delayed
}
lassign [arrival_figures $register_pins] register_mean register_min register_max
puts [format "cts_delay: early registers delayed by %d trim buffers, registers %.3f to %.3f ns, mean %.3f ns" \
    $skew_nets $register_min $register_max $register_mean]

# SRAM lead: each group's clock pins are held 1.17 ns ahead of the middle of its launch registers'
# window, by sg13g2_buf_4 stages ahead of the group's last stage. The aim lies 0.02 ns above the
# middle of the 1.0 to 1.3 ns target, because extraction reads the leads up to about 0.07 ns
# shorter than the placement estimate at the window's late end and 0.03 ns at its early end.
set lead_target 1.17
dict for {group members} $groups {
    set sram_pins {}
    set input_pins {}
    foreach inst $members {
        set name [$inst getName]
        lappend sram_pins [get_pins $name/A_CLK]
        foreach pin [get_pins $name/A_*] {
            if {[get_property $pin direction] eq "input" && ![string match */A_CLK [get_full_name $pin]] && ![string match */A_BIST* [get_full_name $pin]]} {
                lappend input_pins $pin
            }
        }
    }
    set launch_pins {}
    foreach pin [get_fanin -to $input_pins -startpoints_only -flat] {
        if {[is_register $pin]} {
            lappend launch_pins $pin
        }
    }
    # the launch window of a pair may span at most 0.14 ns, so that the lead fits the target; a
    # trim stage adds about 0.13 ns, so the trimmed registers stay under the pair's latest
    for {set round 0} {$round < 3} {incr round} {
        lassign [arrival_figures $launch_pins] launch_mean launch_min launch_max
        if {$launch_max - $launch_min <= 0.14 || [delay_early_registers $launch_pins [expr {$launch_max - 0.14}] clock_launch_delay] == 0} {
            break
        }
    }
    lassign [arrival_figures $launch_pins] launch_mean launch_min launch_max
    set target [expr {($launch_min + $launch_max) / 2 - $lead_target}]
    set lead_step 0.1
    set previous ""
    for {set round 0} {$round < 20} {incr round} {
        lassign [arrival_figures $sram_pins] sram_mean sram_min sram_max
        if {$previous ne ""} {
            set lead_step [expr {$sram_mean - $previous}]
        }
        if {$sram_mean >= $target - $lead_step / 2} {
            break
        }
        set previous $sram_mean
        set end_net [dict get $group_end $group]
        set last_stage [clock_driver $end_net]
        set stage_input [$last_stage findITerm A]
        clock_delay_buffer [$stage_input getNet] [list $stage_input] sram_clock_delay [location_um $last_stage]
    }

    # the last delay stage is left out where the clocks are nearer the target without it, then the
    # group's last stage and its last delay stage take the drives that bring the clocks nearest the
    # target, since one stage moves them by about 0.12 ns and the window is 0.24 ns wide
    if {$round > 0 && abs($sram_mean - $lead_step - $target) < abs($sram_mean - $target)} {
        clock_remove_buffer [clock_driver [[[clock_driver [dict get $group_end $group]] findITerm A] getNet]]
        incr round -1
    }
    set last_stage [clock_driver [dict get $group_end $group]]
    set stages [list $last_stage]
    if {$round > 0} {
        lappend stages [clock_driver [[$last_stage findITerm A] getNet]]
    }
    set drives {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set choices [lmap cell $drives {list $cell}]
    if {[llength $stages] == 2} {
        set choices {}
        foreach last_cell $drives {
            foreach delay_cell $drives {
                lappend choices [list $last_cell $delay_cell]
            }
        }
    }
    set best_error 1e9
    foreach choice $choices {
        foreach stage $stages cell $choice {
            $stage swapMaster [[ord::get_db] findMaster $cell]
        }
        estimate_parasitics -placement
        set error [expr {abs([lindex [arrival_figures $sram_pins] 0] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best_choice $choice
        }
    }
    foreach stage $stages cell $best_choice {
        $stage swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
    lassign [arrival_figures $sram_pins] sram_mean sram_min sram_max
    puts [format "cts_delay: %-12s launch %.3f to %.3f ns, SRAM clock %.3f to %.3f ns, lead %.3f to %.3f ns, %d delay stages" \
        $group $launch_min $launch_max $sram_min $sram_max [expr {$launch_min - $sram_max}] [expr {$launch_max - $sram_min}] $round]
}
