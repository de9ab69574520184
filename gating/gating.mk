# register clock gating
# The gated block is a new implementation of the 800 MHz block, from synthesis to the hand-off views, in a
# build folder of its own. Its RTL is the latest release's with clock gates on its register banks: the sources
# with the engineering change's patches applied, then the patches in gating/, in a copy. Its constraints are
# those of release 1.0, its flow settings gating/config.mk, which override flow/config.mk, and its sign-off
# configuration is signoff/DESIGN_cg.toml. Targets named cg-TARGET run TARGET on it: make cg-place,
# make cg-signoff-level.
CG          = cg
CG_SRC      = build/$(CG)/src
CG_PATCHES  = $(ECO_PATCHES) $(sort $(wildcard gating/*.patch))

CG_MAKE = $(MAKE) --no-print-directory CG_NAME=$(CG) GRADE_CONFIG=gating/config.mk \
  B=build/$(CG)/flow DESIGN_JSON=gating/design.json \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(CG).toml SIGNOFF_OUT=build/signoff/$(CG) CHECKS=build/$(CG)/checks \
  VIEWS_CHECK=build/$(CG)/views_check PICTURE=runs/images/$(CG)_layout.png SIGNOFF_FLAGS=--release

# The gated block's sign-off bench holds the release's twelve runs, so the release's own check of the run that
# it leaves out applies here as well. The proof of the BTB write data stands for the bench against a mutant of
# its gate enable that no run can catch.
ifneq ($(CG_NAME),)
ECO_CHECKS = bench-runs btb-data-proof
BANKS      = gating/banks.tsv
endif

cg-src: $(CG_SRC)/applied

$(CG_SRC)/applied: $(call stamp,$(CG_PATCHES) $(ECO_SOURCES))
	rm -rf $(CG_SRC) && mkdir -p $(CG_SRC)
	cp -r rtl tb model tests $(CG_SRC)/
	for patch in $(CG_PATCHES); do patch -d $(CG_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

cg-%: cg-src
	$(CG_MAKE) $*

.PHONY: cg-src

# bank table and power
# The duties come from release 1.1's RTL over the workload run, and the table applies the gate rule. The power of
# any level's sign-off run is taken apart by group and unit: make power-breakdown, make cg-power-breakdown.
DUTY = build/duty

bank-table: eco-src
	python3 scripts/bank_duty.py --design eco/$(ECO)/design.json --kit $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --simulator '$(SIM_RUN)' --out $(DUTY) --table gating/banks.tsv --macro-table $(DUTY)/macros.tsv \
	  --change-table $(DUTY)/changes.tsv

gate-rule:
	python3 scripts/gate_rule.py --instances build/signoff/$(ECO)/power/instances.tsv \
	  --netlist build/$(ECO)/flow/11_final.v --kit $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --liberty $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

POWER_LIMITS ?= signoff/frp.limits.toml

power-breakdown:
	python3 scripts/power_breakdown.py --report $(SIGNOFF_OUT)/report.json \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --limits $(POWER_LIMITS)

.PHONY: bank-table gate-rule power-breakdown

# picture of the gated block
# The routed layout with a ring around each clock gate, reduced to 800 pixels and 32 colours.
CG_PICTURE = runs/images/$(CG)_layout.png
CG_FLOW    = build/$(CG)/flow

cg-gates-picture: cg-src
	$(MAKE) --no-print-directory cg-final
	mkdir -p $(CG_FLOW)/logs $(dir $(CG_PICTURE))
	awk '$$1 == "-" && $$3 ~ /^ICG/ {print $$2}' $(CG_FLOW)/11_final.def > $(CG_FLOW)/reports/clock_gates.txt
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(CG_FLOW)/11_final.def \
	  ECO_CELLS=$(CG_FLOW)/reports/clock_gates.txt CELLS_IMAGE=$(CG_FLOW)/picture_cells.png \
	  DRAW=$(CG_FLOW)/picture_rings.txt QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  scripts/eco_picture.tcl > $(CG_FLOW)/logs/picture.log 2>&1
	convert $(CG_FLOW)/picture_cells.png -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(CG_FLOW)/picture_rings.txt)" -resize 800x800 -colors 32 PNG8:$(CG_PICTURE)

.PHONY: cg-gates-picture
