set view_step arc_timing
source [file dirname [info script]]/corners.tcl

# the block with its parasitics, or its timing model in a wrapper with the block's own ports
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
if {$source eq "block"} {
    foreach name {VIEW_ODB VIEW_SPEF} {
        need_file $::env($name)
    }
    read_corner $corner
    read_db $::env(VIEW_ODB)
} elseif {$source eq "model"} {
    foreach name {VIEW_TECH_LEF VIEW_LEF VIEW_LIB VIEW_WRAPPER} {
        need_file $::env($name)
    }
    read_lef $::env(VIEW_TECH_LEF)
    read_lef $::env(VIEW_LEF)
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design rfe_chip
} else {
    fail "unknown source $source"
}

# the conditions under which write_timing_model times the block: functional clocks and case analysis,
# ports at the clock edge, no driving cell, no derate and no uncertainty. The loads come before the
# parasitics, since a load set after read_spef can be timed wrongly.
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {vid_valid vid_data[*] vid_last}]
if {$source eq "block"} {
    read_spef $::env(VIEW_SPEF)
}

set arcs {
    clk_core {cmd_valid cmd_data[0] cmd_data[127] vid_ready} {cmd_ready vid_valid vid_last vid_data[0] vid_data[63]}
    clk_reg {reg_req reg_addr[0] reg_wdata[0]} {reg_ack reg_rdata[0]}
}
foreach {clock inputs outputs} $arcs {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

set out [open $::env(VIEW_ARCS) w]
proc figure {args} {
    puts $::out [join $args \t]
}
proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

foreach {clock inputs outputs} $arcs {
    # input checks: setup is data arrival less capture clock plus the library setup, hold the reverse
    foreach port $inputs {
        foreach rf {rise fall} {
            foreach {check side} {setup max hold min} {
                set ends [find_timing_paths -${rf}_from [get_ports $port] -to [get_clocks $clock] \
                    -path_delay $side -group_path_count 1]
                if {![llength $ends]} {
                    fail "no $check path from $port ($rf) to $clock"
                }
                set end [lindex $ends 0]
                if {$check eq "setup"} {
                    set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
                } else {
                    set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]
                }
                figure $check $port $clock $rf [ns $value] [get_full_name [get_property $end endpoint]]
            }
        }
    }

    # clock to output at the port's load
    foreach port $outputs {
        foreach rf {rise fall} {
            set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -group_path_count 1]
            if {![llength $ends]} {
                fail "no path from $clock to $port ($rf)"
            }
            set end [lindex $ends 0]
            figure clock_to_output $port $clock $rf [ns [$end data_arrival_time]] \
                [get_full_name [get_property $end startpoint]]
        }
    }
}

# clock insertion at the earliest and latest clock pin, from the clock edge
if {$source eq "block"} {
    foreach clock {clk_core clk_reg} {
        set period [get_property [get_clocks $clock] period]
        foreach rf {rise fall} edge [list 0.0 [expr {$period / 2}]] {
            set latest ""
            set earliest ""
            foreach pin [all_registers -clock $clock -clock_pins] {
                set late [get_property $pin arrival_max_$rf]
                set early [get_property $pin arrival_min_$rf]
                if {![string is double -strict $late] || ![string is double -strict $early]} {
                    fail "no clock arrival at [get_full_name $pin]"
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                }
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                }
            }
            if {$latest eq ""} {
                fail "no clock pin on $clock"
            }
            figure max_clock_tree_path $clock $clock $rf [format %.5f [expr {$latest - $edge}]] latest
            figure min_clock_tree_path $clock $clock $rf [format %.5f [expr {$earliest - $edge}]] earliest
        }
    }
}
close $out
puts "arc_timing: $source figures at $corner written to $::env(VIEW_ARCS)"
