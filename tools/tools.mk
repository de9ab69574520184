# synthesis
# The run prints its summary line, with the cell count and the estimated slack.
define SYNTH_RUN
	mkdir -p $(SYNTH_DIR) $(LOGS)
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(LOGS)/synth.log 2>&1 \
	  || (tail -20 $(LOGS)/synth.log; exit 1)
	grep -m1 "FLOW-040" $(LOGS)/synth.log | sed 's/.*FLOW-040\] //'
endef

# layout
PNR_RUN = laypnr -threads $(THREADS) -no_init -exit

# equivalence
# The reference is the RTL with the scan outputs removed and the macros as boxes, and the netlist a copy of
# the placed one without those outputs. The synthesis stages guide the search; they name the macros as
# library cells, so the box declarations are appended to each. The checker refuses paths through links and
# inputs in its working folder, so it runs in the real folder with its inputs in in/. Only exit 0 passes.
LEC_JOB = tools/eqcheck.yaml

define LEC_RUN
	rm -rf $(LEC_DIR) && mkdir -p $(LEC_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN) --threads $(THREADS) --remove-port scan_out \
	  $(foreach macro,$(MACROS),--blackbox $(macro)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  -o $(LEC_DIR)/in/ref.v --findings $(LEC_DIR)/in/findings.txt $(RTL_FILES) $(MACRO_MODELS) \
	  > $(LOGS)/lec_ref.log 2>&1
	python3 scripts/drop_ports.py --port scan_out $(PLACED).v > $(LEC_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/in/stages
	for stage in $(LEC_DIR)/in/stages/*.v; do cat $(LEC_DIR)/in/ref.v.boxes >> $$stage; done
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|; s|,\]|]|" $(LEC_JOB) > $(LEC_DIR)/job.yaml
	cd $$(realpath $(LEC_DIR)) && eqcheck --config job.yaml > $(CURDIR)/$(LOGS)/lec.log 2>&1 \
	  || (tail -5 $(CURDIR)/$(LOGS)/lec.log; exit 1)
	grep -m1 "Verdict" $(LOGS)/lec.log | sed 's/.*Verdict/Verdict/'
endef

# simulation
# The scan shift and four-state checks fill in the file list and the top. Runs are four-state and read the
# cell models without their timing blocks.
SIM_RUN = poppy sim -nospecify --threads 4 -f {files} --top {top}
