# derivative with two slot macros: flow settings that differ from the block with spare cells
include spares/config.mk

# macros
# The footprint slots sit in two 256x256 macros, 14 macros in all.
SLOT_MACRO = fakeram7_256x256
MACROS     = fakeregfile_64x64 fakeram7_256x34 fakeram7_256x256 fakeram_256x64
MACRO_AREA = 12422

# floorplan
# The notch keeps the side that the core floorplan gives the ITLB and L1-I tags, and the box follows from
# 52% utilization over the L.
NOTCH_SIDE   = 78.03
OUTLINE_SIDE = 199.26
