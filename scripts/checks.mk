# own checks
# Each check prints one PASS or FAIL line and exits non-zero on a miss or when it cannot run. The layout
# checks take the latest stage under $(B), or CHECK_DEF, CHECK_NETLIST and CHECK_FLOORPLAN.

CHECKS          ?= build/checks
CHECK_DEF       ?= $(shell ls -v $(B)/[0-9]*_*.def 2>/dev/null | tail -1)
CHECK_NETLIST   ?= $(CHECKS)/layout.v
CHECK_FLOORPLAN ?= $(B)/1_floorplan.def
CELL_MODELS      = $(PLATFORM_DIR)/verilog/stdcell

# netlist of the layout
# The simulations take a netlist written from the same layout, so that it holds the clock tree, the hold
# buffers and the stitched chains. It is written again when the layout or its choice changes.
$(CHECKS)/layout.source: FORCE
	@mkdir -p $(@D)
	@echo "$(CHECK_DEF)" | cmp -s - $@ || echo "$(CHECK_DEF)" > $@

$(CHECKS)/layout.v: $(CHECK_DEF) $(CHECKS)/layout.source
	@LAYOUT="$(CHECK_DEF)" NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl \
	  > $(CHECKS)/write_netlist.log 2>&1 \
	  || (tail -5 $(CHECKS)/write_netlist.log; echo "netlist of \"$(CHECK_DEF)\": FAIL"; rm -f $@; exit 1)

# clock skew, insertion delay and macro clock arrivals
# One timer session for each corner, then the judgement over both. A routed layout is timed with the
# parasitics that the router wrote beside it, else with its wires extracted afresh.
CLOCK_OUT     = $(CHECKS)/clock
# A level that hands off one SPEF a corner writes its clock arrivals from those.
CLOCK_SPEF      ?= $(wildcard $(basename $(CHECK_DEF)).spef)
CLOCK_SPEF_slow ?= $(CLOCK_SPEF)
CLOCK_SPEF_fast ?= $(CLOCK_SPEF)
CLOCK_SESSION    = LAYOUT=$(CHECK_DEF) SDC=$(FUNC_SDC) \
  openroad -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl

clock-report:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/slow.txt $(CLOCK_OUT)/fast.txt
	@echo "clock report on $(CHECK_DEF)"
	@CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" ARRIVALS=$(CLOCK_OUT)/slow.txt SPEF=$(CLOCK_SPEF_slow) \
	  $(CLOCK_SESSION) > $(CLOCK_OUT)/slow.log 2>&1 || tail -5 $(CLOCK_OUT)/slow.log
	@CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS)" ARRIVALS=$(CLOCK_OUT)/fast.txt SPEF=$(CLOCK_SPEF_fast) \
	  $(CLOCK_SESSION) > $(CLOCK_OUT)/fast.log 2>&1 || tail -5 $(CLOCK_OUT)/fast.log
	@python3 scripts/clock_report.py --arrivals $(CLOCK_OUT)/slow.txt $(CLOCK_OUT)/fast.txt \
	  --liberty $(MACRO_LIBS) --handoff $(CLOCK_OUT)/macro_clock_arrivals.tsv --report $(CLOCK_OUT)/clock_report.rpt

# cell mix
hold-area:
	@mkdir -p $(CHECKS)
	@python3 scripts/hold_area.py --def "$(CHECK_DEF)" --report $(CHECKS)/hold_area.rpt

slvt-share:
	@mkdir -p $(CHECKS)
	@python3 scripts/slvt_share.py --def "$(CHECK_DEF)" --report $(CHECKS)/slvt_share.rpt

# utilization over the L
# The floorplan check on the latest layout also gives that layout's utilization and holds it to the
# outline of the floorplan.
utilization:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_floorplan.py --def "$(CHECK_DEF)" --floorplan $(CHECK_FLOORPLAN) \
	  --report $(CHECKS)/utilization.rpt || (echo "utilization: FAIL"; exit 1)

# scan shift
scan-shift: $(CHECK_NETLIST)
	@python3 scripts/scan_shift.py --netlist "$(CHECK_NETLIST)" --chains $(SCAN_CHAINS) --kit $(CELL_MODELS) \
	  --macros $(MACRO_MODELS) --bench tb/scan/frp_scan_tb.sv --simulator '$(SIM_RUN)' --out $(CHECKS)/scan

