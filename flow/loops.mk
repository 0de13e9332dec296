# Direct form of the adder and accumulate loops

LOOPS_PATCH = runs/loops/direct_form.patch
LOOPS_BUILD = $(BUILD)/loops-direct
LOOPS_RTL = $(patsubst rtl/%,$(LOOPS_BUILD)/rtl/%,$(RTL))
LOOPS_TRACE = $(BUILD)/trace-direct
LOOPS_REFERENCE = tests/cases/base_trace.txt
LOOPS_JOBS = 4

# Registers that only the direct form has, and only the frozen RTL has
LOOPS_DIRECT_ONLY = u_sb_slot.op[0]
LOOPS_BASE_ONLY = u_sb_slot.exponent_held

.PHONY: loops-direct loops-trace loops-bench

# Copy the RTL and undo the restructuring
$(LOOPS_BUILD)/sources.sha256: FORCE
	$(call digest,$(RTL) $(LOOPS_PATCH),loops direct form)

$(LOOPS_BUILD)/sources.done: $(LOOPS_BUILD)/sources.sha256
	@rm -rf $(LOOPS_BUILD)/rtl $@
	@mkdir -p $(LOOPS_BUILD)/rtl
	@cp $(RTL) $(LOOPS_BUILD)/rtl/
	@cd $(LOOPS_BUILD) && patch -s -p1 < $(CURDIR)/$(LOOPS_PATCH)
	@touch $@
	@echo "loops: direct form patched into $(LOOPS_BUILD)/rtl"

# Synthesize and place the direct form with the base's rules, check that
# the placed netlist is the direct form's, and report both loops
loops-direct: $(LOOPS_BUILD)/sources.done
	@$(MAKE) --no-print-directory BUILD=$(LOOPS_BUILD) RTL="$(LOOPS_RTL)" loops
	@placed=$(LOOPS_BUILD)/flow/placed.v; \
		grep -qF '$(LOOPS_DIRECT_ONLY)' $$placed && ! grep -qF '$(LOOPS_BASE_ONLY)' $$placed \
		|| { echo "loops: FAIL, $$placed is not the direct form's netlist"; exit 1; }; \
		echo "loops: $$placed holds $(LOOPS_DIRECT_ONLY) and no $(LOOPS_BASE_ONLY)"
	@grep -E '^path' $(LOOPS_BUILD)/flow/logs/loops_$(LOOP_STAGE).log

# Port trace of the sustained workload on the direct form, edge by edge
# against the frozen RTL's recorded trace
loops-trace: $(LOOPS_BUILD)/sources.done
	@TRACE_JOBS=$(LOOPS_JOBS) tests/workload_trace.sh $(LOOPS_TRACE) $(LOOPS_RTL)
	@grep '^TRACE ' $(LOOPS_REFERENCE) > $(LOOPS_TRACE)/reference.txt \
		|| { echo "loops-trace: FAIL, no trace lines in $(LOOPS_REFERENCE)"; exit 1; }
	@echo "loops-trace: comparing $$(wc -l < $(LOOPS_TRACE)/trace.txt) lines with $$(wc -l < $(LOOPS_TRACE)/reference.txt) in $(LOOPS_REFERENCE)"
	@diff $(LOOPS_TRACE)/reference.txt $(LOOPS_TRACE)/trace.txt > $(LOOPS_TRACE)/diff.txt \
		|| { echo "loops-trace: the direct form's trace differs; first differences (< reference, > direct form):"; \
			head -20 $(LOOPS_TRACE)/diff.txt; echo "loops-trace: FAIL"; exit 1; }
	@echo "loops-trace: PASS"

# Every bench run of the design description on the direct form, with the
# testbench that the trace run built
LOOPS_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

loops-bench: loops-trace
	@passed=0; failed=0; \
	for run in $(LOOPS_RUNS); do \
		arguments=$${run//,/ }; log=$(LOOPS_TRACE)/bench_$$(echo $$arguments | sed -e 's/+[a-z_]*=//g' -e 's/ /_/g').log; \
		$(LOOPS_TRACE)/obj/Vexu_tb $$arguments > $$log 2>&1 || true; \
		if [ "$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1)" = "BENCH PASS" ]; then \
			echo "loops-bench: $$arguments passed"; passed=$$((passed + 1)); \
		else \
			grep -E '^ERROR|^BENCH' $$log | head -5; echo "loops-bench: $$arguments FAILED, see $$log"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
