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

# The gating check holds the spare flops to their own clock gates, apart from the banks, on the block with
# spares and on its metal-only change.
SPARE_GATING = --spare-flops 'spare_*_flop_*' --spare-gates 'spare_gate_*' --spare-enable '$(SPARE_GATE_ENABLE)'

ifneq ($(SP_NAME),)
ECO_CHECKS    = bench-runs spare-check
BANKS         = gating/banks.tsv
GATING_SPARES = $(SPARE_GATING)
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
# the metal and via layers that the plan allows. It holds three terms: the rebuild of a footprint below the
# replay threshold (eco/eco2), the close filter's mend (eco/eco3) and the core reset's mend (eco/eco4). Their
# RTL, bench and model patches are applied after the gated block's, and its sign-off configuration is
# signoff/DESIGN_eco2.toml. Targets named eco2-TARGET run TARGET on it.
ECO2         = eco2
ECO2_SRC     = build/$(ECO2)/src
ECO2_PATCHES = $(CG_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch)) $(MEND_CHANGE_PATCHES)

ECO2_MAKE = $(MAKE) --no-print-directory ECO_NAME=$(ECO2) ECO2_NAME=$(ECO2) GRADE_CONFIG=spares/config.mk \
  B=build/$(ECO2)/flow DESIGN_JSON=eco/$(ECO2)/design.json FROZEN_FINAL=build/$(SP)/flow/11_final \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(ECO2).toml SIGNOFF_OUT=build/signoff/$(ECO2) CHECKS=build/$(ECO2)/checks \
  VIEWS_CHECK=build/$(ECO2)/views_check CHECK_FLOORPLAN=build/$(SP)/flow/1_floorplan.def \
  PICTURE=doc/images/layout.png SIGNOFF_FLAGS=--release

# The change's sign-off bench holds its own runs, so the release's runs that no longer fit are simulated by
# the own check, with the change's second random seed.
ifneq ($(ECO2_NAME),)
BANKS         = gating/banks.tsv
GATING_SPARES = $(SPARE_GATING)
BENCH_RUNS = "+test=random +seed=1" "+test=random +seed=2" "+test=reset_axi" "+test=random_rebuild +seed=2"
endif

# layout of the change
# The change is mapped onto the spares of the frozen layout, the touched nets lose their wires, a scratch
# router session routes them alone on the allowed layers, and their wiring is spliced into the edited layout,
# which the stage in eco/eco.mk then reads.
ECO_METALS         = M1 M2 M3 M4 M5
ECO_ROUTING_LAYERS = M2-M5
ECO_BOTTOM_LAYER   = M2
ECO_TOP_LAYER      = M5
ECO_PLAN           = $(B)/eco2_plan
ECO_SPLICED        = $(B)/10_spliced.def
ECO_LAYERS         = M1 V1 M2 V2 M3 V3 M4 V4 M5

export ECO_PLAN ECO_SPLICED ECO_ROUTING_LAYERS ECO_BOTTOM_LAYER ECO_TOP_LAYER

# The change's own checks add the comparison of its masks with those of the block with spares.
ifneq ($(ECO2_NAME),)
ECO_CHECKS  = bench-runs mask-compare
MASK_BEFORE = build/$(SP)/flow/views/$(DESIGN).gds
MASK_AFTER  = $(VIEWS)/$(DESIGN).gds

$(ECO_PLAN).tcl: $(FROZEN_FINAL).odb $(call stamp,scripts/eco_map.py scripts/netlist.py)
	mkdir -p $(@D) $(LOGS)
	python3 scripts/eco_map.py --netlist $(FROZEN_FINAL).v --def $(FROZEN_FINAL).def --liberty $(SLOW_LIBS) \
	  --layers $(ECO_METALS) --plan $(ECO_PLAN).json --tcl $@ > $(LOGS)/eco2_map.log 2>&1 \
	  || (tail -5 $(LOGS)/eco2_map.log; exit 1)
	tail -1 $(LOGS)/eco2_map.log

