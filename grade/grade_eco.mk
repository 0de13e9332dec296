# Convergent-rounding ECO of the 1105.92 MHz grade, on its spare cells
#
# The patched RTL is the 983.04 MHz ECO revision's, from eco/. The patch is
# built from the spare functions alone and wired into the grade's routed
# layout in metal.

GRADE_ECO = $(GRADE)_eco
GRADE_ECO_BUILD = $(GRADE_BUILD)/eco
GRADE_ECO_CONFIG = signoff/$(GRADE_ECO).toml
GRADE_ECO_SDC = grade/round_eco.sdc
GRADE_ECO_PATCH = $(GRADE_ECO_BUILD)/patch/exu_round_eco.v
GRADE_FINAL = $(GRADE_BUILD)/flow/final.odb
GRADE_ECO_SETTINGS = FLOW_SDC="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" FLOW_SETTINGS=$(GRADE_SETTINGS)

# Spare functions, as placed by the grade's settings
GRADE_SPARE_CELLS = NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R INVx2_ASAP7_75t_R XOR2x2_ASAP7_75t_R \
	AO21x2_ASAP7_75t_R OA21x2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# Synthesize the patch onto the spare functions
# AND2 and OR2 are left out, because the grade holds four spares of each
# and the NAND2 and NOR2 trees that take their place have 18.
GRADE_PATCH_CELLS ?= $(filter-out AND2% OR2%,$(GRADE_SPARE_CELLS))

$(GRADE_ECO_BUILD)/patch/inputs.sha256: FORCE
	$(call digest,$(ECO_PATCH_RTL) $(GRADE_ECO_SDC) tools/synth_spares.tcl tools/libraries.tcl,$(SYNTH_VERSION) $(GRADE_PATCH_CELLS))

$(GRADE_ECO_PATCH): $(GRADE_ECO_BUILD)/patch/inputs.sha256
	$(call synthesize_spares,$(ECO_PATCH_RTL),exu_round_eco,$@,$(GRADE_ECO_SDC),$(GRADE_PATCH_CELLS))

grade-eco-patch: $(GRADE_ECO_PATCH)

# A gate takes a free spare within this reach (um) of the pins on its nets.
# The reach lets the gates at a lane's outer bits find its group.
GRADE_SPARE_REACH ?= 20.0

# Run the ECO stage's spare assignment in memory on the layout $(1) with the
# parasitics $(2), the settings $(3) and the constraints $(4), for the patch
# $(5) within the reach $(6), and write the log, the count table and the
# mapping into the folder $(7)
# Only the pass line passes, so that a crash or a cut log fails.
define count_spares
	@mkdir -p $(7)/logs
	@rm -f $(7)/logs/count.log
	@FLOW_SDC="$(4)" FLOW_SETTINGS=$(3) FLOW_RESULTS=$(7) FLOW_ECO_START=$(1) FLOW_ECO_SPEF=$(2) \
		FLOW_ECO_PATCH=$(5) FLOW_SPARE_REACH=$(6) \
		$(PNR) $(PNR_FLAGS) -log $(7)/logs/count.log flow/grade_eco_count.tcl > /dev/null; \
		status=$$?; sed -n 's/^count: //p' $(7)/logs/count.log; grep -E '^FAIL|ERROR' $(7)/logs/count.log; \
		test $$status -eq 0 && grep -q '^count: pass' $(7)/logs/count.log
endef

# Count the patch's gates against the spares, and each lane's time budget
GRADE_ECO_COUNT_START ?= $(GRADE_FINAL)
GRADE_ECO_COUNT_SPEF ?= $(GRADE_BUILD)/flow/final.spef
GRADE_ECO_COUNT_SETTINGS ?= $(GRADE_SETTINGS)
GRADE_ECO_COUNT_SDC ?= $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)
GRADE_ECO_COUNT_PATCH ?= $(GRADE_ECO_PATCH)
GRADE_ECO_COUNT_OUT ?= $(GRADE_ECO_BUILD)

