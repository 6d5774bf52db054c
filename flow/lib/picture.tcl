source flow/lib/load.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/detail_place/$design.def

# cells, macros and pins, without the supply straps and the taps
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions false} \
  $build_dir/report/placed.png
