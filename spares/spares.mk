# spare cells
# The block with spare cells is the gated block built anew, with islands of spare cells placed after global
# placement, in a build folder of its own. Its RTL is the gated block's, its flow settings spares/config.mk,
# which override gating/config.mk, and its sign-off configuration is signoff/DESIGN_sp.toml. Targets named
# sp-TARGET run TARGET on it: make sp-place, make sp-signoff-level.
SP         = sp
SP_SRC     = build/$(SP)/src

SP_MAKE = $(MAKE) --no-print-directory SP_NAME=$(SP) GRADE_CONFIG=spares/config.mk \
  B=build/$(SP)/flow DESIGN_JSON=spares/design.json \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(SP).toml SIGNOFF_OUT=build/signoff/$(SP) CHECKS=build/$(SP)/checks \
  VIEWS_CHECK=build/$(SP)/views_check PICTURE=runs/images/$(SP)_layout.png SIGNOFF_FLAGS=--release

ifneq ($(SP_NAME),)
ECO_CHECKS = bench-runs spare-check
BANKS      = gating/banks.tsv
endif

sp-src: $(SP_SRC)/applied

$(SP_SRC)/applied: $(call stamp,$(CG_PATCHES) $(ECO_SOURCES))
	rm -rf $(SP_SRC) && mkdir -p $(SP_SRC)
	cp -r rtl tb model tests $(SP_SRC)/
	for patch in $(CG_PATCHES); do patch -d $(SP_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

sp-%: sp-src
	$(SP_MAKE) $*

.PHONY: sp-src

# metal-only change
# The second engineering change rewires spare cells on the routed layout of the block with spare cells, on
# the metal and via layers that the plan allows. Its RTL, bench and model changes are patches in eco/eco2,
# applied after the gated block's, and its sign-off configuration is signoff/DESIGN_eco2.toml. Targets named
# eco2-TARGET run TARGET on it.
ECO2         = eco2
ECO2_SRC     = build/$(ECO2)/src
ECO2_PATCHES = $(CG_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch))

ECO2_MAKE = $(MAKE) --no-print-directory ECO_NAME=$(ECO2) ECO2_NAME=$(ECO2) GRADE_CONFIG=spares/config.mk \
  B=build/$(ECO2)/flow DESIGN_JSON=eco/$(ECO2)/design.json FROZEN_FINAL=build/$(SP)/flow/11_final \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(ECO2).toml SIGNOFF_OUT=build/signoff/$(ECO2) CHECKS=build/$(ECO2)/checks \
  VIEWS_CHECK=build/$(ECO2)/views_check CHECK_FLOORPLAN=build/$(SP)/flow/1_floorplan.def \
  PICTURE=build/$(ECO2)/layout.png SIGNOFF_FLAGS=--release

ifneq ($(ECO2_NAME),)
BANKS = gating/banks.tsv
endif

eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(call stamp,$(ECO2_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# The block with spare cells is brought up to date first, except for targets that need no layout.
eco2-%: eco2-src
	$(if $(filter synth bench-runs four-state-rtl,$*),,$(MAKE) --no-print-directory sp-final)
	$(ECO2_MAKE) $*

.PHONY: eco2-src

# expected power of the spares
# Their leakage and clock power from the typical Liberty, with islands counted by the tile rule on release 1.3's
# placement and the tree's share a sink taken from release 1.3's sign-off: make cg-place, then
# make sp-spare-power.
TT_LIBS = $(foreach group,INVBUF_LVT_TT_nldm_220122.lib.gz SIMPLE_LVT_TT_nldm_211120.lib.gz \
  AO_LVT_TT_nldm_211120.lib.gz OA_LVT_TT_nldm_211120.lib.gz SEQ_LVT_TT_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))

spare-power:
	python3 scripts/spare_power.py --liberty $(TT_LIBS) --cells "$(SPARE_CELLS)" --tie $(SPARE_TIE) \
	  --def build/$(CG)/flow/7_place.def --pitch $(SPARE_PITCH) --dense $(SPARE_DENSE) --clock-mw 2.500 --sinks 9055

.PHONY: spare-power
