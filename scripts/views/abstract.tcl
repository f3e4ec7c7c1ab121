set view_step abstract
source [file dirname [info script]]/corners.tcl

need_file $::env(VIEW_ODB)
read_db $::env(VIEW_ODB)

# every layer that the block uses is obstructed whole, so the chip routes over it on TopMetal2 only
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
need_file $::env(VIEW_LEF)
puts "abstract: written $::env(VIEW_LEF)"
