# supplies of the cells that placement added
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# every endpoint constrained
sta::with_output_to_variable unconstrained {
    check_setup -unconstrained_endpoints -verbose
}
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $unconstrained -> verb count]} {
    puts $unconstrained
    error "place: $count unconstrained endpoints"
}

# placement legal, nothing left unplaced
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "place: [$inst getName] is not placed"
    }
}
set violations [check_placement]
if {$violations ne "" && $violations != 0} {
    error "place: $violations placement violations"
}

# timing at the slow corner
set report $::env(REPORTS_DIR)/rfe_place_timing.rpt
sta::with_output_to_variable paths {
    report_tns -digits 3
    report_wns -digits 3
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 3
}
set channel [open $report w]
puts $channel $paths
close $channel
puts "place: timing report in $report"
