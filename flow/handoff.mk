# Hand-off views

VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

.PHONY: views

# Routed files of each level
# They are read as files and hashed by content, never reached through the
# stage rules, so that no view starts the flow. make gds comes first.
VIEW_INPUTS_urt_port := $(addprefix $(BUILD)/urt_port/,final.odb final.def final.v final.spef final.gds)
VIEW_INPUTS_urt_quad := $(addprefix $(BUILD)/urt_quad/,final.odb final.def final.v final.spef final.gds) \
  $(BUILD)/urt_port/urt_port.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/urt_port/urt_port_$(corner).lib)

# Hash the routed files and the scripts into a stamp
define view_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: run make gds first"; exit 1; }; done
	@{ sha256sum $(1) $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: routed files or scripts changed"; fi
endef

# Run one views session of level $(1), named $(2), with the settings $(3)
define view_session
	@echo "views of $(1): $(2) ..."
	@mkdir -p $(VIEWS)/$(1)/check
	@$(call stage_env,$(1)) VIEWS_DIR=$(VIEWS)/$(1) $(3) $(ROUTER) flow/views.tcl > $(VIEWS)/$(1)/check/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/check/$(2).log; false; }
endef

# Views of one level
define level_views
$(VIEWS)/$(1)/inputs.hash: flow/views.tcl flow/open.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(RX_LANES) FORCE
	$$(call view_stamp,$(VIEW_INPUTS_$(1)))

# Copy the database, layout, netlist and wires
# The kit's extraction rules hold one process corner, so each corner's SPEF
# is the same extraction.
$(VIEWS)/$(1)/$(1).odb $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: $(VIEWS)/$(1)/inputs.hash
	@echo "views of $(1): database, GDS, netlist and SPEF ..."
	@cp $(BUILD)/$(1)/final.odb $(VIEWS)/$(1)/$(1).odb
	@cp $(BUILD)/$(1)/final.gds $(VIEWS)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/final.v $(VIEWS)/$(1)/$(1).v
	@$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/final.spef $(VIEWS)/$(1)/$(1)_$(corner).spef;)

$(VIEWS)/$(1)/$(1).lef: $(VIEWS)/$(1)/inputs.hash
	$$(call view_session,$(1),lef,VIEW_STEP=lef)

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc): $(VIEWS)/$(1)/$(1).%.sdc: $(VIEWS)/$(1)/inputs.hash
	$$(call view_session,$(1),sdc_$$*,VIEW_STEP=sdc MODE=$$* CORNER=SS)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib): $(VIEWS)/$(1)/$(1)_%.lib: $(VIEWS)/$(1)/inputs.hash
	$$(call view_session,$(1),liberty_$$*,VIEW_STEP=liberty CORNER=$$*)

# Time the layout's arcs through each Liberty view
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/$(1)_$(corner).arcs.txt): $(VIEWS)/$(1)/check/$(1)_%.arcs.txt: \
    $(VIEWS)/$(1)/$(1)_%.lib $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v
	$$(call view_session,$(1),model_$$*,VIEW_STEP=model CORNER=$$* BLOCK_LEFS=$(VIEWS)/$(1)/$(1).lef BLOCK_LIBS=$(VIEWS)/$(1)/$(1)_CORNER.lib)

VIEW_FILES_$(1) := $(addprefix $(VIEWS)/$(1)/$(1),.odb .gds .v .lef $(foreach mode,$(VIEW_MODES),.$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))
VIEW_ARCS_$(1) := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/$(1)_$(corner).arcs.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# Compare the Liberty views with their layouts
$(VIEWS)/arcs.txt: $(foreach level,$(LEVELS),$(VIEW_ARCS_$(level)))
	@cat $^ > $@
	@cat $@

views: $(foreach level,$(LEVELS),$(VIEW_FILES_$(level))) $(VIEWS)/arcs.txt
	@echo "views in $(VIEWS)/urt_quad and $(VIEWS)/urt_port"
