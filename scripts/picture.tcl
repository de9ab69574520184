foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without wires, grid and taps
save_image -width 1000 \
  -display_option {{Layers/*} false} \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE)
exit
