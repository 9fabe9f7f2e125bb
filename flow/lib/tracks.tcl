# tracks on the cell grid, counted from the core's corner
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set track_x [expr {fmod([$core xMin] / double($dbu), 0.48)}]
set track_y [expr {fmod([$core yMin] / double($dbu), 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset $track_x -y_offset $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
