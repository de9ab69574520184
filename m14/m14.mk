# derivative with two slot macros
# The derivative is release 1.4's change built anew, with the footprint slots in two 256x256 macros, in a
# smaller L and a build folder of its own. Its sources are the gated block's with the change's patches, the
# mends and then its own, applied in that order to one copy. Its flow settings are m14/config.mk, which override
# spares/config.mk, and its sign-off configuration is signoff/DESIGN_m14.toml. Targets named m14-TARGET run
# TARGET on it: make m14-place, make m14-signoff-level.
M14         = m14
M14_SRC     = build/$(M14)/src
M14_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard m14/*.patch))

M14_MAKE = $(MAKE) --no-print-directory M14_NAME=$(M14) GRADE_CONFIG=m14/config.mk \
  B=build/$(M14)/flow DESIGN_JSON=m14/design.json \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(M14).toml SIGNOFF_OUT=build/signoff/$(M14) CHECKS=build/$(M14)/checks \
  VIEWS_CHECK=build/$(M14)/views_check PICTURE=runs/images/$(M14)_layout.png SIGNOFF_FLAGS=--release

# The derivative runs the change's bench, so its own checks simulate the runs that the change's sign-off
# leaves out, and its slot macros take a model of their own.
ifneq ($(M14_NAME),)
ECO_CHECKS         = bench-runs spare-check
BANKS              = m14/banks.tsv
GATING_SPARES      = $(SPARE_GATING)
BENCH_RUNS         = "+test=random +seed=1" "+test=random +seed=2" "+test=reset_axi" "+test=random_rebuild +seed=2"
MACRO_MODELS       = $(filter-out %/fakeram7_64x256.sv,$(wildcard tb/macros/*.sv)) m14/macros/fakeram7_256x256.sv
MACRO_CLOCK_PINS   = 16
POWER_LIMITS       = signoff/frp_m14.limits.toml
endif

# hand-off parasitics
# The derivative hands off one SPEF a corner, extracted as sign-off extracts the layout, and writes its timing
# models and macro clock arrivals from them.
ifneq ($(M14_NAME),)
M14_VIEWS      = $(B)/views
M14_VIEW_SPEFS = $(M14_VIEWS)/$(DESIGN)_slow.spef $(M14_VIEWS)/$(DESIGN)_fast.spef

$(M14_VIEWS)/$(DESIGN)_%.spef: $(FINAL).odb $(call stamp,flow/views_spef.tcl)
	mkdir -p $(@D) $(LOGS)
	export FLOW_IN=$(FINAL).odb FLOW_OUT=$@ CORNER=$* CORNER_LIBS="$(LIBS_$*)"; \
	  $(PNR_RUN) flow/views_spef.tcl > $(LOGS)/views_$*_spef.log 2>&1 || (tail -20 $(LOGS)/views_$*_spef.log; exit 1)

views: $(M14_VIEW_SPEFS)

$(M14_VIEWS)/$(DESIGN)_slow.lib: $(M14_VIEWS)/$(DESIGN)_slow.spef
$(M14_VIEWS)/$(DESIGN)_slow.lib: export VIEW_SPEF = $(M14_VIEWS)/$(DESIGN)_slow.spef
$(M14_VIEWS)/$(DESIGN)_fast.lib: $(M14_VIEWS)/$(DESIGN)_fast.spef
$(M14_VIEWS)/$(DESIGN)_fast.lib: export VIEW_SPEF = $(M14_VIEWS)/$(DESIGN)_fast.spef

$(M14_VIEWS)/macro_clock_arrivals.tsv: $(M14_VIEW_SPEFS)
$(M14_VIEWS)/macro_clock_arrivals.tsv: export CLOCK_SPEF_slow = $(M14_VIEWS)/$(DESIGN)_slow.spef
$(M14_VIEWS)/macro_clock_arrivals.tsv: export CLOCK_SPEF_fast = $(M14_VIEWS)/$(DESIGN)_fast.spef
endif

m14-src: $(M14_SRC)/applied

$(M14_SRC)/applied: $(call stamp,$(M14_PATCHES) $(ECO_SOURCES))
	rm -rf $(M14_SRC) && mkdir -p $(M14_SRC)
	cp -r rtl tb model tests $(M14_SRC)/
	for patch in $(M14_PATCHES); do patch -d $(M14_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

m14-%: m14-src
	$(M14_MAKE) $*

.PHONY: m14-src

# bank table of the derivative
# The duties are measured on the derivative's function without its clock gates: release 1.1's sources with
# the change's patches and the derivative's own, over the change's workload run. The table applies the gate
# rule to them.
M14_DUTY     = build/$(M14)/duty
M14_DUTY_SRC = $(M14_DUTY)/src

m14-bank-table:
	rm -rf $(M14_DUTY) && mkdir -p $(M14_DUTY_SRC)
	cp -r rtl tb model tests $(M14_DUTY_SRC)/
	for patch in $(ECO_PATCHES) $(sort $(wildcard eco/$(ECO2)/*.patch)) $(sort $(wildcard m14/*.patch)); do \
	  patch -d $(M14_DUTY_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	sed 's#$(M14_SRC)/#$(M14_DUTY_SRC)/#g' m14/design.json > $(M14_DUTY)/design.json
	python3 scripts/bank_duty.py --design $(M14_DUTY)/design.json --kit $(CELL_MODELS) \
	  --macros $(filter-out %/fakeram7_64x256.sv,$(MACRO_MODELS)) m14/macros/fakeram7_256x256.sv \
	  --slot-macros 2 --simulator '$(SIM_RUN)' --out $(M14_DUTY)/probe --table m14/banks.tsv \
	  --macro-table $(M14_DUTY)/macros.tsv --change-table $(M14_DUTY)/changes.tsv

.PHONY: m14-bank-table

# picture beside release 1.4
# The routed layouts of the block with spare cells and of the derivative, each drawn as the README's picture
# is, then scaled by its box width read from its DEF, so that both share one scale on one image.
M14_PICTURE = runs/images/m14_beside_sp.png
DIE_WIDTH   = python3 -c 'import re, sys; print(max(int(n) for n in re.findall(r"\d+", next(line for line in open(sys.argv[1]) if line.startswith("DIEAREA")))))'

$(M14)-beside-picture:
	mkdir -p build/$(M14)/picture $(dir $(M14_PICTURE))
	for level in $(SP) $(M14); do \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(sort $(MACROS) fakeram7_64x256 fakeram7_256x256),$(LEF_DIR)/$(m).lef)" \
	    DEF=build/$$level/flow/11_final.def CELLS_IMAGE=build/$(M14)/picture/$${level}_cells.png \
	    GRID_IMAGE=build/$(M14)/picture/$${level}_grid.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > build/$(M14)/picture/$$level.log 2>&1; \
	  convert build/$(M14)/picture/$${level}_cells.png build/$(M14)/picture/$${level}_grid.png -compose blend \
	    -define compose:args=45,100 -composite build/$(M14)/picture/$$level.png; \
	done
	small=$$($(DIE_WIDTH) build/$(M14)/flow/11_final.def); large=$$($(DIE_WIDTH) build/$(SP)/flow/11_final.def); \
	  convert build/$(M14)/picture/$(M14).png -resize $$(( 1000 * small / large ))x build/$(M14)/picture/$(M14)_scaled.png
	convert \( build/$(M14)/picture/$(SP).png -background white -gravity east -splice 30x0 \) \
	  build/$(M14)/picture/$(M14)_scaled.png -background white -gravity south +append +repage -resize 1000x \
	  -colors 32 PNG8:$(M14_PICTURE)

.PHONY: $(M14)-beside-picture
