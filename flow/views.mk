# Hand-off views of exu

VIEWS_REVISIONS ?= base eco
VIEWS_DB_base = $(BUILD)/flow
VIEWS_DB_eco = $(BUILD)/eco/flow
VIEWS_OUT = $(BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_COMMON = $(FLOW_DIR)/config.tcl $(FLOW_DIR)/views.tcl

# Functional constraints of the timing models. The driving cell is dropped,
# because the model would count its delay into every arc.
VIEWS_MODEL_SDC = $(VIEWS_OUT)/exu_func_model.sdc

$(VIEWS_MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v 'set_driving_cell' $< > $@.tmp || { rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@echo "views: $@ without the $$(grep -c set_driving_cell $<) driving cell line(s) of $<"

# Run the view script $(1) on the database folder $(2) into the folder $(3),
# with the settings $(4) and the log $(5)
define view_session
	@mkdir -p $(3)/logs
	@VIEWS_DB=$(2) VIEWS_OUT=$(3) $(4) $(PNR) $(PNR_FLAGS) -log $(3)/logs/$(5).log $(FLOW_DIR)/$(1).tcl > /dev/null \
		|| { grep -E '^FAIL|ERROR|Error' $(3)/logs/$(5).log | tail -20; exit 1; }
	@grep -E '^views' $(3)/logs/$(5).log || true
endef

# Run the read-back command $(2) with the log $(3), and add the command and
# its result, the lines that begin with $(1), to the record $@.tmp
define view_readback
	@echo '$$ $(subst ','\'',$(2))' >> $@.tmp
	@$(2) > $(3) 2>&1 || { grep -E '^FAIL|ERROR|Error' $(3) | tail -20; tail -3 $(3); exit 1; }
	@grep -E '^$(1):' $(3) | tee -a $@.tmp
endef

# Open the GDS and check that it has the one top cell exu
VIEWS_GDS_READ = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	top = layout.top_cell(); box = top.dbbox(); \
	print('gds: top cell %s, %.3f x %.3f um, %d cells, %d layers' % (top.name, box.width(), box.height(), layout.cells(), layout.layers())); \
	sys.exit(0 if top.name == 'exu' else 'top cell ' + top.name)

# Views of the revision $(1) from the database folder $(2)
define revision_views
VIEWS_FILES_$(1) = $(addprefix $(VIEWS_OUT)/$(1)/,exu.gds exu.lef $(VIEWS_CORNERS:%=exu_%.lib) exu.v exu.spef \
	exu_func.sdc exu_shift.sdc)

# Copy the layout, the netlist and the parasitics of the flow
$(VIEWS_OUT)/$(1)/exu.gds $(VIEWS_OUT)/$(1)/exu.v $(VIEWS_OUT)/$(1)/exu.spef: $(VIEWS_OUT)/$(1)/exu.%: $(2)/final.%
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "views: $$@"

# Copy the constraints of each mode
$(VIEWS_OUT)/$(1)/exu_func.sdc $(VIEWS_OUT)/$(1)/exu_shift.sdc: $(VIEWS_OUT)/$(1)/%: constraints/%
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "views: $$@"

$(VIEWS_OUT)/$(1)/exu.lef: $(2)/final.odb $(FLOW_DIR)/views_abstract.tcl $(VIEWS_COMMON)
	$$(call view_session,views_abstract,$(2),$(VIEWS_OUT)/$(1),,abstract)

# Write each corner's model in a session of its own
$(VIEWS_OUT)/$(1)/exu_%.lib: $(2)/final.odb $(2)/final.spef $(VIEWS_MODEL_SDC) $(FLOW_DIR)/views_model.tcl $(VIEWS_COMMON)
	$$(call view_session,views_model,$(2),$(VIEWS_OUT)/$(1),VIEWS_CORNER=$$* VIEWS_SDC=$(VIEWS_MODEL_SDC),model_$$*)

# Read every view back once with the tool that uses it
$(VIEWS_OUT)/$(1)/readback.txt: $$(VIEWS_FILES_$(1)) $(wildcard $(FLOW_DIR)/views_read_*.tcl)
	@rm -f $$@.tmp
	@echo "views: reading back the views of $(1)"
	$$(call view_readback,lef,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_lef.tcl,$$(@D)/logs/read_lef.log)
	$$(call view_readback,liberty,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_models.tcl,$$(@D)/logs/read_models.log)
	$$(call view_readback,netlist,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) VIEWS_SDC=$$(@D)/exu_func.sdc $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_netlist.tcl,$$(@D)/logs/read_func.log)
	$$(call view_readback,netlist,VIEWS_DB=$(2) VIEWS_OUT=$$(@D) VIEWS_SDC=$$(@D)/exu_shift.sdc $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/views_read_netlist.tcl,$$(@D)/logs/read_shift.log)
	$$(call view_readback,gds,$(VIEWS_PYTHON) -c "$$(VIEWS_GDS_READ)" $$(@D)/exu.gds,$$(@D)/logs/read_gds.log)
	@mv $$@.tmp $$@
	@echo "views: $$@"

.PHONY: views-$(1)
views-$(1): $(VIEWS_OUT)/$(1)/readback.txt
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call revision_views,$(revision),$(VIEWS_DB_$(revision)))))

.PHONY: views
views: $(addprefix views-,$(VIEWS_REVISIONS))
