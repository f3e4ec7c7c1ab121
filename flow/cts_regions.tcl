# the SRAM columns block Metal1 to Metal4 and Metal5 runs horizontally, so no clock wire can
# cross a column from top to bottom. The register tree is therefore built as one tree a region
# (west zone, spine, east strip, north band and each pair channel), each fed from the port by a
# trunk of sg13g2_buf_16 stages that follows the channels and the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::rfe_stage_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::rfe_stage_length 450.0
set ::rfe_stage_points [dict create]
# the macros' hard keepouts, in um
set ::rfe_keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::rfe_keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}

# A stage whose point lies in a macro's keepout is moved out by the shortest way, which keeps it on
# the side of the macro that its path runs along. Legalization would otherwise move it to the
# nearest free row that it finds, which can lie across the macro.
proc clock_stage_point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set w [expr {[$::rfe_stage_master getWidth] / double($dbu)}]
    set h [expr {[$::rfe_stage_master getHeight] / double($dbu)}]
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $::rfe_keepouts {
            lassign $box x0 y0 x1 y1
            if {$x < $x1 && $x + $w > $x0 && $y < $y1 && $y + $h > $y0} {
                set exits [list [list [expr {$x - ($x0 - $w)}] [expr {$x0 - $w}] $y] \
                    [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - ($y0 - $h)}] $x [expr {$y0 - $h}]] \
                    [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

proc clock_stage {name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [clock_stage_point $x $y] x y
    dict set ::rfe_stage_points $name [list $x $y]
    set inst [odb::dbInst_create $block $::rfe_stage_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    # the net takes its own name, since the parasitics reader mixes up a net and an instance of one name
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}

# stages along a path of corner points, the last one at the path's end
proc clock_chain {name points input_net} {
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set stages [expr {max(1, int(ceil($length / $::rfe_stage_length)))}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] x0 y0
            lassign [lindex $points $i] x1 y1
            set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$distance <= $segment || $i == [llength $points] - 1} {
                set fraction [expr {$segment > 0 ? min(1.0, $distance / $segment) : 0.0}]
                set x [expr {$x0 + ($x1 - $x0) * $fraction}]
                set y [expr {$y0 + ($y1 - $y0) * $fraction}]
                break
            }
            set distance [expr {$distance - $segment}]
        }
        set net [clock_stage ${name}_$stage $x $y $net]
    }
    return $net
}

proc clock_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# floorplan geometry from the macros
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_x0 + $core_x1) / 2}]
set banks [dict create]
set left_x0 1e9
set left_x1 0.0
set right_x0 1e9
set right_x1 0.0
set bank_top 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_band\.g_bank\\\[(\d+)\\\]} [$inst getName] -> bank] || ![string match RM_* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict set banks $bank [list $x0 $y0 $x1 $y1]
    set bank_top [expr {max($bank_top, $y1)}]
    if {$x1 < $core_middle + 100} {
        set left_x0 [expr {min($left_x0, $x0)}]
        set left_x1 [expr {max($left_x1, $x1)}]
    } else {
        set right_x0 [expr {min($right_x0, $x0)}]
        set right_x1 [expr {max($right_x1, $x1)}]
    }
}
set ::rfe_spine_x [expr {($left_x1 + $right_x0) / 2}]
set regions [dict create \
    west [list $core_x0 $core_y0 $left_x0 $core_y1] \
    spine [list $left_x1 $core_y0 $right_x0 $bank_top] \
    east [list $right_x1 $core_y0 $core_x1 $core_y1] \
    north [list $left_x0 $bank_top $right_x1 $core_y1]]
dict for {bank box} $banks {
    if {$bank % 2 == 0} {
        lassign $box x0 y0 x1 y1
        set upper_y0 [lindex [dict get $banks [expr {$bank + 1}]] 1]
        dict set regions channel[expr {$bank / 2}] [list $x0 $y1 $x1 $upper_y0]
    }
}
# The gated branches also use the gaps between neighbouring pairs of one column (banks 1 and 2, 5
# and 6), which hold two free rows. A gated branch's registers there are fed along the gap from the
# spine, not from the nearest channel round a bank.
set gated_regions $regions
dict for {bank box} $banks {
    if {$bank % 2 == 1 && [dict exists $banks [expr {$bank + 1}]]} {
        lassign $box x0 y0 x1 y1
        lassign [dict get $banks [expr {$bank + 1}]] upper_x0 upper_y0
        if {abs($upper_x0 - $x0) < 1.0 && $upper_y0 > $y1} {
            dict set gated_regions gap[expr {$bank / 2}] [list $x0 $y1 $x1 $upper_y0]
        }
    }
}

