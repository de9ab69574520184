# gated block: flow settings that differ from flow/config.mk

# cells
# Clock gates stay off RVT, as the flops and clock buffers do.
DONT_USE += ICG*_ASAP7_75t_R

# scan chains
# The flops behind one bank gate are linked in a row, so that shift paths stay inside a gated subtree.
SCAN_BY_GATE = 1

export SCAN_BY_GATE
