# Lane with a state memory turned away from its logic
read_db build/vlane/6_detail_place.odb

# Turn the upper state memory so that its pins face the block edge
set inst [[ord::get_db_block] findInst u_state_hi.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM

file mkdir build/faults
write_db build/faults/bad_orientation.odb
