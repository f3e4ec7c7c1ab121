# routing of the nets that the swap and repair touched
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# the global router routes only the nets without wires, so the touched nets go around the kept wires
# of the others. Its incremental mode is kept to edits made in the same session, because it gives nets
# made in an earlier session no route.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt -verbose
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco_route: $unrouted nets have neither wires nor a global route"
}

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
# the electrical and SRAM clock lead round on the routed wires
source [file join [file dirname [info script]] route_round.tcl]

# fill and supplies
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
