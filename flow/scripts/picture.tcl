# ==============================================================================
# picture.tcl
# Small picture of a level's layout
# ==============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Fill cells and the Metal1 rails would cover the picture
save_image -width $::env(LAYOUT_PNG_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(LAYOUT_PNG)
