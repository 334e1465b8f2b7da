# ==============================================================================
# picture.tcl
# Small picture of a placed level
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width 900 $::env(LAYOUT_PNG)
