# gated block: flow settings that differ from flow/config.mk

# scan chains
# The flops behind one bank gate are linked in a row, so that shift paths stay inside a gated subtree.
SCAN_BY_GATE = 1

export SCAN_BY_GATE
