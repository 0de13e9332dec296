# Proofs for mutants that the testbench cannot kill

ifndef MUTANT_BUILD

MUTANT_BUILD = $(BUILD)/mutants-proof
MUTANT_HOOK = tools/reset_equivalence.tcl
MUTANT_BUDGET_S ?= 1800
MUTANT_THREADS ?= 4

# Equivalence from reset: each case builds a candidate from patches of the
# RTL and compares it with the RTL. A case with a filter puts both sides
# behind it. Cases that expect a difference are mutants that the testbench
# kills, or a survivor without the filter that hides it.
MUTANT_CASES = mac_set_inverted mac_write_kept_past_add_unfiltered next_multiply_on_cmac sb3_write_lost

MUTANT_PATCHES_mac_set_inverted = mac_set_inverted accumulator_sets_renamed
MUTANT_EXPECT_mac_set_inverted = equal

MUTANT_PATCHES_mac_write_kept_past_add = mac_write_kept_past_add
MUTANT_FILTER_mac_write_kept_past_add = tests/mutants/exu_rule2_top.sv
MUTANT_EXPECT_mac_write_kept_past_add = equal

MUTANT_PATCHES_mac_write_kept_past_add_unfiltered = mac_write_kept_past_add
MUTANT_EXPECT_mac_write_kept_past_add_unfiltered = differ

MUTANT_PATCHES_next_multiply_on_cmac = next_multiply_on_cmac
MUTANT_EXPECT_next_multiply_on_cmac = differ

MUTANT_PATCHES_sb3_write_lost = sb3_write_lost
MUTANT_FILTER_sb3_write_lost = tests/mutants/exu_rule2_top.sv
MUTANT_EXPECT_sb3_write_lost = differ

# Copy the RTL to a golden and a mutant side, patch the mutant, and rename
# the top when a filter wraps both
define mutant_case
$(MUTANT_BUILD)/$(1)/passed: $(RTL) $(patsubst %,tests/mutants/%.patch,$(MUTANT_PATCHES_$(1))) $(MUTANT_FILTER_$(1)) \
		$(FUNC_SDC) $(SYNTH_INPUTS) $(MUTANT_HOOK) tests/mutants.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)/golden $$(@D)/mutant $$(@D)/synth
	@echo "mutants: $(1): patching $(MUTANT_PATCHES_$(1))"
	@for side in golden mutant; do cp -r rtl $$(@D)/$$$$side/rtl; done
	@for patch in $(MUTANT_PATCHES_$(1)); do patch -s -p1 -d $$(@D)/mutant < tests/mutants/$$$$patch.patch; done
	$(if $(MUTANT_FILTER_$(1)),@sed -i 's/^module exu /module exu_core /' $$(@D)/golden/rtl/exu.sv $$(@D)/mutant/rtl/exu.sv)
	$(call synthesize,$(addprefix $(MUTANT_BUILD)/$(1)/mutant/,$(RTL)) $(MUTANT_FILTER_$(1)),$(FUNC_SDC),$(MUTANT_BUILD)/$(1)/synth)
	@echo "mutants: $(1): comparing with the RTL from reset, expecting the designs to be $(MUTANT_EXPECT_$(1))"
	@PROOF_THREADS=$(MUTANT_THREADS) tclsh $(MUTANT_HOOK) $$(@D)/proof $(MUTANT_EXPECT_$(1)) $$(@D)/synth/exu.v \
		$$(@D)/synth/stages $(MUTANT_BUDGET_S) $(addprefix $(MUTANT_BUILD)/$(1)/golden/,$(RTL)) $(MUTANT_FILTER_$(1))
	@touch $$@
endef

$(foreach case,$(MUTANT_CASES) mac_write_kept_past_add,$(eval $(call mutant_case,$(case))))

# Property proof for mutant 23 with the open formal tools, where the
# equivalence search gave no answer. Behind the filter the RTL never reaches
# the state in which the mutant acts. Without the filter it does, and behind
# it the two nearby states that the program rules allow are reached, so the
# last three tasks must end with a run that breaks their claim.
MUTANT_PROPERTY_FILES = tests/mutants/overtake.sby tests/mutants/overtake_check.sv tests/mutants/exu_rule2_top.sv \
	models/ICGx1_ASAP7_75t_R.v models/fakeregfile_64x64.v

$(MUTANT_BUILD)/overtake/passed: $(RTL) $(MUTANT_PROPERTY_FILES) tests/mutants.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for task in filtered unfiltered late_beside_adder adder_beside_due; do \
		echo "mutants: overtake: formal task $$task"; \
		status=0; \
		(cd tests/mutants && sby -f -d $(abspath $(@D))/$$task overtake.sby $$task) > $(@D)/$$task.log 2>&1 || status=$$?; \
		grep -E 'summary: engine|summary: +failed|DONE' $(@D)/$$task.log | sed 's/^SBY.*\] /mutants: overtake: /'; \
		expected=2; test $$task = filtered && expected=0; \
		if [ $$status -ne $$expected ]; then \
			echo "mutants: overtake: task $$task ended with $$status where $$expected was expected, see $(@D)/$$task.log"; \
			exit 1; \
		fi; \
	done
	@touch $@

# Run every case in turn, because each takes all its threads, and go on past a failure
MUTANT_TARGETS = $(MUTANT_BUILD)/overtake/passed $(foreach case,$(MUTANT_CASES),$(MUTANT_BUILD)/$(case)/passed)

.PHONY: mutant-proofs
mutant-proofs:
	@passed=0; failed=0; \
	for target in $(MUTANT_TARGETS); do \
		start=$$(date +%s); \
		name=$$(basename $$(dirname $$target)); \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/mutants.mk $$target; then \
			echo "== mutants: $$name passed in $$(( $$(date +%s) - start )) s"; passed=$$((passed + 1)); \
		else \
			echo "== mutants: $$name FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

endif
