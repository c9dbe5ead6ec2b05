PYTHON ?= python3
OPENROAD ?= openroad -no_init -exit -threads 4
OWN_DIR = $(BUILD)/owncheck
OWN_DEF = $(BUILD)/pnr/9_power.def
OWN_SPEF = $(BUILD)/pnr/9_power.spef
OWN_NETLIST = $(BUILD)/pnr/9_power.v
OWN_CHECKS = scan-shift xprop utilization spares clock-ss clock-tt clock-ff vt-share acc-loop power ir
# the workload's pin activity from the last sign-off run of this configuration
OWN_ACTIVITY = build/signoff/$(NAME)/activity/activity.tcl
# standard cells on the workload at TT: 0.25 mW below release 1.5's 10.895 mW for the product and below
# release 1.6's 11.033 mW for csi_predictor_ram32, 2% above release 1.7's product (10.190 mW) for
# csi_predictor_tall, and release 1.9's grade (11.439 mW at 1.1 GHz) for csi_predictor_fast
POWER_LIMIT_MW = $(if $(filter fast,$(VARIANT)),11.439,$(if $(filter tall,$(VARIANT)),10.394,$(if $(VARIANT),10.783,10.645)))
# csi_predictor_fast's drop is judged with the stated macro power scaled from 900 MHz to its clock
IR_STATED_AT_PERIOD = $(if $(filter fast,$(VARIANT)),1,0)
# csi_predictor_tall's die is judged as height over width
UTILIZATION_OPTIONS = $(if $(filter tall,$(VARIANT)),--portrait)

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

# A check passes only on exit status 0 together with its own PASS line, so a crash that
# exits 0 still fails. Every check runs, and the target fails at the end if any failed.
define own_check
	@mkdir -p $(OWN_DIR)
	@$(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -v "STA-1212\|^\[INFO ODB" $(OWN_DIR)/$(1).log | tail -n 20; \
	  test $$status -eq 0 && grep -q "^$(3) PASS" $(OWN_DIR)/$(1).log
endef

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-scan-shift:
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift.py $(OWN_NETLIST) --design $(DESIGN_JSON) --work $(OWN_DIR)/scan_shift,SCAN SHIFT)

own-xprop:
	$(call own_check,xprop,$(PYTHON) tools/xprop.py --design $(DESIGN_JSON) --work $(OWN_DIR)/xprop,XPROP)

own-utilization:
	$(call own_check,utilization,$(PYTHON) scripts/utilization.py $(OWN_DEF) $(UTILIZATION_OPTIONS),UTILIZATION)

own-spares:
	$(call own_check,spares,$(PYTHON) scripts/spares.py $(OWN_DEF),SPARES)

own-clock-ss own-clock-tt own-clock-ff: own-clock-%:
	$(call own_check,clock_$*,CORNER=$* FUNC_SDC=$(FUNC_SDC) DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) $(OPENROAD) scripts/clock_report.tcl,CLOCK $*)

own-vt-share:
	$(call own_check,vt_share,$(PYTHON) scripts/vt_share.py $(OWN_NETLIST),VT SHARE)

own-acc-loop:
	$(call own_check,acc_loop,FUNC_SDC=$(FUNC_SDC) DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) $(OPENROAD) scripts/acc_loop.tcl,ACC LOOP)

own-power:
	$(call own_check,power,FUNC_SDC=$(FUNC_SDC) DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) ACTIVITY=$(OWN_ACTIVITY) POWER_LIMIT_MW=$(POWER_LIMIT_MW) $(OPENROAD) scripts/power_check.tcl,POWER CHECK)

own-ir:
	$(call own_check,ir,FUNC_SDC=$(FUNC_SDC) DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) ACTIVITY=$(OWN_ACTIVITY) IR_DIR=$(OWN_DIR) IR_STATED_AT_PERIOD=$(IR_STATED_AT_PERIOD) $(OPENROAD) scripts/ir_check.tcl,IR CHECK)

# power by group, unit and register bank from the last whole sign-off, with each cell's leakage at SS
POWER_DIR = $(BUILD)/power
POWER_SIGNOFF = build/signoff/$(NAME)
POWER_RUN ?= $(shell git rev-parse --short HEAD)
.PHONY: power-report
power-report:
	@mkdir -p $(POWER_DIR)
	@FUNC_SDC=$(FUNC_SDC) DEF=$(FINAL).def ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl LEAKAGE_TSV=$(POWER_DIR)/leakage_ss.tsv \
	  $(OPENROAD) scripts/leakage_ss.tcl > $(POWER_DIR)/leakage_ss.log 2>&1 \
	  || { grep -v "STA-1212\|^\[INFO ODB" $(POWER_DIR)/leakage_ss.log | tail -n 20; exit 1; }
	@grep "^LEAKAGE" $(POWER_DIR)/leakage_ss.log
	$(PYTHON) scripts/power_report.py $(POWER_SIGNOFF) $(FINAL).v --config $(CONFIG) \
	  --leakage-ss $(POWER_DIR)/leakage_ss.tsv --run "$(POWER_RUN)" --out $(POWER_DIR)/power_report.rst $(POWER_OPTIONS)

# area by kind, threshold and drive of a routed layout, and the area that its setup slack could give back
AREA_DEF = $(BUILD)/pnr/9_power.def
AREA_SPEF = $(BUILD)/pnr/9_power.spef
AREA_SPEF_FF = $(AREA_SPEF)
AREA_DIR = $(BUILD)/area_report
.PHONY: area-report

# the FF runs of both modes come first, since the SS run reads their hold tables
define area_slack
	@log=$(AREA_DIR)/area_slack_$(1)_$(notdir $(basename $(2))).log; \
	  CORNER=$(1) FUNC_SDC=$(2) AREA_DIR=$(AREA_DIR) DEF=$(AREA_DEF) SPEF=$(3) $(OPENROAD) scripts/area_slack.tcl > $$log 2>&1; \
	  status=$$?; grep -v "STA-1212\|^\[INFO ODB" $$log | tail -n 3; \
	  test $$status -eq 0 && grep -q "^AREA SLACK DONE" $$log
endef

area-report:
	@mkdir -p $(AREA_DIR)
	@$(PYTHON) scripts/area_report.py $(AREA_DEF) --out $(AREA_DIR)/area_report.rst > $(AREA_DIR)/area_report.log 2>&1; \
	  status=$$?; tail -n 1 $(AREA_DIR)/area_report.log; \
	  test $$status -eq 0 && grep -q "^AREA REPORT DONE" $(AREA_DIR)/area_report.log
	$(call area_slack,ff,$(FUNC_SDC),$(AREA_SPEF_FF))
	$(call area_slack,ff,constraints/shift.sdc,$(AREA_SPEF_FF))
	$(call area_slack,ss,$(FUNC_SDC),$(AREA_SPEF))
	@cat $(AREA_DIR)/area_slack.txt