grade-eco-count: $(GRADE_ECO_COUNT_PATCH) $(GRADE_ECO_COUNT_START)
	$(call count_spares,$(GRADE_ECO_COUNT_START),$(GRADE_ECO_COUNT_SPEF),$(GRADE_ECO_COUNT_SETTINGS),$(GRADE_ECO_COUNT_SDC),$(GRADE_ECO_COUNT_PATCH),$(GRADE_SPARE_REACH),$(GRADE_ECO_COUNT_OUT))

.PHONY: grade-eco-patch grade-eco-count

# Wire the patch into the routed grade: spares only, unless GRADE_ECO_NEW_CELLS = 1
GRADE_ECO_FLOW = $(GRADE_ECO_BUILD)/flow
GRADE_ECO_NEW_CELLS ?= 0

$(GRADE_ECO_FLOW)/stamps/patch.sha256: $(GRADE_FINAL) $(GRADE_ECO_PATCH) FORCE
	$(call digest,flow/grade_eco.tcl flow/eco_assign.tcl flow/eco_common.tcl $(FLOW_COMMON) $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) \
		$(GRADE_SETTINGS) $(GRADE_FINAL) $(GRADE_BUILD)/flow/final.spef $(GRADE_ECO_PATCH),$(FLOW_WORDS) $(GRADE_ECO_NEW_CELLS) $(GRADE_SPARE_REACH))

$(GRADE_ECO_FLOW)/7_patch.def: $(GRADE_ECO_FLOW)/stamps/patch.sha256
	@mkdir -p $(GRADE_ECO_FLOW)/logs
	@echo "eco: wire the patch into the routed grade"
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_ECO_START=$(GRADE_FINAL) \
		FLOW_ECO_SPEF=$(GRADE_BUILD)/flow/final.spef FLOW_ECO_PATCH=$(GRADE_ECO_PATCH) \
		FLOW_ECO_NEW_CELLS=$(GRADE_ECO_NEW_CELLS) FLOW_SPARE_REACH=$(GRADE_SPARE_REACH) \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_FLOW)/logs/patch.log flow/grade_eco.tcl > /dev/null \
		|| { grep -E 'FAIL|ERROR|Error' $(GRADE_ECO_FLOW)/logs/patch.log | tail -20; exit 1; }
	@grep -E '^(eco:|worst|tns)' $(GRADE_ECO_FLOW)/logs/patch.log || true

grade-eco-wire: $(GRADE_ECO_FLOW)/7_patch.def

.PHONY: grade-eco-wire

# Join one spare flop of the grade to a scan chain on a copy, without routing, and shift through the result
SCAN_JOIN_OUT ?= $(GRADE_BUILD)/scan_join
SCAN_JOIN_SPARE ?= spare_lane0_SDFHx1_ASAP7_75t_R_0

grade-scan-join: $(GRADE_FINAL)
	@mkdir -p $(SCAN_JOIN_OUT)
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(SCAN_JOIN_OUT) FLOW_SCAN_JOIN_DB=$< FLOW_SCAN_JOIN_OUT=$(SCAN_JOIN_OUT) \
		FLOW_SCAN_JOIN_SPARE=$(SCAN_JOIN_SPARE) $(PNR) $(PNR_FLAGS) -log $(SCAN_JOIN_OUT)/join.log flow/eco_scan_demo.tcl \
		> /dev/null || { grep -E '^FAIL|ERROR' $(SCAN_JOIN_OUT)/join.log | tail -20; exit 1; }
	@grep -E '^(scan join: (.* on chain|worst)|chain .*changed|FAIL)' $(SCAN_JOIN_OUT)/join.log
	@$(MAKE) --no-print-directory scan-sim FINAL_NETLIST=$(SCAN_JOIN_OUT)/exu.v \
		SCAN_REPORT=$(SCAN_JOIN_OUT)/scan_chains.rpt CHECK_OUT=$(SCAN_JOIN_OUT)/checks

.PHONY: grade-scan-join

# The streaming step below runs the base's rule in this folder, which must
# not see these rules
ifneq ($(FLOW_OUT),$(GRADE_ECO_FLOW))
# Route the changed nets alone, every other wire held. Where the router
# leaves violations of the changed nets, a further pass routes again the
# held nets beside them (at most three passes); routed_nets.txt lists every
# net routed in the last pass.
ECO_ROUTE_PASSES = 1 2 3

