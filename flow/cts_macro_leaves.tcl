# A register whose leaf driver lies on the other side of an SRAM gets a wire routed round the macro,
# which is up to 785 um wide, and its clock pin's slew doubles (0.173 ns at typical in run r39).
set block [ord::get_db_block]
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc macro_between {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$left < min($x0, $x1) && $right > max($x0, $x1) && $bottom > min($y0, $y1) && $top < max($y0, $y1)} {
            return 1
        }
        if {$bottom < min($y0, $y1) && $top > max($y0, $y1) && $left > min($x0, $x1) && $right < max($x0, $x1)} {
            return 1
        }
    }
    return 0
}

proc inst_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set registers_only 0
        }
    }
    if {$driver ne "" && $registers_only && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend leaf_nets $net
    }
}

set leaf_drivers [dict create]
foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_drivers [$net getName] [inst_middle [$iterm getInst]]
        }
    }
}

# registers across a macro from their driver go, by leaf, to a new leaf buffer at their centre, fed
# from the input net of the nearest leaf driver on their side, which stands at the same depth of its
# tree, so the new leaf arrives with its neighbours
set moved 0
foreach net $leaf_nets {
    lassign [dict get $leaf_drivers [$net getName]] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_middle [$iterm getInst]] x y
            if {[macro_between $driver_x $driver_y $x $y]} {
                lappend far [list $x $y $iterm]
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set centre_x [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far]))}]
    set centre_y [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
    set best ""
    set best_distance 300000
    foreach other $leaf_nets {
        if {$other eq $net} {
            continue
        }
        lassign [dict get $leaf_drivers [$other getName]] other_x other_y
        set distance [expr {abs($other_x - $centre_x) + abs($other_y - $centre_y)}]
        if {$distance >= $best_distance || [macro_between $other_x $other_y $centre_x $centre_y]} {
            continue
        }
        foreach iterm [$other getITerms] {
            if {[$iterm isOutputSignal]} {
                set neighbour [$iterm getInst]
            }
        }
        set parent [[$neighbour findITerm A] getNet]
        if {[llength [$parent getITerms]] <= 8} {
            set best $neighbour
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "cts_macro_leaves: [llength $far] registers of [$net getName] lie across a macro from its driver, and no leaf driver on their side has a parent with room"
        continue
    }
    set name [$best getName]_across
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set across_net [odb::dbNet_create $block ${name}_net]
    $across_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $across_net
    foreach load $far {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $across_net
        incr moved
    }
    puts [format "cts_macro_leaves: %d registers of %s lie across a macro from its driver, given to %s beside %s (%.1f um)" \
        [llength $far] [$net getName] $name [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "cts_macro_leaves: $moved registers moved to a leaf on their side of the macros"
global_connect
