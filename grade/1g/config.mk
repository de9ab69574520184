# 1 GHz grade: flow settings that differ from flow/config.mk
# The grade keeps the outline, macros, pins and flow of release 1.0. Each setting below says why it differs.