$(GRADE_ECO_FLOW)/stamps/route.sha256: $(GRADE_ECO_FLOW)/7_patch.def FORCE
	$(call digest,flow/eco_route.tcl flow/eco_hold.py $(FLOW_COMMON) $(GRADE_ECO_FLOW)/7_patch.def \
		$(GRADE_ECO_FLOW)/changed_nets.txt,$(FLOW_WORDS) $(ECO_ROUTE_PASSES))

$(GRADE_ECO_FLOW)/7_route.def: $(GRADE_ECO_FLOW)/stamps/route.sha256
	@echo "eco: route the changed nets"
	@cp $(GRADE_ECO_FLOW)/changed_nets.txt $(GRADE_ECO_FLOW)/routed_nets.txt
	@for pass in $(ECO_ROUTE_PASSES); do \
		log=$(GRADE_ECO_FLOW)/logs/route_$$pass.log; rm -f $(GRADE_ECO_FLOW)/blocking_nets.txt; \
		if $(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_ECO_DEF=$(GRADE_ECO_FLOW)/7_patch.def \
			FLOW_ECO_NETS=$(GRADE_ECO_FLOW)/routed_nets.txt FLOW_ECO_ROUTED=$@.tmp \
			FLOW_ECO_BLOCKING=$(GRADE_ECO_FLOW)/blocking_nets.txt \
			$(PNR) $(PNR_FLAGS) -log $$log flow/eco_route.tcl > /dev/null; then \
			grep -E '^eco_route: [0-9]+ (nets to route|routing violations)' $$log; exit 0; fi; \
		grep -E 'FAIL|ERROR|Error|^eco_route: [0-9]+ violations of' $$log | tail -20; \
		if [ ! -s $(GRADE_ECO_FLOW)/blocking_nets.txt ]; then exit 1; fi; \
		echo "eco: pass $$pass left violations; $$(wc -l < $(GRADE_ECO_FLOW)/blocking_nets.txt) held nets beside them are routed again"; \
		sort -u -o $(GRADE_ECO_FLOW)/routed_nets.txt $(GRADE_ECO_FLOW)/routed_nets.txt $(GRADE_ECO_FLOW)/blocking_nets.txt; \
	done; echo "FAIL: routing violations left after $(words $(ECO_ROUTE_PASSES)) passes"; exit 1
	@mv $@.tmp $@

# Extract and write the final layout
$(GRADE_ECO_FLOW)/stamps/finish.sha256: $(GRADE_ECO_FLOW)/7_route.def FORCE
	$(call digest,flow/grade_eco_finish.tcl $(FLOW_COMMON) $(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC) $(GRADE_SETTINGS) \
		$(GRADE_ECO_FLOW)/7_route.def,$(FLOW_WORDS))

$(GRADE_ECO_FLOW)/final.odb $(GRADE_ECO_FLOW)/final.def $(GRADE_ECO_FLOW)/final.v $(GRADE_ECO_FLOW)/final.spef &: \
		$(GRADE_ECO_FLOW)/stamps/finish.sha256
	@echo "eco: finish the patched grade"
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_ECO_ROUTED=$(GRADE_ECO_FLOW)/7_route.def \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_FLOW)/logs/finish.log flow/grade_eco_finish.tcl > /dev/null \
		|| { grep -E 'FAIL|ERROR|Error' $(GRADE_ECO_FLOW)/logs/finish.log | tail -20; exit 1; }
	@grep -E '^(FAIL|worst|tns|Design area|cells)' $(GRADE_ECO_FLOW)/logs/finish.log || true

# Stream the layout with the base's rule
$(GRADE_ECO_FLOW)/final.gds: $(GRADE_ECO_FLOW)/final.def
	@$(MAKE) --no-print-directory FLOW_OUT=$(GRADE_ECO_FLOW) -o $(GRADE_ECO_FLOW)/final.def $@
endif

grade-eco-layout: $(GRADE_ECO_FLOW)/final.gds

.PHONY: grade-eco-layout

