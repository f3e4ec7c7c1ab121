set view_step pin_access
source [file dirname [info script]]/corners.tcl

# the abstract placed in a small chip whose own pins face the block's pins, and every net routed
foreach name {VIEW_TECH_LEF VIEW_CELL_LEF VIEW_LEF VIEW_WRAPPER} {
    need_file $::env($name)
}
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_CELL_LEF)
read_lef $::env(VIEW_LEF)
read_verilog $::env(VIEW_WRAPPER)
link_design rfe_chip

set block [ord::get_db_block]
set master [[ord::get_db] findMaster rfe]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set margin 60.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 20 20 [expr {$width + 2 * $margin - 20}] [expr {$height + 2 * $margin - 20}]] -site CoreSite
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl
place_macro -macro_name u_rfe -location [list $margin $margin] -orientation R0

# each chip pin on the die edge in line with its block pin
set inst [$block findInst u_rfe]
set pins 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set y [expr {$margin + ([$shape yMin] + [$shape yMax]) / 2000.0}]
    set x [expr {[$shape xMin] < [$master getWidth] / 2 ? 0.0 : $width + 2 * $margin}]
    place_pin -pin_name [$mterm getName] -layer $layer -location [list $x $y] -pin_size {0.5 0.3} \
        -force_to_die_boundary
    incr pins
}

set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $::env(VIEW_ACCESS_REPORT)

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set violations [detailed_route_num_drvs]
if {$unrouted || $violations} {
    fail "$unrouted of $pins nets unrouted, $violations routing violations at the block's pins"
}
puts "pin_access: PASS, $pins signal pins reached from the die edge, no routing violation"
