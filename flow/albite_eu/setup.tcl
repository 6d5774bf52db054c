set design albite_eu
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set threshold_flavors {L SL}
set slvt_cells *_ASAP7_75t_SL
set cell_lefs {}
set slow_liberty_files {}
foreach flavor $threshold_flavors {
  set vt [dict get {L LVT SL SLVT R RVT} $flavor]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend slow_liberty_files \
    $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# the macro library comes last: the first library sets the units (ps, fF)
set macro_cells {fakeram_256x64}
set macro_lefs [lmap macro $macro_cells { string cat $platform_dir/lef/$macro.lef }]
set macro_liberty_files [lmap macro $macro_cells { string cat $liberty_dir/$macro.lib }]
lappend slow_liberty_files {*}$macro_liberty_files

# DFFHQx4 has no scan twin, and scan flops come only from the swap after the floorplan
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
set macro_channel 20.0
set target_utilization 0.48
set aspect_ratio 1.3
set pin_layer_horizontal M4
set pin_layer_vertical M5

# the core starts on a row and on an M4 track, so that the macros flush with
# its edge have their pins on track
set die_margin 2.16

# scan
set scan_flops {}
foreach flavor $threshold_flavors {
  foreach drive {1 2 3} {
    dict set scan_flops DFFHQNx${drive}_ASAP7_75t_$flavor SDFHx${drive}_ASAP7_75t_$flavor
  }
}
set scan_chains_core 15
set scan_chains_config 1
set scan_exclude_modules {eu_sync eu_reset_sync}

# spare cells for metal-only fixes, all under one prefix and out of the chains
set spare_prefix spare_

# placement and routing
set place_density 0.62
set signal_layers M2-M7
set clock_layers M4-M7
