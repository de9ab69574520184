# block with spare cells: flow settings that differ from the gated block's
include gating/config.mk

# spare islands
# One island a lattice point SPARE_REACH um apart along the diagonals, two where its diamond holds more than
# SPARE_DENSE times the median count of cells, and one more for any cell or row left beyond reach. The check's
# SPARE_DISTANCE leaves 8 um for the island's own width, the row sampling and legalization. After legalization
# any cell further than SPARE_COVER um from a spare of some kind gets another island, in up to three rounds. The spare check leaves out the
# clock tree's buffers (SPARE_SKIP), which the frozen tree keeps from any change. Each island holds the cells
# below, as kind:cell:count, and one tie cell for all their inputs.
SPARE_DENSE    = 1.5
SPARE_REACH    = 20
SPARE_COVER    = 21
SPARE_DISTANCE = 28
SPARE_SKIP     = clkbuf_* clkload* macro_clock_buffer_*
SPARE_CLOCK    = clk
SPARE_TIE      = TIELOx1_ASAP7_75t_L
SPARE_CELLS    = inv:INVx2_ASAP7_75t_L:2 buf:BUFx2_ASAP7_75t_L:1 nand2:NAND2x1_ASAP7_75t_L:2 \
  nor2:NOR2x1_ASAP7_75t_L:2 aoi21:AOI21x1_ASAP7_75t_L:1 oai21:OAI21x1_ASAP7_75t_L:1 xor2:XOR2x1_ASAP7_75t_L:1 \
  hold:HB1xp67_ASAP7_75t_L:1 flop:SDFHx1_ASAP7_75t_L:1

# Spare clock gates: one a tile of SPARE_GATE_TILES by SPARE_GATE_TILES over the core, enabled by the core
# reset register's inverted output, which is high while the core is in reset.
SPARE_GATE        = ICGx2_ASAP7_75t_L
SPARE_GATE_TILES  = 4
SPARE_GATE_ENABLE = u_clocking.core_rst_n*/QN

export SPARE_GATE SPARE_GATE_TILES SPARE_GATE_ENABLE
export SPARE_DENSE SPARE_REACH SPARE_COVER SPARE_CLOCK SPARE_TIE SPARE_CELLS
