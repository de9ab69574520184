# speed grades
# A speed grade is a new implementation of the released function at another clock, from synthesis to the
# hand-off views, in a build folder of its own. Its RTL is release 1.1's: the sources with the first engineering
# change's patches applied, then the grade's own patches in grade/NAME and the mends, in a copy.
# Its constraints lie in constraints/NAME, its flow settings in grade/NAME/config.mk, which override
# flow/config.mk, and its sign-off configuration is signoff/DESIGN_NAME.toml. Targets named grade-TARGET run
# TARGET on the grade: make grade-place, make grade-signoff-level.
GRADE          = 1g
GRADE_SRC      = build/$(GRADE)/src
GRADE_PATCHES  = $(ECO_PATCHES) $(sort $(wildcard grade/$(GRADE)/*.patch)) $(MEND_PATCHES)

GRADE_MAKE = $(MAKE) --no-print-directory GRADE_NAME=$(GRADE) GRADE_CONFIG=grade/$(GRADE)/config.mk \
  B=build/$(GRADE)/flow DESIGN_JSON=grade/$(GRADE)/design.json SDC_DIR=constraints/$(GRADE) \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_$(GRADE).toml SIGNOFF_OUT=build/signoff/$(GRADE) CHECKS=build/$(GRADE)/checks \
  VIEWS_CHECK=build/$(GRADE)/views_check PICTURE=runs/images/$(GRADE)_layout.png SIGNOFF_FLAGS=--release

# The grade's sign-off bench holds the release's twelve runs, so the release's own check of the run that it
# leaves out applies to the grade as well.
ifneq ($(GRADE_NAME),)
ECO_CHECKS   = bench-runs
POWER_LIMITS = signoff/frp_1g.limits.toml
endif

grade-src: $(GRADE_SRC)/applied

$(GRADE_SRC)/applied: $(call stamp,$(GRADE_PATCHES) $(ECO_SOURCES))
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	touch $@

grade-%: grade-src
	$(GRADE_MAKE) $*

.PHONY: grade-src

# paths by cause
# make grade-first-paths reports the paths that placement hands to timing repair, make grade-paths-STAGE those
# of a saved stage (7_place, 8_cts with propagated clocks), and each is sorted by cause.
PATHS_LIMIT ?= 1000
PATHS_SORT   = python3 scripts/sort_paths.py --period $(shell sed -n 's/^create_clock .*-period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))

first-paths: $(B)/6_scan.odb $(call stamp,flow/paths.tcl)
	mkdir -p $(REPORTS) $(LOGS)
	FLOW_IN=$< PATHS_PLACE=1 PATHS_LIMIT=$(PATHS_LIMIT) PATHS_OUT=$(REPORTS)/paths_first.tsv \
	  $(PNR_RUN) flow/paths.tcl > $(LOGS)/paths_first.log 2>&1 || (tail -20 $(LOGS)/paths_first.log; exit 1)
	$(PATHS_SORT) $(REPORTS)/paths_first.tsv | tee $(REPORTS)/paths_first.rpt

paths-%: $(B)/%.odb $(call stamp,flow/paths.tcl)
	mkdir -p $(REPORTS) $(LOGS)
	FLOW_IN=$< PATHS_LIMIT=$(PATHS_LIMIT) PATHS_OUT=$(REPORTS)/paths_$*.tsv \
	  PATHS_CLOCKS=$(if $(filter 7_place,$*),ideal,propagated) \
	  $(PNR_RUN) flow/paths.tcl > $(LOGS)/paths_$*.log 2>&1 || (tail -20 $(LOGS)/paths_$*.log; exit 1)
	$(PATHS_SORT) $(REPORTS)/paths_$*.tsv | tee $(REPORTS)/paths_$*.rpt

.PHONY: first-paths