# Route the changed nets once with the router's incremental routing alone,
# in a folder of its own, and count the other nets whose wiring it changed
# The rule reads what grade-eco-wire left and does not make it.
# GRADE_ECO_PROBE_ROUTE = 0 compares without routing, and
# GRADE_ECO_PROBE_DISTURB (a net, or 1 for the first) drops one other net's
# wire before the comparison.
GRADE_ECO_PROBE_OUT ?= $(GRADE_ECO_BUILD)/route_probe
GRADE_ECO_PROBE_DEF ?= $(GRADE_ECO_FLOW)/7_patch.def
# Read the database, because the DEF drops the dont_touch marks
GRADE_ECO_PROBE_DB ?= $(GRADE_ECO_FLOW)/7_patch.odb
GRADE_ECO_PROBE_NETS ?= $(GRADE_ECO_FLOW)/changed_nets.txt
GRADE_ECO_PROBE_ROUTE ?= 1
GRADE_ECO_PROBE_DISTURB ?=

grade-eco-route-probe:
	@test "$(abspath $(GRADE_ECO_PROBE_OUT))" != "$(abspath $(GRADE_ECO_FLOW))" \
		|| { echo "FAIL: the probe must not write into $(GRADE_ECO_FLOW)"; exit 1; }
	@mkdir -p $(GRADE_ECO_PROBE_OUT)/logs
	@echo "eco: route the changed nets incrementally in $(GRADE_ECO_PROBE_OUT)"
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_PROBE_OUT) FLOW_ECO_DEF=$(GRADE_ECO_PROBE_DEF) \
		FLOW_ECO_DB=$(GRADE_ECO_PROBE_DB) FLOW_ECO_NETS=$(GRADE_ECO_PROBE_NETS) \
		FLOW_PROBE_ROUTE=$(GRADE_ECO_PROBE_ROUTE) FLOW_PROBE_DISTURB=$(GRADE_ECO_PROBE_DISTURB) \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_PROBE_OUT)/logs/route_probe.log flow/eco_route_probe.tcl > /dev/null \
		|| { grep -E '^(route probe:|FAIL)|ERROR' $(GRADE_ECO_PROBE_OUT)/logs/route_probe.log | tail -30; exit 1; }
	@grep -E '^route probe:' $(GRADE_ECO_PROBE_OUT)/logs/route_probe.log

.PHONY: grade-eco-route-probe

# Synthesize the patched RTL as a whole under the grade's constraints, as
# the reference for the equivalence of the patched layout
GRADE_ECO_SYNTH_NETLIST = $(GRADE_ECO_BUILD)/synth/exu.v

$(GRADE_ECO_BUILD)/synth/inputs.sha256: $(ECO_BUILD)/sources.done FORCE
	$(call digest,$(ECO_RTL) $(GRADE_FUNC_SDC) $(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_LEAK_PRICE))

$(GRADE_ECO_SYNTH_NETLIST): $(GRADE_ECO_BUILD)/synth/inputs.sha256
	$(call synthesize,$(ECO_RTL),$(GRADE_FUNC_SDC),$(@D))

grade-eco-synth: $(GRADE_ECO_SYNTH_NETLIST)

# The whole ECO revision of the grade, and the own checks on its layout
grade-eco: eco-sources grade-eco-synth grade-eco-layout

grade-eco-own-checks: grade-eco-layout
	@$(MAKE) --no-print-directory own-checks FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
		FLOW_SETTINGS=$(GRADE_SETTINGS) FINAL_DB=$(GRADE_ECO_FLOW)/final.odb \
		FINAL_NETLIST=$(GRADE_ECO_FLOW)/final.v FINAL_SPEF=$(GRADE_ECO_FLOW)/final.spef \
		SCAN_REPORT=$(GRADE_ECO_FLOW)/reports/scan_chains.rpt CHECK_OUT=$(BUILD)/checks-$(GRADE_ECO) \
		CHECK_DESIGN=grade/design_eco.json

