# engineering change orders
# An ECO leaves the frozen sources as they are. Its RTL, testbench and model changes are patches in eco/NAME,
# applied to a copy, and its layout is a script on the frozen routed database, with a sign-off configuration
# of its own. Targets named eco-TARGET run TARGET on the change: make eco-views, make eco-signoff-level.
FROZEN_FINAL = build/flow/11_final

# An engineering change edits the final layout of the frozen release by script, in its own build folder, and
# the final stage then runs on its result as on any other.
ifneq ($(ECO_NAME),)
$(B)/10_eco.odb: $(FROZEN_FINAL).odb $(SETUP) $(call stamp,flow/$(ECO_NAME).tcl flow/reports.tcl)
	$(call run_stage,$<,flow/$(ECO_NAME).tcl)
endif
ECO          = eco1

# The change's sign-off bench has room for twelve runs, and the new run takes the place of the frozen release's
# second random seed. That run is simulated on the patched copy as an own check of the change.
ifneq ($(ECO_NAME),)
ECO_CHECKS = bench-runs
endif

# The change's sign-off compares its layout with the patched RTL synthesized on its own, which its layout
# stage does not need, so sign-off asks for that netlist itself.
ifneq ($(ECO_NAME),)
signoff-level: $(NETLIST)
endif

# Each run is quoted for the shell, and a level whose sign-off bench leaves out more runs lists them all.
BENCH_RUNS ?= "+test=random +seed=2"

bench-runs:
	@python3 scripts/bench_runs.py --design $(DESIGN_JSON) --run $(BENCH_RUNS) --kit $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --simulator '$(SIM_RUN)' --out $(CHECKS)/bench_runs
ECO_SRC      = build/$(ECO)/src
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES  = $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

ECO_MAKE = $(MAKE) --no-print-directory ECO_NAME=$(ECO) B=build/$(ECO)/flow DESIGN_JSON=eco/$(ECO)/design.json \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(ECO).toml SIGNOFF_OUT=build/signoff/$(ECO) CHECKS=build/$(ECO)/checks \
  VIEWS_CHECK=build/$(ECO)/views_check CHECK_FLOORPLAN=build/flow/1_floorplan.def PICTURE=build/$(ECO)/layout.png \
  SIGNOFF_FLAGS=--release

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

# mends
# Each mend is a change of its own, applied last, in order, to the sources of each level that it mends:
# release 1.4's change, the derivative and the 1 GHz grade. eco/eco3 mends the close filter and eco/eco4 the
# registered core reset after a joint reset of one edge. The patches in a mend's folder change/ apply to the
# bench and model of release 1.4's change alone.
MENDS               = eco3 eco4
MEND_PATCHES        = $(foreach mend,$(MENDS),$(sort $(wildcard eco/$(mend)/*.patch)))
MEND_CHANGE_PATCHES = $(foreach mend,$(MENDS),$(sort $(wildcard eco/$(mend)/*.patch)) \
                        $(sort $(wildcard eco/$(mend)/change/*.patch)))

# The frozen release is brought up to date first, except for targets that need no layout.
ECO_FROZEN_MAKE ?= $(MAKE) --no-print-directory final

eco-%: eco-src
	$(if $(filter synth bench-runs four-state-rtl,$*),,$(ECO_FROZEN_MAKE))
	$(ECO_MAKE) $*

.PHONY: eco-src bench-runs

# picture of the change
# The new cells are ringed on a picture of the whole die, reduced to 800 pixels and 32 colours.
ECO_PICTURE = runs/images/$(ECO)_cells.png
ECO_FLOW    = build/$(ECO)/flow

eco-cells-picture: eco-src
	$(MAKE) --no-print-directory eco-final
	mkdir -p $(ECO_FLOW)/logs $(dir $(ECO_PICTURE))
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(ECO_FLOW)/11_final.def \
	  ECO_CELLS=$(ECO_FLOW)/reports/$(ECO)_cells.txt CELLS_IMAGE=$(ECO_FLOW)/picture_cells.png \
	  DRAW=$(ECO_FLOW)/picture_rings.txt QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit \
	  scripts/eco_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	convert $(ECO_FLOW)/picture_cells.png -fill none -stroke yellow -strokewidth 3 \
	  -draw "$$(cat $(ECO_FLOW)/picture_rings.txt)" -resize 800x800 -colors 32 PNG8:$(ECO_PICTURE)

.PHONY: eco-cells-picture
