set view_step timing_model
source [file dirname [info script]]/corners.tcl

set corner $::env(VIEW_CORNER)
foreach name {VIEW_ODB VIEW_SPEF VIEW_SDC} {
    need_file $::env($name)
}
read_corner $corner
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name rfe_$corner -cell_name rfe $::env(VIEW_LIB)
need_file $::env(VIEW_LIB)
puts "timing_model: $corner written to $::env(VIEW_LIB)"
