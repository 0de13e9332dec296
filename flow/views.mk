# Hand-off views of exu

VIEWS_REVISIONS ?= base eco exu_1106 exu_1106_eco exu_compact
VIEWS_OUT = $(BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_COMMON = $(FLOW_DIR)/config.tcl $(FLOW_DIR)/views.tcl

# Each revision's database folder, functional constraints and sign-off
# report. A revision without constraints of its own takes $(FUNC_SDC) and
# $(SHIFT_SDC). The read-back
# compares each mode's timing with the figures of the sign-off report, whose
# run must have signed off the same final.def: point VIEWS_SIGNOFF_REVISION
# at it, for example make VIEWS_SIGNOFF_exu_1106=build/signoff-g3/report.json.
# Set empty, the read-back records that it did not compare.
VIEWS_DB_base = $(BUILD)/flow
VIEWS_DB_eco = $(BUILD)/eco/flow
VIEWS_DB_exu_1106 = $(BUILD)/exu_1106/flow
VIEWS_DB_exu_1106_eco = $(BUILD)/exu_1106/eco/flow
VIEWS_DB_exu_compact = $(BUILD)/exu_compact/flow
VIEWS_FUNC_SDC_exu_1106 = constraints/exu_1106_func.sdc
VIEWS_FUNC_SDC_exu_1106_eco = constraints/exu_1106_func.sdc
VIEWS_SHIFT_SDC_exu_1106 = constraints/exu_1106_shift.sdc
VIEWS_SHIFT_SDC_exu_1106_eco = constraints/exu_1106_shift.sdc
VIEWS_SIGNOFF_base ?= $(BUILD)/signoff-full/report.json
VIEWS_SIGNOFF_eco ?= $(BUILD)/signoff-eco/report.json
VIEWS_SIGNOFF_exu_1106 ?= $(BUILD)/signoff-exu_1106/report.json
VIEWS_SIGNOFF_exu_1106_eco ?= $(BUILD)/signoff-exu_1106_eco/report.json
VIEWS_SIGNOFF_exu_compact ?= $(BUILD)/signoff-exu_compact/report.json

# The source constraints of the mode $(2) in the revision $(1)
views_sdc = $(if $(filter func,$(2)),$(or $(VIEWS_FUNC_SDC_$(1)),$(FUNC_SDC)),$(or $(VIEWS_SHIFT_SDC_$(1)),$(SHIFT_SDC)))

# The name of the sign-off run of the revision $(1): its folder without
# the prefix signoff- or signoff-eco-, such as r16 or e4
views_signoff_run = $(patsubst signoff-%,%,$(patsubst signoff-eco-%,%,$(notdir $(patsubst %/,%,$(dir $(VIEWS_SIGNOFF_$(1)))))))

# The constraints that sign-off reads source /opt/signoff/sdc.tcl, which is
# not handed off, and count the port delays from its at_mean_arrival. Each
# hand-off SDC is written with that reference resolved to the block's own
# register clock pins on the routed layout, and must source nothing.
VIEWS_SDC_HELPER = /opt/signoff/sdc.tcl

# Tolerance of the read-back's worst setup and hold slack at SS against the
# sign-off's, in ps, timed on the sign-off's parasitics with the inputs of a
# gate one by one, as the sign-off's timer takes them. So timed, the layout
# tool came within 0.1 ps of r16 and e4 in both modes. A reference pin near
# the mean moves a port's slack by less than 0.1 ps, a dropped one by the
# clock's insertion delay (about 250 ps at SS).
VIEWS_SLACK_TOLERANCE = 1.0

# Run the view script $(1) on the database folder $(2) into the folder $(3),
# with the settings $(4) and the log $(5)
define view_session
	@mkdir -p $(3)/logs
	@VIEWS_DB=$(2) VIEWS_OUT=$(3) $(4) $(PNR) $(PNR_FLAGS) -log $(3)/logs/$(5).log $(FLOW_DIR)/$(1).tcl > /dev/null \
		|| { grep -E '^FAIL|^  |ERROR|Error' $(3)/logs/$(5).log | tail -20; exit 1; }
	@grep -E '^views' $(3)/logs/$(5).log || true
endef

# Run the read-back command $(2) with the log $(3), and add the command and
# its result, the lines that begin with one of the words $(1), to the record $@.tmp
define view_readback
	@echo '$$ $(subst ','\'',$(2))' >> $@.tmp
	@$(2) > $(3) 2>&1 || { grep -E '^FAIL|ERROR|Error' $(3) | tail -20; tail -3 $(3); exit 1; }
	@grep -E '^($(1)):' $(3) | tee -a $@.tmp
endef

# Open the GDS and check that it has the one top cell exu
VIEWS_GDS_READ = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	top = layout.top_cell(); box = top.dbbox(); \
	print('gds: top cell %s, %.3f x %.3f um, %d cells, %d layers' % (top.name, box.width(), box.height(), layout.cells(), layout.layers())); \
	sys.exit(0 if top.name == 'exu' else 'top cell ' + top.name)

