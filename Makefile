# Alamosa-EXU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
TOP = exu
BUILD = build
RTL := $(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open design.json]]] files]]' | tclsh)
FUNC_SDC = constraints/exu_func.sdc
SHIFT_SDC = constraints/exu_shift.sdc
SIGNOFF_CONFIG = signoff/exu.toml
SYNTH_NETLIST = $(BUILD)/synth/exu.v
EQUIV_SYNTH_PASSED = $(BUILD)/equiv/synth/passed
SLVT_LIMIT_PCT = 28

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include tests/mutants.mk
include flow/loops.mk
include flow/views.mk
include grade/grade.mk
include grade/grade_eco.mk
include compact/compact.mk

# Targets of the floorplan check: the base's outline, or the compact derivative's
CHECK_TARGETS = base
export CHECK_TARGETS

# Results of the flow that the checks read
PLACED_DEF ?= $(BUILD)/flow/placed.def
PLACED_NETLIST ?= $(BUILD)/flow/placed.v

# Checks that CI runs: three lanes side by side, each in order, and the steps that each step needs
CHECK_LANES = base bench grade
CHECK_STEPS_base = tools synth place equiv-place early floorplan-check \
	compact-place compact-equiv-place compact-early compact-floorplan-check
CHECK_STEPS_bench = bench eco-bench loops-trace
CHECK_STEPS_grade = grade-synth grade-place grade-equiv-place grade-early grade-floorplan-check grade-eco-patch
CHECK_NEEDS_synth = tools
CHECK_NEEDS_place = synth
CHECK_NEEDS_equiv-place = place
CHECK_NEEDS_early = place
CHECK_NEEDS_floorplan-check = place
CHECK_NEEDS_compact-place = synth
CHECK_NEEDS_compact-equiv-place = compact-place
CHECK_NEEDS_compact-early = compact-place
CHECK_NEEDS_compact-floorplan-check = compact-place
CHECK_NEEDS_grade-place = grade-synth
CHECK_NEEDS_grade-equiv-place = grade-place
CHECK_NEEDS_grade-early = grade-place
CHECK_NEEDS_grade-floorplan-check = grade-place
BENCH_CHECKS = lock,design,bench,coverage,mutants


.PHONY: loops
.PHONY: all synth cell-mix equiv equiv-synth equiv-place bench early early-synth check signoff FORCE

all: synth equiv layout eco grade-synth grade-equiv grade-layout grade-eco compact-equiv-place compact-layout

# Refresh the digest $@ of the files $(1) and the words $(2), touching it only when either changes
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Synthesis
$(dir $(SYNTH_NETLIST))inputs.sha256: FORCE
	$(call digest,$(RTL) $(FUNC_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_LEAK_PRICE))

$(SYNTH_NETLIST): $(dir $(SYNTH_NETLIST))inputs.sha256
	$(call synthesize,$(RTL),$(FUNC_SDC),$(@D))
	@tclsh scripts/cell_mix.tcl $@ $(SLVT_LIMIT_PCT) | tee $(@D)/cell_mix.txt

synth: $(SYNTH_NETLIST)

cell-mix: $(SYNTH_NETLIST)
	@tclsh scripts/cell_mix.tcl $< $(SLVT_LIMIT_PCT)

# Equivalence of the synthesized netlist against the RTL, and of the placed one against the
# synthesized one: the flow restructures too much for the synthesis stages to guide a direct proof
$(BUILD)/equiv/synth/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call digest,$(RTL) $(SYNTH_NETLIST) $(EQUIV_INPUTS),$(EQUIV_VERSION))

$(BUILD)/equiv/synth/passed: $(BUILD)/equiv/synth/inputs.sha256
	@rm -f $@
	$(call prove_against_rtl,$(SYNTH_NETLIST),$(RTL),$(@D),$(BUILD)/synth/stages)
	@touch $@

$(BUILD)/equiv/place/inputs.sha256: $(EQUIV_SYNTH_PASSED) $(PLACED_NETLIST) FORCE
	$(call digest,$(SYNTH_NETLIST) $(PLACED_NETLIST) $(EQUIV_INPUTS),$(EQUIV_VERSION))

$(BUILD)/equiv/place/passed: $(BUILD)/equiv/place/inputs.sha256
	@rm -f $@
	$(call prove_against_netlist,$(PLACED_NETLIST),$(SYNTH_NETLIST),$(@D))
	@touch $@

equiv-synth: $(BUILD)/equiv/synth/passed

equiv-place: $(BUILD)/equiv/place/passed

equiv: equiv-synth equiv-place

# Slack of the adder and accumulate loops on a layout stage
LOOP_STAGE ?= 5_place

loops: $(BUILD)/flow/$(LOOP_STAGE).odb
	FLOW_LOOP_STAGE=$(LOOP_STAGE) $(PNR) $(PNR_FLAGS) -log $(BUILD)/flow/logs/loops_$(LOOP_STAGE).log flow/loop_report.tcl > /dev/null
	@grep -E '^(loop|path|FAIL)' $(BUILD)/flow/logs/loops_$(LOOP_STAGE).log

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff-bench

# Constraints and taps on the placed layout, and on the synthesized netlist
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff-early-synth

# Run the steps of one lane, go on past a failure, and skip a step whose prerequisite failed
check_plan = $(foreach step,$(CHECK_STEPS_$(1)),$(step):$(CHECK_NEEDS_$(step)))

check-lane-%:
	@passed=0; failed=0; broken=" "; begin=$$(date +%s); \
	for entry in $(call check_plan,$*); do \
		step=$${entry%%:*}; need=$${entry#*:}; start=$$(date +%s); \
		if [ -n "$$need" ] && [ -z "$${broken##* $$need *}" ]; then \
			echo "== $$step: FAILED, not run because $$need failed"; \
			failed=$$((failed + 1)); broken="$$broken$$step "; continue; \
		fi; \
		echo "== $$step: started"; \
		if $(MAKE) --no-print-directory $$step; then \
			echo "== $$step: passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
		else \
			echo "== $$step: FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); broken="$$broken$$step "; \
		fi; \
	done; \
	echo "== lane $* took $$(( $$(date +%s) - begin )) s"; \
	echo "lane $*: $$passed passed, $$failed failed"

# Run the lanes side by side, show each lane's log, and count every step
check:
	@mkdir -p $(BUILD)
	@begin=$$(date +%s); \
	for lane in $(CHECK_LANES); do \
		$(MAKE) --no-print-directory check-lane-$$lane > $(BUILD)/check-$$lane.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for lane in $(CHECK_LANES); do \
		cat $(BUILD)/check-$$lane.log; \
		tally=$$(sed -n "s/^lane $$lane: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/p" $(BUILD)/check-$$lane.log); \
		if [ -z "$$tally" ]; then echo "== lane $$lane: stopped without a count"; tally="0 1"; fi; \
		set -- $$tally; passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "== checks took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off from the committed files
signoff: all
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff-eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	signoff run $(GRADE_CONFIG) -j 8 --out $(BUILD)/signoff-$(GRADE) || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	signoff run $(GRADE_ECO_CONFIG) -j 8 --out $(BUILD)/signoff-$(GRADE_ECO) || status=1; \
	$(MAKE) --no-print-directory grade-eco-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-eco-trace || status=1; \
	signoff run $(COMPACT_CONFIG) -j 8 --out $(BUILD)/signoff-$(COMPACT) || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	test $$status -eq 0

FORCE:
