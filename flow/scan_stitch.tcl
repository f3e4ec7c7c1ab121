# scan chains by placement
set block [ord::get_db_block]

proc ::rfe_scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $flops
}

# a synchronizer's first stage feeds one flop's D and nothing else; no chain may end on one,
# because its Q would then also reach a scan output
proc ::rfe_first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]}]
}

proc ::rfe_scan_source {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }

    # an unloaded scan input got no port buffer from the flow, so it gets one here
    set name [string map {\[ _ \] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_scan_buffer"]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "${name}_scan_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    return $buffered
}

proc ::rfe_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc ::rfe_drive_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set out [$bterm getNet]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            ::rfe_remove_dead_driver $old
            return
        }
        $iterm disconnect
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        }
    }
    # no brackets in the name, since the SPEF reader does not find such an instance again
    set name "[string map {\[ _ \] {}} $port]_scan_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
}

proc ::rfe_remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc ::rfe_stitch {chain flops} {
    if {![llength $flops]} {
        error "scan: chain $chain has no flops"
    }
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [::rfe_first_stage [lindex $flops $index]]} {incr index -1} {}
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
    set previous [::rfe_scan_source "scan_in\[$chain\]"]
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [::rfe_q_net $inst]
    }
    ::rfe_drive_scan_out "scan_out\[$chain\]" $previous
    puts "scan: chain $chain, [llength $flops] flops"
}

# clk_core: eight strips of equal count, each run east along its lower half and back west along its upper half
set core_flops [lsort -integer -index 2 [::rfe_scan_flops clk_core]]
set reg_flops [::rfe_scan_flops clk_reg]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
    set half [expr {[llength $strip] / 2}]
    set east [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $east $west] {
        lappend order [lindex $entry 0]
    }
    ::rfe_stitch $chain $order
}

# clk_reg: one chain from the west edge outwards
set order {}
foreach entry [lsort -integer -index 1 $reg_flops] {
    lappend order [lindex $entry 0]
}
::rfe_stitch 8 $order

# every scan flop is on a chain
set stitched [expr {$count + [llength $reg_flops]}]
set total 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr total
        if {[[$inst findITerm SCD] getNet] eq "NULL"} {
            error "scan: [$inst getName] is on no chain"
        }
    }
}
if {$total != $stitched} {
    error "scan: $total scan flops, $stitched stitched"
}
estimate_parasitics -placement

# shared tie cells, once the chains have taken the scan inputs that were tied
source $::env(RFE_FLOW_DIR)/tie_share.tcl
