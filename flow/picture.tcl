set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(LAYOUT)

# Cells are drawn as their density, since single cells are below a pixel.
# The pins stay on M4, M5 and M7; the supply nets and instance names are left out.
set options {}
foreach layer {M1 M2 M3 M6 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Heat Maps/Placement Density} true}
save_image -width 600 {*}$options $::env(PICTURE_DIR)/layout.png

# wire demand estimated from the placement
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(PICTURE_DIR)/congestion.png
