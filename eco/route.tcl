# detailed routing of the nets that the swap and repair touched; the other nets keep their wires
read_db $::env(ECO_ODB)

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# antennas on the rerouted nets; on routed wires the repair takes one pass a round
set left [check_antennas]
for {set round 0} {$round < 5 && $left > 0} {incr round} {
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_antenna$round.rpt -droute_end_iter 64 -verbose 1
    set left [check_antennas]
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
puts "eco_route: $left nets with antenna violations left after $round rounds of repair"

# fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