# four states from power-up
# Each design runs twice: with both resets low from time zero, and high for two cycles before the joint reset.
FOUR_STATE_BENCH ?= tb/four_state/frp_four_state_tb.sv
FOUR_STATE = python3 scripts/four_state.py --kit $(CELL_MODELS) --macros $(MACRO_MODELS) \
  --bench $(FOUR_STATE_BENCH) --simulator '$(SIM_RUN)'
HIGH_FIRST = --plusargs +resets_high_first

four-state-rtl:
	@$(FOUR_STATE) --design $(DESIGN_JSON) --out $(CHECKS)/four_state/rtl
	@$(FOUR_STATE) --design $(DESIGN_JSON) $(HIGH_FIRST) --out $(CHECKS)/four_state/rtl_high_first

four-state-netlists: $(CHECK_NETLIST)
	@$(FOUR_STATE) --netlist $(NETLIST) --out $(CHECKS)/four_state/synth
	@$(FOUR_STATE) --netlist $(NETLIST) $(HIGH_FIRST) --out $(CHECKS)/four_state/synth_high_first
	@$(FOUR_STATE) --netlist "$(CHECK_NETLIST)" --out $(CHECKS)/four_state/layout
	@$(FOUR_STATE) --netlist "$(CHECK_NETLIST)" $(HIGH_FIRST) --out $(CHECKS)/four_state/layout_high_first

four-state: four-state-rtl four-state-netlists

# register clock gating
# Only a block with bank gates has a gating table, BANKS, which selects the banks and says which are gated.
gating-check: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@test -n "$(BANKS)" || (echo "gating check: no gating table, set BANKS"; echo "gating check: FAIL"; exit 1)
	@python3 scripts/gating_check.py --netlist "$(CHECK_NETLIST)" --banks $(BANKS) --design $(DESIGN_JSON) \
	  --kit $(CELL_MODELS) --macros $(MACRO_MODELS) --layout $(CHECK_DEF) --report $(CHECKS)/gating.rpt \
	  $(GATING_SPARES)

# spare cells
# Only a block with spare islands sets SPARE_DISTANCE, the reach from every logic cell to a spare of each kind.
spare-check:
	@mkdir -p $(CHECKS)
	@test -n "$(SPARE_DISTANCE)" || (echo "spare check: no distance, set SPARE_DISTANCE"; echo "spare check: FAIL"; exit 1)
	@python3 scripts/spare_check.py --def "$(CHECK_DEF)" --lef $(TECH_LEF) $(CELL_LEFS) --limit-um $(SPARE_DISTANCE) \
	  --skip $(foreach pattern,$(SPARE_SKIP),'$(pattern)') --report $(CHECKS)/spare_check.rpt

# masks of a metal-only change
# The two GDS files are compared flattened, layer by layer, and only the layers in ECO_LAYERS may differ.
MASK_UNSET = $(foreach name,MASK_BEFORE MASK_AFTER ECO_LAYERS,$(if $($(name)),,$(name)))

mask-compare:
	@mkdir -p $(CHECKS)
	@test -z "$(strip $(MASK_UNSET))" || (echo "mask compare: set $(strip $(MASK_UNSET))"; echo "mask compare: FAIL"; exit 1)
	@python3 scripts/gds_masks.py --before "$(MASK_BEFORE)" --after "$(MASK_AFTER)" --allowed $(ECO_LAYERS) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --report $(CHECKS)/masks.rpt

