source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/detail_place/mlsd.def

# cells and regions over the rails and straps
file mkdir $build_dir/picture
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $build_dir/picture/placed.png
