# shared tie cells: the floorplan stage gives every constant input its own sg13g2_tiehi or
# sg13g2_tielo, 7.26 um2 each. After global placement the loads of each tie master are grouped by
# 40 um square tiles of the core, up to eight loads a group, and each group is driven by its own tie
# nearest the group's centre; the group's other ties are removed. A tie output has no timing arc, so
# its limits are the library's default fanout of 8 and capacitance of 0.3 pF. Eight gate pins of
# about 3 fF and a group's wire inside one tile (about 160 um at most, some 35 fF) stay far under
# that capacitance, and the wire stays among the loads, where it adds little routing demand.
set ::tie_fanout 8
set ::tie_tile 40.0

proc ::rfe_share_ties {master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    # loads by tile; names give a fixed order
    set tiles [dict create]
    set ties [dict create]
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
            continue
        }
        dict set ties [$inst getName] $inst
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set key [list [expr {int(($x - [$core xMin]) / ($::tie_tile * $dbu))}] [expr {int(($y - [$core yMin]) / ($::tie_tile * $dbu))}]]
            dict lappend tiles $key [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $iterm $inst]
        }
    }
    set before [dict size $ties]
    set kept [dict create]
    foreach key [lsort -dictionary [dict keys $tiles]] {
        set loads [lsort -index 0 [dict get $tiles $key]]
        # a tile's loads in rows, west to east, then cut into groups of at most the fanout
        set loads [lsort -integer -index 1 $loads]
        set loads [lsort -integer -index 2 $loads]
        set count [llength $loads]
        set groups [expr {int(ceil($count / double($::tie_fanout)))}]
        set size [expr {int(ceil($count / double($groups)))}]
        for {set first 0} {$first < $count} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set cx 0.0
            set cy 0.0
            foreach load $group {
                set cx [expr {$cx + [lindex $load 1]}]
                set cy [expr {$cy + [lindex $load 2]}]
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            # the driver is the group's own tie nearest the centre that no other group has taken
            set best ""
            set best_distance 0
            foreach load $group {
                set tie [lindex $load 4]
                if {[dict exists $kept [$tie getName]]} {
                    continue
                }
                lassign [$tie getLocation] tx ty
                set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $tie
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                error "tie_share: no free $master_name for a group of tile $key"
            }
            dict set kept [$best getName] 1
            set out ""
            foreach iterm [$best getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out [$iterm getNet]
                }
            }
            foreach load $group {
                set iterm [lindex $load 3]
                if {[$iterm getNet] ne $out} {
                    $iterm disconnect
                    $iterm connect $out
                }
            }
        }
    }
    # ties that drive nothing now go, with their nets
    dict for {name inst} $ties {
        if {[dict exists $kept $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
                set loads 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isInputSignal]} {
                            incr loads
                        }
                    }
                }
                if {$loads} {
                    error "tie_share: $name still drives $loads loads"
                }
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
            }
        }
    }
    set after [expr {[dict size $kept]}]
    puts [format "tie_share: %s %d ties before, %d after (fanout %d, %.0f um tiles), %d removed" \
        $master_name $before $after $::tie_fanout $::tie_tile $removed]
    return [list $before $after]
}

foreach master {sg13g2_tiehi sg13g2_tielo} {
    lassign [::rfe_share_ties $master] before after
    # every load still sees a tie, and no tie drives more than the fanout
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads 0
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads < 1 || $loads > $::tie_fanout} {
                    error "tie_share: [$inst getName] drives $loads loads"
                }
            }
        }
    }
}