# all of them
# Flat timing across a hierarchy is not among them, because the block is one flat level.
OWN_CHECKS = clock-report hold-area slvt-share utilization scan-shift four-state proof $(if $(BANKS),gating-check) \
  $(ECO_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CHECK_DEF="$(CHECK_DEF)" || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL ($${failed# })"; exit 1; fi; \
	echo "own checks: PASS"

own-checks-help:
	@echo "clock-report    skew within each clock at flops and macro clock pins, 80 ps, every corner;"
	@echo "                insertion delay at the slow corner, core_clk 350 ps, axi_clk 420 ps;"
	@echo "                every flop and macro clock pin of the layout timed, sinks behind clock gates by clock;"
	@echo "                macro clock arrivals in $(CLOCK_OUT)/macro_clock_arrivals.tsv"
	@echo "hold-area       hold delay cells and hold repair buffers, under 10% of cell area"
	@echo "slvt-share      SLVT cells, at most 35% of cells"
	@echo "utilization     the floorplan check on the latest layout, with its utilization over the L"
	@echo "scan-shift      a pattern through all $(SCAN_CHAINS) chains of the latest netlist, polarity and length,"
	@echo "                with the functional enable of every clock gate forced low"
	@echo "four-state      no unknown control output, gated clock or gate latch after a joint reset, RTL and netlists"
	@echo "gating-check    (blocks with bank gates, BANKS=table) flops behind bank gates by unit, against the banks"
	@echo "                that the table marks gated; every gate's test enable driven by scan_en"
	@echo "spare-check     (blocks with spare cells, SPARE_DISTANCE um) every logic cell within reach of a spare"
	@echo "                of each kind (Manhattan), every spare's master of the kind in its name, every spare"
	@echo "                input on a driven net, and the inputs of an unused spare logic cell on its island's tie net"
	@echo "mask-compare    (metal-only changes, MASK_BEFORE and MASK_AFTER GDS) layers that differ, flattened,"
	@echo "                all within ECO_LAYERS"
	@echo "proof           the clocking unit's rules behind the multicycle path on the registered AXI reset"
	@echo "btb-data-proof  (gated block, after make cg-src) BTB update data at each write grant as in the cycle"
	@echo "                before, and the same words from a BTB copy with its write-data gate's update term inverted"
	@echo "bench-runs      (engineering changes) the frozen release's bench runs that the change's sign-off leaves out"
	@echo "Flat timing across a hierarchy does not apply: the block is one flat level."

.PHONY: clock-report hold-area slvt-share utilization scan-shift four-state four-state-rtl four-state-netlists \
  gating-check spare-check mask-compare own-checks own-checks-help

# proof of the clocking unit's rules
# The multicycle path on the registered AXI reset rests on these rules, so they are proved for every input
# sequence rather than only for the bench's.
PROOF_OUT = $(CHECKS)/proof

proof:
	@rm -rf $(PROOF_OUT); mkdir -p $(CHECKS)
	@cd formal && timeout 600 sby -f -d ../$(PROOF_OUT) frp_clocking.sby > ../$(PROOF_OUT).log 2>&1 \
	  && echo "proof: PASS" \
	  || (grep "failed assertion\|DONE" ../$(PROOF_OUT).log | tail -3; echo "proof: FAIL"; exit 1)

.PHONY: proof

# proof of the gated BTB write data
# The BTB loads its write data register only in update cycles without a lookup on the bank. A mutant that
# inverts that term survives every bench run, so the proof shows that it cannot change a write: the update data
# at each write grant is that of the cycle before, and a BTB copy with the term inverted writes the same words.
# It runs on a copy of the gated sources in which a script turns each gated register bank into a register with
# an enable.
BTB_DATA_OUT    = $(CHECKS)/btb_data_proof
BTB_DATA_UNITS  = frp_btb.sv frp_btb_update.sv frp_replay_buffer.sv
BTB_DATA_MUTANT = frp_btb.sv 'init_busy || (update_here[b] && !lookup_here[b])' \
  'init_busy || !(update_here[b] && !lookup_here[b])'

btb-data-proof:
	@test -d $(CG_SRC)/rtl || (echo "btb-data proof: no gated sources in $(CG_SRC), run make cg-src"; \
	  echo "btb-data proof: FAIL"; exit 1)
	@rm -rf $(BTB_DATA_OUT) $(BTB_DATA_OUT).rtl; mkdir -p $(CHECKS)
	@(python3 scripts/formal_copy.py --rtl $(CG_SRC)/rtl --out $(BTB_DATA_OUT).rtl $(BTB_DATA_UNITS) \
	    --mutant $(BTB_DATA_MUTANT) \
	  && cd formal && BTB_DATA_RTL=$(abspath $(BTB_DATA_OUT).rtl) timeout 600 \
	    sby -f -d $(abspath $(BTB_DATA_OUT)) frp_btb_data.sby) > $(BTB_DATA_OUT).log 2>&1 \
	  && echo "btb-data proof: PASS" \
	  || (grep "formal copy\|failed assertion\|ERROR\|DONE" $(BTB_DATA_OUT).log | tail -3; echo "btb-data proof: FAIL"; exit 1)

.PHONY: btb-data-proof