# Slack of the rounding paths before and after the change, on extracted parasitics
grade-eco-report: $(GRADE_ECO_FLOW)/final.odb
	@for side in "grade $(GRADE_BUILD)/flow 1" "eco $(GRADE_ECO_FLOW) 2"; do set -- $$side; \
		$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_REPORT_LABEL=$$1 FLOW_REPORT_DB=$$2/final.odb \
		FLOW_REPORT_SPEF=$$2/final.spef FLOW_REPORT_COLUMN=$$3 $(PNR) $(PNR_FLAGS) \
		-log $(GRADE_ECO_FLOW)/logs/eco_report_$$1.log $(FLOW_DIR)/eco_report.tcl \
		> /dev/null || { grep -E '^FAIL' $(GRADE_ECO_FLOW)/logs/eco_report_$$1.log; exit 1; }; \
		grep -E '^rounding' $(GRADE_ECO_FLOW)/logs/eco_report_$$1.log; done

.PHONY: grade-eco-synth grade-eco grade-eco-own-checks grade-eco-report

# Routing room and congestion before and after the change, both from a fresh global route
GRADE_ECO_LAYOUT ?= $(GRADE_ECO_FLOW)/final.def
GRADE_ECO_PICTURE = doc/$(GRADE_ECO)_layout.png

grade-eco-wiring: $(GRADE_ECO_LAYOUT) $(GRADE_BUILD)/flow/final.def
	@mkdir -p $(GRADE_ECO_FLOW)/logs
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_WIRING_DEF=$(GRADE_ECO_LAYOUT) FLOW_WIRING_LABEL=after \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_FLOW)/logs/wiring_after.log flow/eco_wiring.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(GRADE_ECO_FLOW)/logs/wiring_after.log; exit 1; }
	@$(GRADE_ECO_SETTINGS) FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_WIRING_DEF=$(GRADE_BUILD)/flow/final.def \
		FLOW_WIRING_LABEL=before FLOW_WIRING_WINDOWS=$(GRADE_ECO_FLOW)/reports/wiring_after_tracks.rpt \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_FLOW)/logs/wiring_before.log flow/eco_wiring.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(GRADE_ECO_FLOW)/logs/wiring_before.log; exit 1; }
	@grep -h -E '^(tracks|wiring: .* congestion)' $(GRADE_ECO_FLOW)/logs/wiring_before.log \
		$(GRADE_ECO_FLOW)/logs/wiring_after.log

# Draw the used and free spares, the new cells and the changed nets, west and east side by side,
# under the whole die with its macros and the two panels framed
grade-eco-picture: $(GRADE_ECO_LAYOUT)
	@mkdir -p $(GRADE_ECO_FLOW)/logs
	@rm -f $(GRADE_ECO_FLOW)/reports/eco_layout_die.png $(GRADE_ECO_FLOW)/reports/eco_layout_west.png \
		$(GRADE_ECO_FLOW)/reports/eco_layout_east.png
	@$(GRADE_ECO_SETTINGS) QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(GRADE_ECO_FLOW) PICTURE_DEF=$< \
		PICTURE_NETS=$(GRADE_ECO_FLOW)/changed_nets.txt PICTURE_FILE=$(GRADE_ECO_FLOW)/reports/eco_layout.png \
		$(OPENROAD) -no_init -no_splash -gui -exit flow/eco_picture.tcl > $(GRADE_ECO_FLOW)/logs/picture.log 2>&1 \
		|| { grep -E '^FAIL|ERROR' $(GRADE_ECO_FLOW)/logs/picture.log; exit 1; }
	@$(MAGICK) $(GRADE_ECO_FLOW)/reports/eco_layout_die.png -background gray40 -gravity south -splice 0x2 \
		\( $(GRADE_ECO_FLOW)/reports/eco_layout_west.png -gravity east -splice 2x0 \
		-background black $(GRADE_ECO_FLOW)/reports/eco_layout_east.png +append \) \
		-gravity northwest -append +repage -dither None -colors 24 PNG8:$(GRADE_ECO_PICTURE)
	@grep -E '^picture: wrote' $(GRADE_ECO_FLOW)/logs/picture.log

# Masks that the revision changes, each drawing layer of both GDS files flattened and compared
grade-eco-masks: $(GRADE_ECO_FLOW)/final.gds
	@mkdir -p $(GRADE_ECO_FLOW)/reports
	@$(VIEWS_PYTHON) scripts/mask_diff.py $(GRADE_BUILD)/flow/final.gds $< | tee $(GRADE_ECO_FLOW)/reports/masks.txt

