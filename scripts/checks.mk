PYTHON ?= python3
OPENROAD ?= openroad -no_init -exit -threads 4
OWN_DIR = build/owncheck
OWN_DEF = build/pnr/9_power.def
OWN_SPEF = build/pnr/9_power.spef
OWN_NETLIST = build/pnr/9_power.v
OWN_CHECKS = scan-shift xprop utilization spares clock-ss clock-tt clock-ff vt-share acc-loop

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
	$(call own_check,scan_shift,$(PYTHON) scripts/scan_shift.py $(OWN_NETLIST) --work $(OWN_DIR)/scan_shift,SCAN SHIFT)

own-xprop:
	$(call own_check,xprop,$(PYTHON) tools/xprop.py --work $(OWN_DIR)/xprop,XPROP)

own-utilization:
	$(call own_check,utilization,$(PYTHON) scripts/utilization.py $(OWN_DEF),UTILIZATION)

own-spares:
	$(call own_check,spares,$(PYTHON) scripts/spares.py $(OWN_DEF),SPARES)

own-clock-ss own-clock-tt own-clock-ff: own-clock-%:
	$(call own_check,clock_$*,CORNER=$* DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) $(OPENROAD) scripts/clock_report.tcl,CLOCK $*)

own-vt-share:
	$(call own_check,vt_share,$(PYTHON) scripts/vt_share.py $(OWN_NETLIST),VT SHARE)

own-acc-loop:
	$(call own_check,acc_loop,DEF=$(OWN_DEF) SPEF=$(OWN_SPEF) $(OPENROAD) scripts/acc_loop.tcl,ACC LOOP)

# power by group, unit and register bank from the last whole sign-off, with each cell's leakage at SS
POWER_DIR = build/power
POWER_SIGNOFF = build/signoff/$(TOP)
POWER_RUN ?= $(shell git rev-parse --short HEAD)
.PHONY: power-report
power-report:
	@mkdir -p $(POWER_DIR)
	@DEF=$(FINAL).def ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl LEAKAGE_TSV=$(POWER_DIR)/leakage_ss.tsv \
	  $(OPENROAD) scripts/leakage_ss.tcl > $(POWER_DIR)/leakage_ss.log 2>&1 \
	  || { grep -v "STA-1212\|^\[INFO ODB" $(POWER_DIR)/leakage_ss.log | tail -n 20; exit 1; }
	@grep "^LEAKAGE" $(POWER_DIR)/leakage_ss.log
	$(PYTHON) scripts/power_report.py $(POWER_SIGNOFF) $(FINAL).v --config $(CONFIG) \
	  --leakage-ss $(POWER_DIR)/leakage_ss.tsv --run "$(POWER_RUN)" --out $(POWER_DIR)/power_report.rst $(POWER_OPTIONS)
