proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold_compare: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        error "hold_compare: cannot read $path"
    }
    return $path
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_spef_divided {spef args} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER [need_file $spef]] 1]
    read_spef {*}$args $spef
    sta::set_path_divider /
}

set view [need HOLD_VIEW]
set out_path [need HOLD_OUT]
set helper [setting HOLD_HELPER /opt/signoff/sdc.tcl]
suppress_message STA 1212

# the flow's own session: its database, its corners, its constraints and its extraction
if {$view eq "flow"} {
    set corners [setting HOLD_CORNERS "slow fast"]
    set order [setting HOLD_SDC_ORDER before]
    if {$order ni {before after}} {
        error "hold_compare: HOLD_SDC_ORDER must be before or after the SPEF, not $order"
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [need HOLD_LIBS_[string toupper $corner]]
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner [need_file $lib]
            } else {
                read_liberty [need_file $lib]
            }
        }
    }
    read_db [need_file [need HOLD_ODB]]
    set sdc [need_file [need HOLD_SDC]]
    set mode [setting HOLD_SDC_MODE ""]
    if {$mode ne ""} {
        set ::env(SIGNOFF_MODE) $mode
    }
    set ::clock_tree_built [setting HOLD_TREE_BUILT 1]

    if {$order eq "before"} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    foreach corner $corners {
        set spef [need HOLD_SPEF_[string toupper $corner]]
        if {[llength $corners] > 1} {
            read_spef_divided $spef -corner $corner
        } else {
            read_spef_divided $spef
        }
    }
    if {$order eq "after"} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    }
    set report_corner [setting HOLD_REPORT_CORNER fast]
    set sdc_files [list $sdc]
    set label "mode [expr {$mode eq "" ? "flow" : $mode}], sdc read $order the spef"
} else {
    error "hold_compare: HOLD_VIEW must be flow, not $view"
}

if {[info commands ::clock_arrival::edges] eq ""} {
    source $helper
}
set scene_names [sta::scenes]
if {$report_corner ni $scene_names} {
    if {[llength $scene_names] != 1} {
        error "hold_compare: no corner $report_corner among $scene_names"
    }
    set report_corner [lindex $scene_names 0]
}
set scene_args [expr {[llength $scene_names] > 1 ? [list -corner $report_corner] : {}}]

set out [open $out_path w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

emit view $label
emit corner $report_corner [join $scene_names ,]

# port budgets' reference registers: chosen by the helper while the constraints were read, or named
# in a written SDC
set references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock pin
        dict set references $clock $pin chosen
    }
}
if {![dict size $references]} {
    foreach file $sdc_files {
        foreach line [split [read [open $file]] \n] {
            if {[regexp {get_clocks \{?([^\s\}\]]+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> clock braced bare]} {
                dict set references $clock $braced$bare written
            }
        }
    }
}
if {![dict size $references]} {
    error "hold_compare: no reference register found in the session or in $sdc_files"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "hold_compare: $clock has several reference registers: [dict keys $pins]"
    }
    dict for {pin how} $pins {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                lassign $key key_clock key_corner key_edge
                if {$key_clock eq $clock && $key_corner eq $report_corner && $key_edge eq "rise"} {
                    dict set times $side $time
                }
            }
        }
        if {[dict size $times] != 2} {
            error "hold_compare: no clock arrival of $clock at $pin at $report_corner"
        }
        emit reference $clock $pin $how [ns [dict get $times min]] [ns [dict get $times max]]
    }
}

# every hold endpoint at the report corner, one path each
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 {*}$scene_args] {
    emit slack [$end check_role] [ns [$end slack]] [get_full_name [$end pin]] \
        [get_full_name [get_property $end startpoint]]
    incr count
}
if {$count == 0} {
    error "hold_compare: no hold endpoint found"
}
emit worst [format %.6f [worst_slack -min {*}$scene_args]]
emit end $count
close $out
puts "hold_compare: $label, $count endpoints, worst hold [format %.4f [worst_slack -min {*}$scene_args]] ns at $report_corner"
