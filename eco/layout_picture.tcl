# Layout picture of the ECO database, the added cells highlighted
# LAYOUT_ODB=... LAYOUT_PNG=... QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/layout_picture.tcl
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

  # added cells: gates and delay buffers in one colour, the new flops in another
  select -type Inst -name "eco_saturation_*" -highlight 0
  select -type Inst -name "u_cfg_regs.saturation*" -highlight 1
  select -type Inst -name "u_weight_engine.saturated_subband*" -highlight 1
  save_image -resolution 0.5 $::env(LAYOUT_PNG)
}
gui::show $draw false
