# 1 GHz grade: flow settings that differ from flow/config.mk
# None differs. The paths at 1.0 ns called for no change to the outline, macros, pins, grid, tree or repair
# margins of release 1.0 (plan, section 1 GHz grade).