$(B)/10_edit.odb: $(FROZEN_FINAL).odb $(ECO_PLAN).tcl $(SETUP) $(call stamp,flow/eco2_edit.tcl)
	$(call run_stage,$<,flow/eco2_edit.tcl)

$(B)/10_held.def: $(B)/10_edit.odb $(call stamp,scripts/eco_def.py)
	python3 scripts/eco_def.py hold --def $(B)/10_edit.def --lef $(TECH_LEF) --nets $(ECO_PLAN).json --out $@

$(B)/10_route.def: $(B)/10_held.def $(SETUP) $(call stamp,flow/eco2_route.tcl)
	$(call run_stage,$<,flow/eco2_route.tcl)

$(ECO_SPLICED): $(B)/10_route.def
	python3 scripts/eco_def.py splice --def $(B)/10_edit.def --routed $< --nets $(ECO_PLAN).json --out $@

$(B)/10_eco.odb: $(ECO_SPLICED)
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

# pictures
# The routed layout of the block with spares with a ring around each island, and the change's wiring drawn over
# the routed layout of the change with a ring around each spare that it uses, reduced to 800 pixels and 32
# colours.
SP_FLOW      = build/$(SP)/flow
ECO2_FLOW    = build/$(ECO2)/flow
SP_PICTURE   = runs/images/$(SP)_layout.png
ECO2_PICTURE = runs/images/$(ECO2)_wiring.png

sp-spares-picture: sp-src
	$(MAKE) --no-print-directory sp-final
	mkdir -p $(SP_FLOW)/logs $(dir $(SP_PICTURE))
	awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_tie0$$/ {print $$2}' $(SP_FLOW)/11_final.def > $(SP_FLOW)/reports/islands.txt
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(SP_FLOW)/11_final.def \
	  ECO_CELLS=$(SP_FLOW)/reports/islands.txt CELLS_IMAGE=$(SP_FLOW)/picture_cells.png \
	  DRAW=$(SP_FLOW)/picture_rings.txt QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  scripts/eco_picture.tcl > $(SP_FLOW)/logs/picture.log 2>&1
	convert $(SP_FLOW)/picture_cells.png -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(SP_FLOW)/picture_rings.txt)" -resize 800x800 -colors 32 PNG8:$(SP_PICTURE)

eco2-wiring-picture: eco2-src
	$(MAKE) --no-print-directory eco2-final
	mkdir -p $(ECO2_FLOW)/logs $(dir $(ECO2_PICTURE))
	python3 -c 'import json, sys; print("\n".join(sorted(json.load(open(sys.argv[1]))["gates"])))' \
	  $(ECO2_FLOW)/eco2_plan.json > $(ECO2_FLOW)/reports/eco2_spares.txt
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(ECO2_FLOW)/11_final.def \
	  ECO_CELLS=$(ECO2_FLOW)/reports/eco2_spares.txt CELLS_IMAGE=$(ECO2_FLOW)/picture_cells.png \
	  DRAW=$(ECO2_FLOW)/picture_rings.txt QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  scripts/eco_picture.tcl > $(ECO2_FLOW)/logs/picture.log 2>&1
	python3 scripts/eco_def.py lines --def $(ECO2_FLOW)/11_final.def --nets $(ECO2_FLOW)/eco2_plan.json \
	  --width 1000 > $(ECO2_FLOW)/picture_wires.txt
	convert $(ECO2_FLOW)/picture_cells.png -fill none -stroke red -strokewidth 2 \
	  -draw "$$(cat $(ECO2_FLOW)/picture_wires.txt)" -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(ECO2_FLOW)/picture_rings.txt)" -resize 800x800 -colors 32 PNG8:$(ECO2_PICTURE)

.PHONY: sp-spares-picture eco2-wiring-picture
