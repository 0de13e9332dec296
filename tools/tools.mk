# Tools of the exu build

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_LEAK_PRICE = 0.04
SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/libraries.tcl tools/tools.mk
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1 | head -1)

# Place and route: OpenROAD's command line, so that the flow's scripts run unchanged
PNR = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads 4
# Bound the tree's skew, because the tree builder otherwise spends skew on
# timing and spreads the port registers' clock arrival far past 30 ps.
PNR_CTS_OPTIONS = -max_skew 25

PNR_VERSION := $(shell $(PNR) -version 2>&1 | head -1)
# Time each input of a gate on its own, as the sign-off's timer does; by
# default the layout tool takes the inputs that carry one signal as switching together
PNR_SINGLE_INPUTS = set_joint_inputs 0

# Simulation
SIM = poppy
SIM_VERSION := $(shell $(SIM) --version 2>&1 | head -1)

# Equivalence
EQCHECK = eqcheck
EQCHECK_HOOK = tools/eqcheck.tcl
EQUIV_INPUTS = $(EQCHECK_HOOK) tools/libraries.tcl tools/tools.mk
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>&1 | tail -1)

# Synthesize the RTL ($(1)) under the functional constraints ($(2)) into the folder $(3)
define synthesize
	@echo "synthesis: $(words $(1)) RTL files into $(3)"
	@rm -rf $(3)/stages $(3)/exu.v.tmp
	@$(SYNTH) $(SYNTH_SCRIPT) $(3)/exu.v.tmp $(3)/stages $(3)/report.txt $(2) $(SYNTH_LEAK_PRICE) $(1) \
		> $(3)/synth.log 2>&1 || { tail -30 $(3)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|Warning' $(3)/synth.log || true
	@mv $(3)/exu.v.tmp $(3)/exu.v
endef

# Prove the netlist $(1) equal to the RTL ($(2)) in the folder $(3), guided by the synthesis stages $(4)
define prove_against_rtl
	@tclsh $(EQCHECK_HOOK) rtl $(3) $(1) $(4) $(2)
endef

# Prove the netlist $(1) equal to the earlier netlist $(2), register by register, in the folder $(3)
define prove_against_netlist
	@tclsh $(EQCHECK_HOOK) netlist $(3) $(1) $(2)
endef

# Stop on a tool that is missing from the machine
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)"

# Synthesize the patch module $(2) from the RTL $(1) under the constraints $(4) into the netlist $(3)
define synthesize_patch
	@mkdir -p $(dir $(3))
	@$(SYNTH) tools/synth_patch.tcl $(3).tmp $(basename $(3)).txt $(2) $(4) $(1) > $(basename $(3)).log 2>&1 \
		|| { tail -20 $(basename $(3)).log; exit 1; }
	@mv $(3).tmp $(3)
	@grep -E '^\s+[0-9]+\s+[0-9.]+ cells' $(basename $(3)).txt | sed 's/^ */synthesis: patch of /'
endef

# Synthesize the patch module $(2) from the RTL $(1) under the constraints $(4) into the netlist $(3),
# from the library cells $(5) alone
define synthesize_spares
	@mkdir -p $(dir $(3))
	@$(SYNTH) tools/synth_spares.tcl $(3).tmp $(basename $(3)).txt $(2) $(4) "$(5)" $(1) > $(basename $(3)).log 2>&1 \
		|| { tail -20 $(basename $(3)).log; exit 1; }
	@mv $(3).tmp $(3)
	@grep -E '^\s+[0-9]+\s+[0-9.]+ cells' $(basename $(3)).txt | sed 's/^ */synthesis: patch of /'
endef
