proc fail {message} {
    puts "clock_figures: FAIL, $message"
    exit 1
}

set corner $::env(RFE_CORNER)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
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
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(RFE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4
if {[info exists ::env(RFE_SPEF)] && $::env(RFE_SPEF) ne ""} {
    read_spef $::env(RFE_SPEF)
} else {
    estimate_parasitics -placement
}

# the tree's own delays: the SDC's on-chip-variation derates are taken off
unset_timing_derate

# a sink on the port net means no tree has been built, so no figure is meaningful yet
set on_port 0
foreach iterm [[[[ord::get_db_block] findBTerm clk_core] getNet] getITerms] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] || [string match RM_* [[[$iterm getInst] getMaster] getName]]} {
        incr on_port
    }
}
if {$on_port} {
    fail "$on_port clock pins sit on the clk_core port net, there is no clock tree yet and the figures are not meaningful"
}

# every window keeps a margin at each end, for the run-to-run noise of the tree and the extraction
set margin 0.03
if {[info exists ::env(RFE_CLOCK_MARGIN)] && $::env(RFE_CLOCK_MARGIN) ne ""} {
    set margin $::env(RFE_CLOCK_MARGIN)
}
set failures 0
proc figure {name value low high {unit ns}} {
    if {$low eq "" && $high eq ""} {
        puts [format "clock_figures: %-7s %-28s %7.3f %s  no limit at this corner" $::corner $name $value $unit]
        return
    }
    set inner_low [expr {$low eq "" ? "" : $low + $::margin}]
    set inner_high [expr {$high eq "" ? "" : $high - $::margin}]
    set verdict ok
    if {($inner_low ne "" && $value < $inner_low) || ($inner_high ne "" && $value > $inner_high)} {
        set verdict MISS
        incr ::failures
    }
    set limit [expr {$low eq "" ? "at most $high" : "$low to $high"}]
    puts [format "clock_figures: %-7s %-28s %7.3f %s  limit %s, margin %.2f  %s" $::corner $name $value $unit $limit $::margin $verdict]
}

# arrivals at register and SRAM clock pins
set register_arrival [dict create]
set sram_arrival [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {[string match RM_* [get_property $cell ref_name]]} {
        dict set sram_arrival [get_full_name $cell] $value
    } else {
        dict set register_arrival [get_full_name $cell] $value
    }
}
if {[dict size $register_arrival] == 0 || [dict size $sram_arrival] != 10} {
    fail "found [dict size $register_arrival] registers and [dict size $sram_arrival] SRAMs on clk_core"
}
set register_values [dict values $register_arrival]
set register_mean [expr {[tcl::mathop::+ {*}$register_values] / [llength $register_values]}]
set insertion [tcl::mathfunc::max {*}$register_values {*}[dict values $sram_arrival]]
figure insertion_max $insertion "" 3.0
figure register_skew [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}] "" 0.6
puts [format "clock_figures: %-7s %-28s %7.3f ns  %d registers" $corner register_mean $register_mean [llength $register_values]]

# registers on the command and video links
set port_flops {}
foreach pin [get_fanout -from [get_ports {cmd_valid cmd_data[*] vid_ready}] -endpoints_only -flat] {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to [get_ports {cmd_ready vid_valid vid_data[*] vid_last}] -startpoints_only -flat] {
    if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} {
        continue
    }
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
}
set port_values {}
foreach flop [lsort -unique $port_flops] {
    if {[dict exists $register_arrival $flop]} {
        lappend port_values [dict get $register_arrival $flop]
    }
}
if {[llength $port_values] == 0} {
    fail "no register found on the command and video links"
}
set port_early [tcl::mathfunc::min {*}$port_values]
set port_late [tcl::mathfunc::max {*}$port_values]
figure port_register_above_mean [expr {$port_late - $register_mean}] -0.4 0.4
figure port_register_below_mean [expr {$port_early - $register_mean}] -0.4 0.4
if {$corner eq "slow"} {
    figure port_register_earliest $port_early 2.6 3.0
    figure port_register_latest $port_late 2.6 3.0
} else {
    figure port_register_earliest $port_early "" ""
    figure port_register_latest $port_late "" ""
}
puts [format "clock_figures: %-7s %-28s %7d" $corner port_registers [llength $port_values]]

# SRAM clock lead over each pair's address, control and write-data registers
for {set pair 0} {$pair < 4} {incr pair} {
    set banks [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set sram_values {}
    set launch_values {}
    foreach bank $banks {
        lappend sram_values [dict get $sram_arrival "u_band.g_bank\[$bank\].u_sram.u_macro"]
    }
    dict for {flop value} $register_arrival {
        if {[string match "u_band.g_bank\\\[[lindex $banks 0]\\\].*" $flop]
            || [string match "u_band.g_bank\\\[[lindex $banks 1]\\\].*" $flop]
            || [string match "u_band.g_pair\\\[$pair\\\].write_data*" $flop]} {
            lappend launch_values $value
        }
    }
    if {[llength $launch_values] < 64 + 2 * 9} {
        fail "pair $pair has only [llength $launch_values] address and write-data registers"
    }
    set least [expr {[tcl::mathfunc::min {*}$launch_values] - [tcl::mathfunc::max {*}$sram_values]}]
    set most [expr {[tcl::mathfunc::max {*}$launch_values] - [tcl::mathfunc::min {*}$sram_values]}]
    if {$corner eq "slow"} {
        figure "sram_lead_pair${pair}_least" $least 1.0 1.3
        figure "sram_lead_pair${pair}_most" $most 1.0 1.3
    } else {
        figure "sram_lead_pair${pair}_least" $least "" ""
        figure "sram_lead_pair${pair}_most" $most "" ""
    }
}

# slew at every clock pin of the tree against the views' limits, the SRAMs' A_CLK apart, and
# against sign-off's 0.15 ns at the typical corner
set slew_limits {slow {0.5952 2.5074} typical {0.476 0.150} fast {0.38 2.5074}}
lassign [dict get $slew_limits $corner] sram_slew_limit cell_slew_limit
set slew_worst {sram 0.0 cell 0.0}
set slew_pin {sram "" cell ""}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set kind [expr {[string match RM_* [[[$iterm getInst] getMaster] getName]] ? "sram" : "cell"}]
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set value [get_property $pin slew_max]
        if {![string is double -strict $value]} {
            fail "no slew at [get_full_name $pin]"
        }
        if {$value > [dict get $slew_worst $kind]} {
            dict set slew_worst $kind $value
            dict set slew_pin $kind [get_full_name $pin]
        }
    }
}
figure clock_slew_sram_pins [dict get $slew_worst sram] "" $sram_slew_limit
figure clock_slew_other_pins [dict get $slew_worst cell] "" $cell_slew_limit
puts "clock_figures: $corner worst clock slews at [dict get $slew_pin sram] and [dict get $slew_pin cell]"

if {$failures} {
    puts "clock_figures: FAIL, $failures figures miss their limits at the $corner corner"
    exit 1
}
puts "clock_figures: pass at the $corner corner"
