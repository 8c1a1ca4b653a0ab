# Layout picture

source build/tech/kit.tcl

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw in a hidden window, since the picture needs the viewer running
set view {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/li1" visible false
  gui::set_display_controls "Layers/met1" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
append view "save_image -resolution 2 $::env(PICTURE_PNG)"
gui::show $view false
