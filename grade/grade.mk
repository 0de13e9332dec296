# 1105.92 MHz speed grade exu_1106
#
# The grade builds the same RTL through the same flow in a folder of its own,
# under its own functional constraints and the flow settings in
# $(GRADE_SETTINGS). Each grade-STEP target runs the step STEP of this
# Makefile in that folder, so that the 983.04 MHz revisions keep theirs.

GRADE = exu_1106
GRADE_BUILD = $(BUILD)/$(GRADE)
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_FUNC_SDC = constraints/$(GRADE)_func.sdc
GRADE_SHIFT_SDC = constraints/$(GRADE)_shift.sdc
GRADE_SETTINGS ?= flow/$(GRADE).tcl
GRADE_PICTURE = doc/$(GRADE)_layout.png
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_FUNC_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) \
	SIGNOFF_CONFIG=$(GRADE_CONFIG) CHECK_DESIGN=grade/design.json FLOW_SETTINGS=$(GRADE_SETTINGS) \
	LAYOUT_PICTURE=$(GRADE_PICTURE)

GRADE_STEPS = synth equiv equiv-synth equiv-place place cts route finish layout early floorplan-check \
	own-checks layout-picture loops
.PHONY: $(GRADE_STEPS:%=grade-%)

$(GRADE_STEPS:%=grade-%): grade-%:
	@$(GRADE_MAKE) $*

# Worst paths by class on a stage of the grade (CLASS_STAGE = 5_place, 6_cts, 7_route or final)
CLASS_STAGE ?= final
CLASS_LOG = $(GRADE_BUILD)/flow/logs/classes_$(CLASS_STAGE).log

grade-classes:
	@FLOW_CLASS_STAGE=$(CLASS_STAGE) FLOW_RESULTS=$(GRADE_BUILD)/flow FLOW_SDC="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" \
		FLOW_SETTINGS=$(GRADE_SETTINGS) $(PNR) $(PNR_FLAGS) -log $(CLASS_LOG) flow/path_classes.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(CLASS_LOG); exit 1; }
	@grep -E '^(class|wires|worst|tns)' $(CLASS_LOG)

# Spare cells within reach of each lane's write-back logic
grade-spares:
	@FLOW_RESULTS=$(GRADE_BUILD)/flow FLOW_SDC="$(GRADE_FUNC_SDC) $(GRADE_SHIFT_SDC)" FLOW_SETTINGS=$(GRADE_SETTINGS) \
		$(PNR) $(PNR_FLAGS) -log $(GRADE_BUILD)/flow/logs/spares.log flow/spare_report.tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR' $(GRADE_BUILD)/flow/logs/spares.log; exit 1; }
	@sed -n '/^lane /,$$p' $(GRADE_BUILD)/flow/logs/spares.log
