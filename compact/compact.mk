# Compact derivative exu_compact
#
# The derivative builds the base's synthesized netlist, under the base's
# constraints, in a smaller outline set by $(COMPACT_SETTINGS). Each
# compact-STEP target runs the step STEP of this Makefile in a folder of its
# own, so that the base keeps its layout.

COMPACT = exu_compact
COMPACT_BUILD = $(BUILD)/$(COMPACT)
COMPACT_CONFIG = signoff/$(COMPACT).toml
COMPACT_SETTINGS = flow/$(COMPACT).tcl
COMPACT_PICTURE = doc/$(COMPACT)_layout.png
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	EQUIV_SYNTH_PASSED=$(BUILD)/equiv/synth/passed SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
	FLOW_SETTINGS=$(COMPACT_SETTINGS) LAYOUT_PICTURE=$(COMPACT_PICTURE) CHECK_TARGETS=compact

COMPACT_STEPS = place cts route finish layout early floorplan-check own-checks loops
.PHONY: $(COMPACT_STEPS:%=compact-%) compact-equiv-place

$(COMPACT_STEPS:%=compact-%): compact-%: $(SYNTH_NETLIST)
	@$(COMPACT_MAKE) $*

compact-equiv-place: $(BUILD)/equiv/synth/passed
	@$(COMPACT_MAKE) equiv-place

# Worst paths by class on a stage of the derivative or the base (CLASS_STAGE = 5_place, 6_cts, 7_route or final)
CLASSES_OF ?= $(COMPACT_BUILD)/flow

compact-classes:
	@mkdir -p $(CLASSES_OF)/logs
	@FLOW_CLASS_STAGE=$(CLASS_STAGE) FLOW_RESULTS=$(CLASSES_OF) FLOW_SETTINGS=$(if $(filter $(COMPACT_BUILD)/%,$(CLASSES_OF)/),$(COMPACT_SETTINGS)) \
		$(PNR) $(PNR_FLAGS) -log $(CLASSES_OF)/logs/classes_$(CLASS_STAGE).log flow/path_classes.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(CLASSES_OF)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@grep -E '^(class|wires|worst|tns)' $(CLASSES_OF)/logs/classes_$(CLASS_STAGE).log

.PHONY: compact-classes

# Spare count of the pending rounding change on the derivative, by the ECO stage's own assignment
# The patch on the spare functions is the grade's, since the change and the spare functions are the same.
compact-eco-count: $(GRADE_ECO_PATCH) compact-finish
	$(call count_spares,$(COMPACT_BUILD)/flow/final.odb,$(COMPACT_BUILD)/flow/final.spef,$(COMPACT_SETTINGS),$(FUNC_SDC) $(SHIFT_SDC),$(GRADE_ECO_PATCH),$(GRADE_SPARE_REACH),$(COMPACT_BUILD)/eco)

.PHONY: compact-eco-count

# Routing room at the lane groups and a fresh global route of the derivative and of the base, by the grade's script
# The base's run takes the derivative's windows, since only its global route is compared.
compact-wiring: compact-finish finish
	@mkdir -p $(COMPACT_BUILD)/flow/logs
	@FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_RESULTS=$(COMPACT_BUILD)/flow FLOW_WIRING_DEF=$(COMPACT_BUILD)/flow/final.def \
		FLOW_WIRING_LABEL=compact $(PNR) $(PNR_FLAGS) -log $(COMPACT_BUILD)/flow/logs/wiring_compact.log flow/eco_wiring.tcl \
		> /dev/null || { grep -E '^FAIL|ERROR' $(COMPACT_BUILD)/flow/logs/wiring_compact.log; exit 1; }
	@FLOW_RESULTS=$(COMPACT_BUILD)/flow FLOW_WIRING_DEF=$(BUILD)/flow/final.def FLOW_WIRING_LABEL=base \
		FLOW_WIRING_WINDOWS=$(COMPACT_BUILD)/flow/reports/wiring_compact_tracks.rpt \
		$(PNR) $(PNR_FLAGS) -log $(COMPACT_BUILD)/flow/logs/wiring_base.log flow/eco_wiring.tcl \
		> /dev/null || { grep -E '^FAIL|ERROR' $(COMPACT_BUILD)/flow/logs/wiring_base.log; exit 1; }
	@grep -h -E '^(tracks|wiring: .* congestion)' $(COMPACT_BUILD)/flow/logs/wiring_compact.log \
		$(COMPACT_BUILD)/flow/logs/wiring_base.log

.PHONY: compact-wiring

# Draw the routed derivative at the scale of the base's picture, which shows the base's die 731 px wide,
# with its spare groups framed
COMPACT_PICTURE_SCALE = 4.33

compact-picture: compact-finish
	@mkdir -p $(COMPACT_BUILD)/flow/logs
	@QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(COMPACT_BUILD)/flow FLOW_SETTINGS=$(COMPACT_SETTINGS) \
		PICTURE_DEF=$(COMPACT_BUILD)/flow/final.def PICTURE_FILE=$(COMPACT_PICTURE) PICTURE_SCALE=$(COMPACT_PICTURE_SCALE) \
		$(OPENROAD) -no_init -no_splash -gui -exit flow/outline_picture.tcl > $(COMPACT_BUILD)/flow/logs/outline_picture.log 2>&1 \
		|| { grep -E '^FAIL|ERROR' $(COMPACT_BUILD)/flow/logs/outline_picture.log; exit 1; }
	@$(MAGICK) $(COMPACT_PICTURE) -dither None -colors 32 PNG8:$(COMPACT_PICTURE)
	@grep -E '^picture: (wrote|[0-9]+ macros)' $(COMPACT_BUILD)/flow/logs/outline_picture.log

.PHONY: compact-picture
