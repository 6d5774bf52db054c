# A metal-only change on the final layout of the portrait derivative, judged by
# every check of the derivative (make metal-eco-signoff GRADE=albite_eu_portrait
# METAL_ECO=NAME sets the layout).
include = ["signoff/albite_eu_portrait.toml"]
name = "albite_eu_portrait-eco"

[frozen]
start = "build/albite_eu_portrait/final/albite_eu.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
reason = "a fix after tape-out may change only metal and via layers, with spare cells already in the base"

# the change reconnects spare cells and adds, removes or moves none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
