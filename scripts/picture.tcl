# ==============================================================================
# picture.tcl : PNG of the latest layout
# ==============================================================================
# openroad draws from the DEF with the kit's LEFs, since it cannot read the
# router's own database.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
read_lef $lef_dir/fakeregfile_128x64.lef

set results $::env(CAB_RESULTS)
foreach stage {6_final 5_route 3_place 2_floorplan} {
  if {[file exists $results/$stage.def]} {
    break
  }
}
read_def $results/$stage.def

# The supply grid would cover the cells, so it is left out.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CAB_PICTURE)
puts "picture of $stage in $::env(CAB_PICTURE)"
