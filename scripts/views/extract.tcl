set view_step extract
source [file dirname [info script]]/corners.tcl

foreach name {VIEW_ODB VIEW_RULES VIEW_TECH_LEF} {
    need_file $::env($name)
}
read_db $::env(VIEW_ODB)

# cut resistance from the kit's technology LEF, as sign-off takes it, since the flow's set_layer_rc
# may have left other values in the database
set layer ""
set cut 0
set cuts 0
set lef [open $::env(VIEW_TECH_LEF)]
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            fail "cut layer $layer of the LEF is not in the database"
        }
        $tech_layer setResistance $ohms
        incr cuts
    }
}
close $lef
if {$cuts < 7} {
    fail "only $cuts cut resistances found in $::env(VIEW_TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
need_file $::env(VIEW_SPEF)
puts "extract: $cuts cut resistances, parasitics written to $::env(VIEW_SPEF)"
