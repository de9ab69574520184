# derivative with two slot macros
# The derivative is release 1.4's change built anew, with the footprint slots in two 256x256 macros, in a
# smaller L and a build folder of its own. Its sources are the gated block's with the change's patches and
# then its own, applied in that order to one copy. Its flow settings are m14/config.mk, which override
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