# each register on the port net joins the region that holds it, or the nearest one; each clock
# gate gets a trunk of its own, since its gated tree adds up to 1.5 ns below it
proc nearest_region {regions x y} {
    set best ""
    set best_distance 1e9
    dict for {region box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        set distance [expr {max($rx0 - $x, 0, $x - $rx1) + max($ry0 - $y, 0, $y - $ry1)}]
        if {$distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}

proc inst_centre {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set clock_port_net [[$block findBTerm clk_core] getNet]
set region_sinks [dict create]
set gate_pins {}
foreach iterm [$clock_port_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins $iterm
        continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend region_sinks [nearest_region $regions $x $y] $iterm
}

# trunk: the port feeds the west zone and the north band directly, and a hub in the spine at
# the upper pairs' channel height, which feeds the other regions along the spine and the channels
set port_box [box_um [[$block findBTerm clk_core] getBBox]]
set port_point [list [lindex $port_box 2] [lindex $port_box 1]]
set channel_y [expr {([lindex [dict get $regions channel1] 1] + [lindex [dict get $regions channel1] 3]) / 2}]
set hub_point [list $::rfe_spine_x $channel_y]
set hub_net [clock_chain clock_trunk [list $port_point [list [lindex $port_point 0] $channel_y] $hub_point] $clock_port_net]
proc trunk_to {name region point} {
    lassign $point x y
    if {$region in {west north}} {
        set path [list $::rfe_port_point [list [lindex $::rfe_port_point 0] $y] $point]
        return [clock_chain $name $path $::rfe_port_net]
    }
    if {$region eq "east"} {
        set path [list $::rfe_hub_point [list $::rfe_east_x $::rfe_channel_y] [list $x $::rfe_channel_y] $point]
    } else {
        set path [list $::rfe_hub_point [list $::rfe_spine_x $y] $point]
    }
    return [clock_chain $name $path $::rfe_hub_net]
}
set ::rfe_port_point $port_point
set ::rfe_port_net $clock_port_net
set ::rfe_hub_point $hub_point
set ::rfe_hub_net $hub_net
set ::rfe_channel_y $channel_y
set ::rfe_east_x $right_x1

set ::rfe_region_taps [dict create]
dict for {region sinks} $region_sinks {
    set xs 0.0
    set ys 0.0
    foreach iterm $sinks {
        lassign [inst_centre [$iterm getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set centre [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]
    set net [trunk_to clock_trunk_$region $region $centre]
    set tap_net [odb::dbNet_create $block clk_core_$region]
    $tap_net setSigType CLOCK
    set tap [odb::dbInst_create $block $::rfe_stage_master clock_tap_$region]
    $tap setLocation [expr {round([lindex $centre 0] * $dbu)}] [expr {round([lindex $centre 1] * $dbu)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set ::rfe_region_taps $region [list $tap A X]
    puts [format "cts_regions: %-9s %5d sinks, tap at (%.0f, %.0f)" $region [llength $sinks] {*}$centre]
}
# a path from a point in one region to a point in another that stays in free regions: from
# region to neighbouring region (rectangles that share an edge), crossing each shared edge at the
# point nearest the path so far
proc region_crossing {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set sx0 [expr {max($ax0, $bx0)}]
    set sx1 [expr {min($ax1, $bx1)}]
    set sy0 [expr {max($ay0, $by0)}]
    set sy1 [expr {min($ay1, $by1)}]
    if {($sx1 - $sx0 > 1 && abs($sy1 - $sy0) < 0.01) || ($sy1 - $sy0 > 1 && abs($sx1 - $sx0) < 0.01)} {
        return [list $sx0 $sy0 $sx1 $sy1]
    }
    return ""
}

proc clamp_point {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# the shortest such path over sequences of up to five regions
proc region_path {regions from_region from_point to_region to_point} {
    set start [clamp_point $from_point [dict get $regions $from_region]]
    set best ""
    set best_length 1e9
    set open [list [list [list $from_region] [list $from_point $start]]]
    while {[llength $open] > 0} {
        lassign [lindex $open 0] chain points
        set open [lrange $open 1 end]
        set region [lindex $chain end]
        if {$region eq $to_region} {
            set candidate [concat $points [list $to_point]]
            set length 0.0
            for {set i 1} {$i < [llength $candidate]} {incr i} {
                lassign [lindex $candidate [expr {$i - 1}]] x0 y0
                lassign [lindex $candidate $i] x1 y1
                set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            if {$length < $best_length} {
                set best $candidate
                set best_length $length
            }
            continue
        }
        if {[llength $chain] >= 5} {
            continue
        }
        dict for {next box} $regions {
            set edge [region_crossing [dict get $regions $region] $box]
            if {$next ni $chain && $edge ne ""} {
                lappend open [list [concat $chain [list $next]] [concat $points [list [clamp_point [lindex $points end] $edge]]]]
            }
        }
    }
    return $best
}

set gate_index 0
set split_gates {}
set ::rfe_gate_tap_nets {}
set ::rfe_gate_taps [dict create]
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set centre [inst_centre $gate]
    set region [nearest_region $regions {*}$centre]
    set net [trunk_to clock_trunk_gate[incr gate_index] $region $centre]
    $iterm disconnect
    $iterm connect $net
    dict set ::rfe_region_taps [$gate getName] [list $gate CLK GCLK]
    puts [format "cts_regions: %-45s own trunk in the %s region" [$gate getName] $region]

    # The builder's H-tree spreads its branch points over the box of its sinks and puts its root,
    # with the clock gate, at the box's centre. Where a bank lies between a gate's sinks, those
    # points fall inside banks and are moved to the nearest free row, which can be the gap on the
    # far side of a bank from their registers. Such a gate's sinks are split by region like the
    # port net's, with the gaps between pairs as regions of their own, each group fed from the gate
    # by sg13g2_buf_16 stages along the free regions.
    set gated_net [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    set box_y0 1e9
    set box_y1 0.0
    set box_x0 1e9
    set box_x1 0.0
    foreach load [$gated_net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [inst_centre [$load getInst]] x y
        dict lappend groups [nearest_region $gated_regions $x $y] $load
        set box_x0 [expr {min($box_x0, $x)}]
        set box_x1 [expr {max($box_x1, $x)}]
        set box_y0 [expr {min($box_y0, $y)}]
        set box_y1 [expr {max($box_y1, $y)}]
    }
    set across ""
    dict for {bank box} $banks {
        lassign $box x0 y0 x1 y1
        if {$box_y0 <= $y0 && $box_y1 >= $y1 && $box_x0 < $x1 && $box_x1 > $x0} {
            set across $bank
        }
    }
    if {$across eq "" || [dict size $groups] < 2} {
        continue
    }
    lappend split_gates [$gate getName]
    set head_net [clock_stage clock_gate_head$gate_index {*}$centre $gated_net]
    dict for {group_region loads} $groups {
        set xs 0.0
        set ys 0.0
        foreach load $loads {
            lassign [inst_centre [$load getInst]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set group_centre [clamp_point [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]] \
            [dict get $gated_regions $group_region]]
        set path [region_path $gated_regions $region $centre $group_region $group_centre]
        set tap_net [clock_chain clock_gate${gate_index}_$group_region $path $head_net]
        foreach load $loads {
            $load disconnect
            $load connect $tap_net
        }
        set tap [clock_driver_inst $tap_net]
        dict set ::rfe_gate_taps [$gate getName]/$group_region [list $tap A X]
        lappend ::rfe_gate_tap_nets [$tap_net getName]
        puts [format "cts_regions: %-45s %4d sinks in the %s region, tap at (%.0f, %.0f)" [$gate getName] \
            [llength $loads] $group_region {*}$group_centre]
    }
    puts "cts_regions: [$gate getName] has bank $across between its sinks, split by region"
}
# A trunk stage that feeds more than four trunks, as the hub does, gets a second sg13g2_buf_16 beside
# it that takes over the lower half of its loads, because one stage driving eight trunk heads over
# about 0.36 pF leaves its far loads over the clock-pin slew aim at the typical corner.
proc split_trunk_stage {driver} {
    set net [[$driver findITerm X] getNet]
    set placed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend placed [list [lindex [inst_centre [$iterm getInst]] 1] $iterm]
        }
    }
    if {[llength $placed] <= 4} {
        return
    }
    set placed [lsort -real -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set second_net [clock_stage [$driver getName]_b {*}[inst_centre $driver] [[$driver findITerm A] getNet]]
    foreach entry [lrange $placed 0 [expr {$half - 1}]] {
        [lindex $entry 1] disconnect
        [lindex $entry 1] connect $second_net
    }
    puts "cts_regions: [$driver getName] drove [llength $placed] trunks, $half moved to [$driver getName]_b"
}
foreach net [$block getNets] {
    set driver [clock_driver_inst $net]
    if {$driver ne "" && [string match clock_trunk* [$driver getName]]} {
        split_trunk_stage $driver
    }
}
global_connect

# the tree builder works on the region nets, every gated net below them and clk_reg
set clock_nets [lmap region [dict keys $region_sinks] {string cat clk_core_$region}]
lappend clock_nets [[[$block findBTerm clk_reg] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [$inst getName] ni $split_gates} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend clock_nets {*}$::rfe_gate_tap_nets
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
