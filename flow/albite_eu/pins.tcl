# Every signal pin stays where the shader core's floorplan has had it since
# release 1.0, as the abstract of release 1.2 gives it (make pin-places
# writes the table from that abstract). The planned edges, the clock pin at
# the southwest corner and the scan pins' order are those of the plan.
source $block_dir/pin_places.tcl
