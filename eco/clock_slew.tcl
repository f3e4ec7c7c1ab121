# clock drivers whose non-SRAM clock pins read more than the aim at the typical corner, on a routed
# copy extracted by the updated typical rules, in a session of its own as the clock figures read them
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach size {512x64 256x64 64x64} {
    read_liberty $::env(ECO_SRAM_LIBS)/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
unset_timing_derate

set aim $::env(ECO_CLOCK_SLEW_AIM)
set out [open $::env(ECO_CLOCK_SLEW_OUT) w]
set worst 0.0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set net_worst 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
        if {![$iterm isInputSignal] || [string match RM_* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {![string is double -strict $value]} {
            error "eco_clock_slew: no slew at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set net_worst [expr {max($net_worst, $value)}]
    }
    set worst [expr {max($worst, $net_worst)}]
    if {$net_worst > $aim} {
        if {$driver eq ""} {
            error "eco_clock_slew: clock net [$net getName] has no driver"
        }
        puts $out [format "%s %s %.4f %s" [$driver getName] [[$driver getMaster] getName] $net_worst [$net getName]]
    }
}
close $out
puts [format "eco_clock_slew: worst clock pin slew %.4f ns at the typical corner" $worst]
