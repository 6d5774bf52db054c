lassign $argv settings name
source $settings
puts [join [set $name]]
