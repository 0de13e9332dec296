# ECO revision: convergent rounding of MAC write-back
#
# The patches in eco/ are applied to copies of rtl/ and tb/ under
# $(ECO_BUILD); rtl/ and tb/ keep the base revision.

ECO_DIR = eco
ECO_BUILD = $(BUILD)/eco
ECO_RTL_PATCH = $(ECO_DIR)/rtl.patch
ECO_TB_PATCH = $(ECO_DIR)/tb.patch
BASE_TB := tb/exu_model.sv tb/exu_tb.sv

.PHONY: eco-sources eco-bench

# Copy the base sources and apply the ECO's patches
$(ECO_BUILD)/sources.sha256: FORCE
	$(call digest,$(RTL) $(BASE_TB) $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH)),eco sources)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha256
	@rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	@mkdir -p $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	@cp $(RTL) $(ECO_BUILD)/rtl/
	@cp $(BASE_TB) $(ECO_BUILD)/tb/
	@cd $(ECO_BUILD) && patch -s -p1 < $(CURDIR)/$(ECO_RTL_PATCH)
	@if [ -f $(ECO_TB_PATCH) ]; then cd $(ECO_BUILD) && patch -s -p1 < $(CURDIR)/$(ECO_TB_PATCH); fi
	@touch $@
	@echo "eco: sources patched into $(ECO_BUILD)"

eco-sources: $(ECO_BUILD)/sources.done

# Synthesize only the changed rounding logic
ECO_PATCH_RTL = $(ECO_DIR)/exu_round_eco.sv
ECO_PATCH_SDC = $(ECO_DIR)/exu_round_eco.sdc
ECO_PATCH = $(ECO_BUILD)/patch/exu_round_eco.v
ECO_FLOW = $(ECO_BUILD)/flow
BASE_FINAL = $(BUILD)/flow/final.odb

$(ECO_BUILD)/patch/inputs.sha256: FORCE
	$(call digest,$(ECO_PATCH_RTL) $(ECO_PATCH_SDC) tools/synth_patch.tcl tools/libraries.tcl,$(SYNTH_VERSION))

$(ECO_PATCH): $(ECO_BUILD)/patch/inputs.sha256
	$(call synthesize_patch,$(ECO_PATCH_RTL),exu_round_eco,$@,$(ECO_PATCH_SDC))

# Patch the routed base and route the changed nets
$(ECO_FLOW)/stamps/eco.sha256: $(BASE_FINAL) $(ECO_PATCH) FORCE
	$(call digest,$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_SHARED) $(BASE_FINAL) $(ECO_PATCH),$(FLOW_WORDS))

ifneq ($(FLOW_OUT),$(ECO_FLOW))
$(ECO_FLOW)/7_route.odb: $(ECO_FLOW)/stamps/eco.sha256
	@mkdir -p $(ECO_FLOW)/logs
	@echo "eco: patch the routed base"
	@FLOW_RESULTS=$(ECO_FLOW) FLOW_ECO_START=$(BASE_FINAL) FLOW_ECO_PATCH=$(ECO_PATCH) \
		$(PNR) $(PNR_FLAGS) -log $(ECO_FLOW)/logs/eco.log $(FLOW_DIR)/eco.tcl > /dev/null \
		|| { grep -E 'FAIL|ERROR|Error' $(ECO_FLOW)/logs/eco.log | tail -20; exit 1; }
	@grep -E '^(eco:|FAIL|worst|tns)' $(ECO_FLOW)/logs/eco.log || true

# Fill, extract and stream the patched layout with the base's own steps
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/final.gds &: \
		$(ECO_FLOW)/7_route.odb
	@$(MAKE) --no-print-directory FLOW_OUT=$(ECO_FLOW) -o $(ECO_FLOW)/7_route.odb $(ECO_FLOW)/final.gds
endif

eco-layout: $(ECO_FLOW)/final.gds

.PHONY: eco-layout

# Testbench on the ECO revision's RTL
ECO_SIGNOFF_CONFIG = signoff/exu_eco.toml

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff-eco-bench

# Synthesize the patched RTL as a whole, as the reference for the
# equivalence of the patched layout
ECO_RTL = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL)))
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/exu.v

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_BUILD)/sources.done FORCE
	$(call digest,$(ECO_RTL) $(FUNC_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_LEAK_PRICE))

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	$(call synthesize,$(ECO_RTL),$(FUNC_SDC),$(@D))

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-synth

# The whole ECO revision, and the own checks on its layout. The scan
# chains are the base's, since the patch adds no register.
eco: eco-sources eco-synth eco-layout

eco-own-checks: eco-layout
	@$(MAKE) --no-print-directory own-checks FINAL_DB=$(ECO_FLOW)/final.odb FINAL_NETLIST=$(ECO_FLOW)/final.v \
		FINAL_SPEF=$(ECO_FLOW)/final.spef CHECK_OUT=$(BUILD)/checks-eco CHECK_DESIGN=eco/design.json

.PHONY: eco eco-own-checks

# Slack of the rounding paths before and after the change, on extracted parasitics
eco-report: $(ECO_FLOW)/final.odb
	@for side in "base $(BUILD)/flow 1" "eco $(ECO_FLOW) 2"; do set -- $$side; \
		FLOW_RESULTS=$(ECO_FLOW) FLOW_REPORT_LABEL=$$1 FLOW_REPORT_DB=$$2/final.odb FLOW_REPORT_SPEF=$$2/final.spef \
		FLOW_REPORT_COLUMN=$$3 $(PNR) $(PNR_FLAGS) -log $(ECO_FLOW)/logs/eco_report_$$1.log $(FLOW_DIR)/eco_report.tcl \
		> /dev/null || { grep -E '^FAIL' $(ECO_FLOW)/logs/eco_report_$$1.log; exit 1; }; \
		grep -E '^rounding' $(ECO_FLOW)/logs/eco_report_$$1.log; done

.PHONY: eco-report
