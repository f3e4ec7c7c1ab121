set view_step sdc_timing
source [file dirname [info script]]/corners.tcl

# worst slacks of one mode at the slow corner, from the block's own constraints or from a written view
set mode $::env(VIEW_MODE)
foreach name {VIEW_ODB VIEW_SPEF VIEW_SDC} {
    need_file $::env($name)
}
read_corner slow_1p08V_125C
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no $side path in mode $mode"
    }
    set worst ""
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    puts [format "sdc_timing: %s %s endpoints %d worst %.4f total %.4f" $mode $side [llength $ends] $worst $total]
}
