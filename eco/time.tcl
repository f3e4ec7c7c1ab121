# one mode at one corner per session, so that no view of another corner mixes in
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view

read_db $::env(ECO_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_view.lib
foreach size {512x64 256x64 64x64} {
    read_liberty $::env(ECO_SRAM_LIBS)/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_view.lib
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_spef $::env(ECO_SPEF)
read_sdc $::env(ECO_SDC)

# figures
proc ns {value} {
    return [format %.3f [sta::format_time $value 6]]
}
set setup_wns [ns [sta::worst_slack_cmd max]]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [ns [sta::worst_slack_cmd min]]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts [format "eco_time: %-5s %-7s setup_wns %8s setup_tns %9s setup_endpoints %5d hold_wns %8s hold_tns %9s hold_endpoints %5d" \
    $mode $corner $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
puts [format "eco_time: %-5s %-7s slew_misses %d capacitance_misses %d" \
    $mode $corner [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# the worst paths, for the record
report_checks -path_delay max -group_path_count 3 -format end -digits 3
report_checks -path_delay min -group_path_count 3 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap input_pins}
report_checks -path_delay min -digits 3 -fields {slew cap input_pins}
report_check_types -max_slew -max_capacitance -violators -digits 3
