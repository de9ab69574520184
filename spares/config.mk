# block with spare cells: flow settings that differ from the gated block's
include gating/config.mk

# spare islands
# One island a tile of SPARE_PITCH um over the logic, two where a tile holds more than SPARE_DENSE times the
# median count of cells, and one more for any cell left beyond SPARE_REACH um. Each island holds the cells
# below, as kind:cell:count, and one tie cell for all their inputs.
SPARE_PITCH    = 24
SPARE_DENSE    = 1.5
SPARE_REACH    = 24
SPARE_DISTANCE = 28
SPARE_CLOCK    = clk
SPARE_TIE      = TIELOx1_ASAP7_75t_L
SPARE_CELLS    = inv:INVx2_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:2 \
  nor2:NOR2x1_ASAP7_75t_L:2 aoi21:AOI21x1_ASAP7_75t_L:1 oai21:OAI21x1_ASAP7_75t_L:1 xor2:XOR2x1_ASAP7_75t_L:1 \
  hold:HB1xp67_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:1

export SPARE_PITCH SPARE_DENSE SPARE_REACH SPARE_CLOCK SPARE_TIE SPARE_CELLS
