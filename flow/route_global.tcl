# routing tracks on the cell grid: 0.48 um across the rows, 0.42 um along them
set route_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach grid [[ord::get_db_block] getTrackGrids] {
  if {[[$grid getTechLayer] getName] in $route_layers} {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer $route_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# capacity held back for detailed routing, most where the cell pins crowd
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# repair at this stage works on estimated wires, while sign-off extracts the slow corner with 12% more
# capacitance. Weak gates on the long detours around the banks then miss the slew limit and setup,
# so the repairs of this stage alone take margins.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set ::env(SETUP_SLACK_MARGIN) 0.1
