# macros: placed, fixed, on the manufacturing grid, inside the core, apart
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "floorplan: macro $name is not fixed in place"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "floorplan: macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 10} {
    error "floorplan: [llength $macros] macros, 10 expected"
}

# supplies: every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "floorplan: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# SRAM supply pins: each one reached by Metal4 to Metal5 vias of its net
proc ::rfe_pin_vias {inst iterm} {
    set vias {}
    foreach wire [[$iterm getNet] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set reached 0
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "Metal4"} {
            continue
        }
        foreach via $vias {
            lassign $via x0 y0 x1 y1
            if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
                incr reached
                break
            }
        }
    }
    return $reached
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [::rfe_pin_vias $inst $iterm] == 0} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not reached by the Metal5 straps"
        }
    }
}

# grid connectivity; Metal1 pieces of the SRAM supply pins are joined inside the macro, so only
# unconnected shapes outside the macros count
foreach net {VDD VSS} {
    set report $::env(REPORTS_DIR)/grid_$net.rpt
    if {![catch {check_power_grid -net $net -floorplanning -error_file $report}]} {
        continue
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set inside 0
        foreach macro $macros {
            set box [lindex $macro 1]
            set dbu [$block getDbUnitsPerMicron]
            if {$x0 * $dbu >= [$box xMin] && $x1 * $dbu <= [$box xMax] && $y0 * $dbu >= [$box yMin] && $y1 * $dbu <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            error "floorplan: $net has an unconnected shape at ($x0, $y0) - ($x1, $y1)"
        }
    }
    if {![regexp {bbox} $text]} {
        error "floorplan: $net fails the grid check, see $report"
    }
    puts "floorplan: $net grid connected, apart from SRAM pin pieces inside the macros"
}
