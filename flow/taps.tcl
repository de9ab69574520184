source flow/setup.tcl

# taps
# Rows are cut back from the macros by the halo, and every row piece gets a tap at each end and every
# TAP_DISTANCE um, within the 30 um that each cell may lie from one. Pieces too short for a tap are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage
