foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros
# Standard cells are drawn only at 1000 pixels and more, so both layers are drawn at that width.
save_image -width 1000 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(CELLS_IMAGE)

# M8 and M9 grid
save_image -width 1000 \
  -display_option {{Layers/*} false} \
  -display_option {{Layers/M8} true} \
  -display_option {{Layers/M9} true} \
  -display_option {{Nets/*} false} \
  -display_option {{Nets/Power} true} \
  -display_option {{Nets/Ground} true} \
  -display_option {{Instances/*} false} \
  $::env(GRID_IMAGE)
exit
