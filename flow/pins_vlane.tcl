# Lane pin placement on the sample edge
set block [ord::get_db_block]
set lower_memory [$block findInst [lindex $state_memories 0]]
set upper_memory [$block findInst [lindex $state_memories 1]]
set channel_bottom [expr {[ord::dbu_to_microns [[$lower_memory getBBox] yMax]] + 2.0}]
set channel_top [expr {[ord::dbu_to_microns [[$upper_memory getBBox] yMin]] - 2.0}]
set pin_names [lmap port [get_ports *] {get_full_name $port}]
set_io_pin_constraint -region $pin_side:$channel_bottom-$channel_top -pin_names $pin_names
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
