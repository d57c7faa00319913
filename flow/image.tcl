# Layout picture

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "final"}]
set picture [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "$layout_dir/[expr {$stage eq "final" ? "layout" : $stage}].png"}]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
read_def $layout_dir/$stage.def

# Draw cells, macros, pins and signal wires, with the grid hidden
# Hide the signal wires too when asked, since at a coarse resolution they cover the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_CELLS_ONLY)] && $::env(IMAGE_CELLS_ONLY)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution $resolution {*}$options $picture
puts "Saved $picture"
