# The portrait derivative: the block's RTL at 1.0 GHz on a slot of 137.16 x
# 179.712 um, the block's outline with its sides exchanged. Its outline and
# pins are its own, read in place of the block's.
set replaced_block_files {outline.tcl pins.tcl}

# the slot's outline, width to height (the block's is 1.3:1)
set aspect_ratio [expr {1 / 1.3}]