# The read-back command of the netlist, the parasitics and the constraints
# of the mode $(3) in the revision $(1) from the database folder $(2)
views_read_netlist = VIEWS_DB=$(2) VIEWS_OUT=$(VIEWS_OUT)/$(1) VIEWS_SDC=$(VIEWS_OUT)/$(1)/exu_$(3).sdc \
	VIEWS_SIGNOFF=$(VIEWS_SIGNOFF_$(1)) VIEWS_SIGNOFF_RUN=$(call views_signoff_run,$(1)) \
	VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) VIEWS_TIMER_SETTING='$(PNR_SINGLE_INPUTS)' $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_netlist.tcl

# Constraints of the mode $(3) in the revision $(1) from the database folder
# $(2), with the reference of the port delays resolved on the routed layout
# and its parasitics
define mode_views
$(VIEWS_OUT)/$(1)/exu_$(3).sdc: $(2)/final.odb $(2)/final.spef $(call views_sdc,$(1),$(3)) \
		$(FLOW_DIR)/views_resolve_sdc.tcl $(VIEWS_COMMON)
	$$(call view_session,views_resolve_sdc,$(2),$(VIEWS_OUT)/$(1),VIEWS_REVISION=$(1) VIEWS_MODE=$(3) \
		VIEWS_SDC=$(call views_sdc,$(1),$(3)) VIEWS_SDC_HELPER=$(VIEWS_SDC_HELPER),resolve_$(3))
endef

# Views of the revision $(1) from the database folder $(2)
define revision_views
VIEWS_FILES_$(1) = $(addprefix $(VIEWS_OUT)/$(1)/,exu.gds exu.lef $(VIEWS_CORNERS:%=exu_%.lib) exu.v exu.spef \
	$(VIEWS_MODES:%=exu_%.sdc))

# Stop early, with a word on how to get it, where the layout is missing
.PHONY: views-layout-$(1)
views-layout-$(1):
	@test -f $(2)/final.odb || { echo "views: $(1) has no layout $(2)/final.odb; build it first"; exit 1; }

# Copy the layout, the netlist and the parasitics of the flow
$(VIEWS_OUT)/$(1)/exu.gds $(VIEWS_OUT)/$(1)/exu.v $(VIEWS_OUT)/$(1)/exu.spef: $(VIEWS_OUT)/$(1)/exu.%: $(2)/final.%
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "views: $$@"

# Functional constraints of the timing models, from the resolved ones. The
# driving cell is dropped, because the model would count its delay into
# every arc.
$(VIEWS_OUT)/$(1)/exu_func_model.sdc: $(VIEWS_OUT)/$(1)/exu_func.sdc
	@grep -v 'set_driving_cell' $$< > $$@.tmp || { rm -f $$@.tmp; exit 1; }
	@mv $$@.tmp $$@
	@echo "views: $$@ without the $$$$(grep -c set_driving_cell $$<) driving cell line(s) of $$<"

$(VIEWS_OUT)/$(1)/exu.lef: $(2)/final.odb $(FLOW_DIR)/views_abstract.tcl $(VIEWS_COMMON)
	$$(call view_session,views_abstract,$(2),$(VIEWS_OUT)/$(1),,abstract)

# Write each corner's model in a session of its own
$(VIEWS_OUT)/$(1)/exu_%.lib: $(2)/final.odb $(2)/final.spef $(VIEWS_OUT)/$(1)/exu_func_model.sdc $(FLOW_DIR)/views_model.tcl $(VIEWS_COMMON)
	$$(call view_session,views_model,$(2),$(VIEWS_OUT)/$(1),VIEWS_CORNER=$$* VIEWS_SDC=$(VIEWS_OUT)/$(1)/exu_func_model.sdc,model_$$*)

# Read every view back once with the tool that uses it, and compare each
# mode's timing at SS with the sign-off of the same layout
$(VIEWS_OUT)/$(1)/readback.txt: $$(VIEWS_FILES_$(1)) $(wildcard $(FLOW_DIR)/views_read_*.tcl) $(wildcard $(VIEWS_SIGNOFF_$(1)))
	@rm -f $$@.tmp
	@echo "views: reading back the views of $(1)"
	$$(call view_readback,lef,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_lef.tcl,$$(@D)/logs/read_lef.log)
	$$(call view_readback,liberty,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_models.tcl,$$(@D)/logs/read_models.log)
	$$(call view_readback,sdc|netlist|signoff,$$(call views_read_netlist,$(1),$(2),func),$$(@D)/logs/read_func.log)
	$$(call view_readback,sdc|netlist|signoff,$$(call views_read_netlist,$(1),$(2),shift),$$(@D)/logs/read_shift.log)
	$$(call view_readback,gds,$(VIEWS_PYTHON) -c "$$(VIEWS_GDS_READ)" $$(@D)/exu.gds,$$(@D)/logs/read_gds.log)
	@mv $$@.tmp $$@
	@echo "views: $$@"

.PHONY: views-$(1)
views-$(1): views-layout-$(1) $(VIEWS_OUT)/$(1)/readback.txt
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call revision_views,$(revision),$(VIEWS_DB_$(revision)))) \
	$(foreach mode,$(VIEWS_MODES),$(eval $(call mode_views,$(revision),$(VIEWS_DB_$(revision)),$(mode)))))

.PHONY: views
views: $(addprefix views-,$(VIEWS_REVISIONS))
