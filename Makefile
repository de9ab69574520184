include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

B       ?= build/flow
REPORTS  = $(B)/reports
LOGS     = $(B)/logs
HASH     = $(B)/hash

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
FUNC_SDC   = constraints/func.sdc
SYNTH_DIR  = $(B)/synth
NETLIST    = $(SYNTH_DIR)/$(DESIGN).v
PLACED     = $(B)/7_place
MACRO_MODELS = $(wildcard tb/macros/*.sv)

export RTL_FILES FUNC_SDC SYNTH_DIR REPORTS OUTLINE_SIDE

# content stamps
# A stamp is rewritten only when its file's content changes, so that steps rerun on edits, not on dates.
stamp = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))

$(HASH)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

CONFIG = $(call stamp,Makefile flow/config.mk tools/tools.mk)
SETUP  = $(CONFIG) $(call stamp,flow/setup.tcl $(FUNC_SDC))

# synthesis
synth: $(NETLIST)

$(NETLIST): $(call stamp,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC)) $(CONFIG)
	$(SYNTH_RUN)

# layout stages
# Each stage starts from the database of the one before and saves its own, with a DEF beside it.
run_stage = mkdir -p $(LOGS) $(REPORTS); \
  FLOW_IN=$(1) FLOW_OUT=$(basename $@) $(PNR_RUN) $(2) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 \
  || (tail -20 $(LOGS)/$(notdir $(basename $@)).log; exit 1)

$(B)/1_floorplan.odb: $(NETLIST) $(SETUP) $(call stamp,flow/floorplan.tcl)
	$(call run_stage,$<,flow/floorplan.tcl)

$(B)/2_macros.odb: $(B)/1_floorplan.odb $(SETUP) $(call stamp,flow/macros.tcl)
	$(call run_stage,$<,flow/macros.tcl)

$(B)/3_pins.odb: $(B)/2_macros.odb $(SETUP) $(call stamp,flow/pins.tcl)
	$(call run_stage,$<,flow/pins.tcl)

$(B)/4_taps.odb: $(B)/3_pins.odb $(SETUP) $(call stamp,flow/taps.tcl)
	$(call run_stage,$<,flow/taps.tcl)

$(B)/5_grid.odb: $(B)/4_taps.odb $(SETUP) $(call stamp,flow/power.tcl)
	$(call run_stage,$<,flow/power.tcl)

$(B)/6_scan.odb: $(B)/5_grid.odb $(SETUP) $(call stamp,flow/scan.tcl)
	$(call run_stage,$<,flow/scan.tcl)

$(PLACED).odb: $(B)/6_scan.odb $(SETUP) $(call stamp,flow/place.tcl flow/stitch.tcl)
	$(call run_stage,$<,flow/place.tcl)

floorplan: $(B)/6_scan.odb
place: $(PLACED).odb

# checks
check-floorplan: $(PLACED).odb
	python3 scripts/check_floorplan.py --def $(PLACED).def --floorplan $(B)/1_floorplan.def \
	  --report $(REPORTS)/check_floorplan.rpt

early: $(PLACED).odb
	signoff run signoff/$(DESIGN).toml --early $(PLACED).def --out $(B)/early

# equivalence
LEC_DIR = $(B)/lec

equivalence: $(LEC_DIR)/pass

$(LEC_DIR)/pass: $(PLACED).odb $(call stamp,$(RTL_FILES) $(MACRO_MODELS) $(LEC_JOB) scripts/drop_ports.py) $(CONFIG)
	$(LEC_RUN)
	touch $@

# picture
PICTURE = doc/images/layout.png

picture: $(PICTURE)

$(PICTURE): $(PLACED).odb $(call stamp,scripts/picture.tcl)
	mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(PLACED).def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# continuous integration
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
	python3 -m pytest -q tests
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(B)

.PHONY: synth floorplan place check-floorplan early equivalence picture ci clean FORCE
