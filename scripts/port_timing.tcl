# ports timed against the neighbours' own trees, built to 3.0 ns at the slow corner
proc fail {message} {
    puts "port_timing: FAIL, $message"
    exit 1
}

set corner $::env(RFE_CORNER)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_view sram_view

# one corner per session
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(RFE_ODB)
read_liberty $platform/lib/$cell_view.lib
foreach size {512x64 256x64 64x64} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4

# functional mode as in the block's own constraints, less the port delays, which count from the
# block's register mean there and from the neighbours' clocks here
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
create_clock -name neighbour_core -period 8.68
set_clock_groups -asynchronous -group clk_reg -group {clk_core neighbour_core}
set_propagated_clock [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {vid_valid vid_data[*] vid_last}]
if {[info exists ::env(RFE_SPEF)] && $::env(RFE_SPEF) ne ""} {
    read_spef $::env(RFE_SPEF)
} else {
    estimate_parasitics -placement
}
# arrivals are read from a full timing update, which a property query alone does not start after read_spef
sta::find_timing

# the block's own mean register arrival gives the corner's scale for the neighbours' trees
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
        lappend arrivals $arrival
    }
}
if {[llength $arrivals] < 100} {
    fail "only [llength $arrivals] register clock pins carry an arrival, no clock tree to time against"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
if {[info exists ::env(RFE_NEIGHBOUR_LATENCY)] && $::env(RFE_NEIGHBOUR_LATENCY) ne ""} {
    set latency $::env(RFE_NEIGHBOUR_LATENCY)
} elseif {$corner eq "slow"} {
    set latency 3.0
} else {
    if {![info exists ::env(RFE_SLOW_MEAN)] || $::env(RFE_SLOW_MEAN) eq ""} {
        fail "the slow corner's mean arrival is needed to scale the neighbours' trees"
    }
    set latency [expr {3.0 * $mean / $::env(RFE_SLOW_MEAN)}]
}
puts [format "port_timing: %-5s register mean %.3f ns, neighbours' tree %.3f ns" $corner $mean $latency]

# neighbours' clocks, as virtual clocks with their trees as source latency
set_clock_latency -source $latency [get_clocks neighbour_core]
set_clock_uncertainty -setup 0.26 [get_clocks neighbour_core]
set_clock_uncertainty -hold 0.05 [get_clocks neighbour_core]

# same budgets as the block's own constraints, now counted from the neighbours' clock
set groups {
    command {{cmd_valid cmd_data[*]} {cmd_ready} 3.5}
    video {{vid_ready} {vid_valid vid_data[*] vid_last} 4.3}
}
set failures 0
dict for {name group} $groups {
    lassign $group inputs outputs budget
    set inputs [get_ports $inputs]
    set outputs [get_ports $outputs]
    set_input_delay -clock neighbour_core -max $budget $inputs
    set_input_delay -clock neighbour_core -min 0.0 $inputs
    set_output_delay -clock neighbour_core -max $budget $outputs
    set_output_delay -clock neighbour_core -min 0.0 $outputs
    foreach {kind ends} [list setup max hold min] {
        set worst ""
        foreach direction [list -from -to] ports [list $inputs $outputs] {
            foreach path [find_timing_paths $direction $ports -path_delay $ends -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            fail "no $kind path found on the $name link"
        }
        set verdict ok
        if {$worst < 0} {
            set verdict MISS
            incr failures
        }
        puts [format "port_timing: %-5s %-8s %-5s worst slack %7.3f ns  %s" $corner $name $kind $worst $verdict]
    }
}
if {$failures} {
    puts "port_timing: FAIL, $failures port checks miss against the neighbours' clocks at the $corner corner"
    exit 1
}
puts "port_timing: PASS at the $corner corner"
