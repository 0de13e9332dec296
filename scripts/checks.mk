# Own sign-off checks of exu on the final layout

BUILD ?= build
SLVT_LIMIT_PCT ?= 28
FINAL_DB ?= $(BUILD)/flow/final.odb
FINAL_NETLIST ?= $(BUILD)/flow/final.v
FINAL_SPEF ?= $(BUILD)/flow/final.spef
SCAN_REPORT ?= $(BUILD)/flow/reports/scan_chains.rpt
CHECK_OUT ?= $(BUILD)/checks
CHECK_CORNERS ?= slow fast
CHECK_DESIGN ?= design.json
OWN_CHECKS = scan-sim x-check clock-report cell-report

# Simulation hook, which takes the simulator from SIM
SIMULATE ?= tclsh tools/simulate.tcl

.PHONY: own-checks $(OWN_CHECKS)

# Run the report script $(1) in a layout session with the settings $(2) and the log $(3)
define layout_report
	@mkdir -p $(CHECK_OUT)
	@$(2) $(PNR) $(PNR_FLAGS) -log $(3) $(1) > /dev/null; status=$$?; \
		grep -E '^(clock-report|cell-report|MISS|FAIL|PASS)' $(3); \
		if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3); then tail -5 $(3); echo "FAIL: $(1) stopped"; fi; \
		test $$status -eq 0
endef

# Scan shift through every chain of the final netlist
scan-sim: $(FINAL_NETLIST)
	@SIM=$(SIM) tclsh scripts/scan_sim.tcl $(FINAL_NETLIST) $(SCAN_REPORT) $(CHECK_OUT)/scan-sim $(SIMULATE)

# No control output unknown after reset, on the RTL and the final netlist
x-check: $(FINAL_NETLIST)
	@SIM=$(SIM) CHECK_DESIGN=$(CHECK_DESIGN) tclsh scripts/x_check.tcl $(FINAL_NETLIST) $(CHECK_OUT)/x-check $(SIMULATE)

# Clock arrival at each corner, with the flow's extracted parasitics
clock-report: $(FINAL_DB)
	@status=0; for corner in $(CHECK_CORNERS); do \
		$(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; test $$status -eq 0

clock-report-%: $(FINAL_DB)
	$(call layout_report,scripts/clock_report.tcl,CHECK_CORNER=$* CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF),$(CHECK_OUT)/clock_report_$*.log)

# Cell mix, area and utilization of the final layout
cell-report: $(FINAL_DB)
	$(call layout_report,scripts/cell_report.tcl,CHECK_DB=$(FINAL_DB) CHECK_SLVT_LIMIT=$(SLVT_LIMIT_PCT),$(CHECK_OUT)/cell_report.log)

# Run every own check, go on past a failure, and count
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); echo "== $$check: started"; \
		if $(MAKE) --no-print-directory $$check; then \
			echo "== $$check: passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
		else \
			echo "== $$check: FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
