# Layout flow of exu

FLOW_DIR = flow
FLOW_OUT = $(BUILD)/flow
FLOW_LOGS = $(FLOW_OUT)/logs
FLOW_COMMON = $(FLOW_DIR)/config.tcl $(FLOW_DIR)/common.tcl $(FLOW_DIR)/netlist.tcl
OPENROAD ?= openroad
MAGICK ?= magick
LAYOUT_PICTURE = doc/layout.png

export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC = $(FUNC_SDC) $(SHIFT_SDC)
export FLOW_RESULTS = $(FLOW_OUT)
export FLOW_CTS_OPTIONS = $(PNR_CTS_OPTIONS)
# A speed grade's settings file, read after flow/config.tcl; none for the 983.04 MHz revisions
export FLOW_SETTINGS ?=

# Run one stage script ($(1)) and keep its log
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "layout: $(1)"
	@$(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/$(1).log $(FLOW_DIR)/$(1).tcl > /dev/null \
		|| { grep -E 'FAIL|ERROR|Error' $(FLOW_LOGS)/$(1).log | tail -20; exit 1; }
	@grep -E '^(FAIL|PASS|worst|tns|Design area|rounding|chain|synchronizer|cells|clock|electrical|[0-9]+ (macros|flops|pins|spare|tie|macro))' $(FLOW_LOGS)/$(1).log || true
endef

# Each stage is redone when the content of its inputs changes: the database
# of the stage before, its script, the shared scripts, the constraints and
# the tool's version and options. The stamps hold the digests.
FLOW_STAMPS = $(FLOW_OUT)/stamps
FLOW_WORDS = $(PNR_VERSION) $(PNR_FLAGS) $(PNR_CTS_OPTIONS)
FLOW_SHARED = $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS)

$(FLOW_STAMPS)/setup.sha256: $(SYNTH_NETLIST) FORCE
	$(call digest,$(FLOW_DIR)/setup.tcl $(FLOW_SHARED) $(SYNTH_NETLIST),$(FLOW_WORDS) $(SYNTH_NETLIST))

$(FLOW_STAMPS)/floorplan.sha256: $(FLOW_OUT)/1_setup.odb FORCE
	$(call digest,$(FLOW_DIR)/floorplan.tcl $(FLOW_SHARED) $(FLOW_OUT)/1_setup.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/pdn.sha256: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call digest,$(FLOW_DIR)/pdn.tcl $(FLOW_SHARED) $(FLOW_OUT)/2_floorplan.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/scan.sha256: $(FLOW_OUT)/3_pdn.odb FORCE
	$(call digest,$(FLOW_DIR)/scan.tcl $(FLOW_SHARED) $(FLOW_OUT)/3_pdn.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/place.sha256: $(FLOW_OUT)/4_scan.odb FORCE
	$(call digest,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_SHARED) $(FLOW_OUT)/4_scan.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/cts.sha256: $(FLOW_OUT)/5_place.odb FORCE
	$(call digest,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/rounding_budget.tcl $(FLOW_SHARED) \
		$(FLOW_OUT)/5_place.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/route.sha256: $(FLOW_OUT)/6_cts.odb FORCE
	$(call digest,$(FLOW_DIR)/route.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/rounding_budget.tcl $(FLOW_SHARED) \
		$(FLOW_OUT)/6_cts.odb,$(FLOW_WORDS))

$(FLOW_STAMPS)/finish.sha256: $(FLOW_OUT)/7_route.odb FORCE
	$(call digest,$(FLOW_DIR)/finish.tcl $(FLOW_SHARED) $(FLOW_OUT)/7_route.odb,$(FLOW_WORDS))

$(FLOW_OUT)/1_setup.odb: $(FLOW_STAMPS)/setup.sha256
	$(call flow_stage,setup)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256
	$(call flow_stage,floorplan)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sha256
	$(call flow_stage,pdn)

$(FLOW_OUT)/4_scan.odb: $(FLOW_STAMPS)/scan.sha256
	$(call flow_stage,scan)

$(FLOW_OUT)/5_place.odb $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed.v &: $(FLOW_STAMPS)/place.sha256
	$(call flow_stage,place)

$(FLOW_OUT)/6_cts.odb: $(FLOW_STAMPS)/cts.sha256
	$(call flow_stage,cts)

$(FLOW_OUT)/7_route.odb: $(FLOW_STAMPS)/route.sha256
	$(call flow_stage,route)

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_STAMPS)/finish.sha256
	$(call flow_stage,finish)

# Stream out with the cells' GDS. The macro has none, so its cell stays empty.
# The technology file is written with absolute LEF paths, which it would
# otherwise take from the DEF's folder.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
FLOW_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_STAMPS)/gds.sha256: $(FLOW_OUT)/final.def FORCE
	$(call digest,$(FLOW_OUT)/final.def $(FLOW_DIR)/flow.mk,$(FLOW_LEFS) $(FLOW_GDS))

$(FLOW_OUT)/final.gds: $(FLOW_STAMPS)/gds.sha256
	@sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(FLOW_LEFS),<lef-files>$(lef)</lef-files>)#' \
		-e 's#<layer-properties_file>.*</layer-properties_file>#<layer-properties_file>$(FLOW_PLATFORM)/KLayout/asap7.lyp</layer-properties_file>#' \
		$(FLOW_PLATFORM)/KLayout/asap7.lyt > $(FLOW_OUT)/klayout.lyt
	@GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=exu -rd in_def=$(FLOW_OUT)/final.def \
		-rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@echo "layout: $@"

.PHONY: layout setup floorplan pdn scan place cts route finish gds floorplan-check layout-picture layout-clean

setup: $(FLOW_OUT)/1_setup.odb
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
scan: $(FLOW_OUT)/4_scan.odb
place: $(FLOW_OUT)/placed.def
cts: $(FLOW_OUT)/6_cts.odb
route: $(FLOW_OUT)/7_route.odb
finish: $(FLOW_OUT)/final.def
gds: $(FLOW_OUT)/final.gds
layout: gds

# Hold the placed design and the settings to the floorplan and scan targets
floorplan-check: $(FLOW_OUT)/placed.def
	@mkdir -p $(FLOW_LOGS)
	@$(PNR) $(PNR_FLAGS) -log $(FLOW_LOGS)/floorplan-check.log $(FLOW_DIR)/check_floorplan.tcl > /dev/null; \
		status=$$?; grep -E '^(ok|FAIL|reading|tracing|floorplan and scan)' $(FLOW_LOGS)/floorplan-check.log; \
		test $$status -eq 0

# Draw the placed layout
layout-picture:
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/placed.def PICTURE_FILE=$(CURDIR)/$(LAYOUT_PICTURE) \
		$(OPENROAD) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
		|| { tail -5 $(FLOW_LOGS)/picture.log; exit 1; }
	@$(MAGICK) $(LAYOUT_PICTURE) -colors 8 PNG8:$(LAYOUT_PICTURE)
	@echo "layout: $(LAYOUT_PICTURE)"

layout-clean:
	rm -rf $(FLOW_OUT)
