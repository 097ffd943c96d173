# Layout picture of cells and macros, without the power grid
# LAYOUT_ODB=... LAYOUT_PNG=... QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
read_db $::env(LAYOUT_ODB)

set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.5 $::env(LAYOUT_PNG)
}
gui::show $draw false