.PHONY: grade-eco-wiring grade-eco-picture grade-eco-masks

# DRC windows that hold the changed wiring, and how far the draws have reached them
GRADE_ECO_DRAWS ?= $(wildcard $(BUILD)/signoff-$(GRADE_ECO) $(BUILD)/signoff-ge-drc-s*)

grade-eco-windows: $(GRADE_ECO_LAYOUT)
	@mkdir -p $(GRADE_ECO_FLOW)/logs
	@FLOW_RESULTS=$(GRADE_ECO_FLOW) FLOW_WINDOWS_DEF=$(GRADE_ECO_LAYOUT) \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_ECO_FLOW)/logs/windows.log flow/eco_windows.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(GRADE_ECO_FLOW)/logs/windows.log; exit 1; }
	@grep -E '^windows' $(GRADE_ECO_FLOW)/logs/windows.log
	@$(VIEWS_PYTHON) scripts/drc_windows.py -j 4 --windows $(GRADE_ECO_FLOW)/reports/eco_windows.txt \
		$(GRADE_ECO_DRAWS) | grep -v '^  windows'

.PHONY: grade-eco-windows

# Port trace of the sustained workload on the patched grade, edge by edge
# against the 983.04 MHz ECO revision's netlist and RTL
#
# Every run takes the 983.04 MHz period, so that the asynchronous cfg_clk
# meets the same core edges. scan_out is left out, because each layout
# stitches its own chains and the RTL holds it low. The register port shows
# its flops' power-up state until its reset acts, 0 in the RTL and 1 behind
# the netlists' inverting flops. The bench judges that port from the fourth
# cfg_clk edge, 88.1 ns in at the latest, so the comparison with the RTL
# starts at core edge 90.
GRADE_ECO_TRACE ?= $(BUILD)/trace-grade-eco
GRADE_ECO_TRACE_JOBS = 4
GRADE_ECO_TRACE_FROM = 90
ECO_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DIR)/design.json"))["clocks"][0]["period_ns"])')

.PHONY: grade-eco-trace grade-eco-trace-grade grade-eco-trace-eco grade-eco-trace-rtl

grade-eco-trace-grade: eco-sources
	@TRACE_JOBS=$(GRADE_ECO_TRACE_JOBS) TRACE_PERIOD=$(ECO_PERIOD) tests/netlist_trace.sh \
		grade/design_eco.json $(GRADE_ECO_FLOW)/final.v $(GRADE_ECO_TRACE)/grade

grade-eco-trace-eco: eco-sources
	@TRACE_JOBS=$(GRADE_ECO_TRACE_JOBS) tests/netlist_trace.sh \
		$(ECO_DIR)/design.json $(ECO_FLOW)/final.v $(GRADE_ECO_TRACE)/eco

grade-eco-trace-rtl: eco-sources
	@TRACE_JOBS=$(GRADE_ECO_TRACE_JOBS) TRACE_DESIGN=$(ECO_DIR)/design.json tests/workload_trace.sh $(GRADE_ECO_TRACE)/eco-rtl

grade-eco-trace: grade-eco-trace-grade grade-eco-trace-eco grade-eco-trace-rtl
	@status=0; \
	echo "grade-eco-trace: the grade's ECO netlist against the 983.04 MHz ECO netlist"; \
	tests/compare_trace.sh --no-scan --out $(GRADE_ECO_TRACE)/compare-netlist \
		$(GRADE_ECO_TRACE)/eco $(GRADE_ECO_TRACE)/grade || status=1; \
	echo "grade-eco-trace: the grade's ECO netlist against the 983.04 MHz ECO RTL"; \
	tests/compare_trace.sh --no-scan --from $(GRADE_ECO_TRACE_FROM) --out $(GRADE_ECO_TRACE)/compare-rtl \
		$(GRADE_ECO_TRACE)/eco-rtl $(GRADE_ECO_TRACE)/grade || status=1; \
	test $$status -eq 0 && echo "grade-eco-trace: PASS" || { echo "grade-eco-trace: FAIL"; exit 1; }
