set view_step mode_sdc
source [file dirname [info script]]/corners.tcl

# the mode's constraints as the block is signed off, written out plain, with the port delays fixed
# to the reference register that the slow corner's mean arrival picks
set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} {
    fail "unknown mode $mode"
}
foreach name {VIEW_ODB VIEW_SPEF VIEW_SDC} {
    need_file $::env($name)
}
read_corner slow_1p08V_125C
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp -digits 4 $::env(VIEW_MODE_SDC)
need_file $::env(VIEW_MODE_SDC)
puts "mode_sdc: $mode constraints written to $::env(VIEW_MODE_SDC)"
