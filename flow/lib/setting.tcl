# Prints one setting of the block, read from its settings file and then
# from a speed grade's own settings files, where given.
set overlays [lassign $argv settings name]
source $settings
foreach overlay $overlays {
  source $overlay
}
puts [join [set $name]]
