SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION = $(SYNTH) --version
PNR_VERSION = $(PNR) -version
SIM_VERSION = $(SIM) --version
EQUIV_VERSION = $(EQUIV) --version

PNR_RUN = $(PNR) -no_init -exit -threads 4
# the fix stage's hook, which holds the changed nets to the fix's layers
FIX_HOOKS = FIX_ROUTING_HOOK=tools/fix_routing.tcl

# synthesis
$(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v &: $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

# equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Findings of x in the reference let an x match any value.
$(EQUIV_DIR)/equivalent: $(STAMPS)/equiv.sha256
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/reference.findings; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status
	touch $@

# testbench in the simulator, one run for each plusargs entry of design.json
$(eval $(call stamp,bench,$(DESIGN_JSON) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tools/tools.mk,$(SIM_VERSION)))

$(BENCH_DIR)/passed: $(STAMPS)/bench.sha256
	@test -n "$(BENCH_TOP)" || { echo "$(DESIGN_JSON) names no bench"; exit 1; }
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	jq -r '.bench.plusargs[]' $(DESIGN_JSON) > $(BENCH_DIR)/runs.txt
	@failed=0; run=0; \
	while read -r words; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  $(SIM) sim --top $(BENCH_TOP) --seed $$run $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) \
	    $$words +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$words"; \
	  else \
	    echo "FAIL  $$words ($$log)"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test -s $(BENCH_DIR)/runs.txt && exit $$failed
	touch $@

# lint by the synthesis rules for hand-written RTL
.PHONY: lint-rules
lint-rules:
	$(SYNTH) lint --rules chip --top $(TOP) --clock core_clk --reset core_rst_n \
	  $(addprefix --ours ,$(SIM_MODELS)) $(RTL_FILES)

# unit tests of the arithmetic units in the simulator
UNITS_OPTIONS = --simulator '$(SIM) sim -f {files} --top {top} --seed 1'
COMPARE_OPTIONS = --simulator '$(SIM) sim -f {files} --top {top} --seed 1 --threads 1 --build-threads 3'
