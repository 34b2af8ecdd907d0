# Picture of a placed or routed level

source [file join $::env(FLOW_DIR) lib common.tcl]
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
set def_name place.def
if {[info exists ::env(IMAGE_DEF)]} {
  set def_name $::env(IMAGE_DEF)
}
read_def [stage_path $def_name]

# Draw the cells without the power grid
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::image_width $::image_file
}

# A smaller copy serves the README
if {[info exists ::env(IMAGE_FILE)]} {
  set image_file [file normalize $::env(IMAGE_FILE)]
  set image_width $::env(IMAGE_WIDTH)
} else {
  set image_file [report_path [file rootname $def_name].png]
  set image_width 2000
}
gui::show $view false
