include = "signoff/albite_eu.common.toml"
design = "design.json"

# The release 1.1 layout, which is the base of the metal-only change that
# release 1.2 judges. It keeps no views or planted faults of its own, because
# the released views and the project's checks follow the changed layout.
[vars]
layout = "build/albite_eu/final"

[files]
synth = "build/albite_eu/synth/albite_eu.v"
def = "$layout/albite_eu.def"
gds = "$layout/albite_eu.gds"
