# Hand-off views, timing reports and the capture table

VIEWS := $(BUILD)/views
REPORTS := $(BUILD)/reports
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
REPORT_VIEWS := urt_port urt_quad flat
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: views views-case reports capture-table capture-table-case

# Routed files of each level
# They are read as files and hashed by content, never reached through the
# stage rules, so that no view or report starts the flow. make gds comes first.
VIEW_INPUTS_urt_port := $(addprefix $(BUILD)/urt_port/,final.odb final.def final.v final.spef final.gds scan_chains.txt)
VIEW_INPUTS_urt_quad := $(addprefix $(BUILD)/urt_quad/,final.odb final.def final.v final.spef final.gds scan_chains.txt) \
  $(BUILD)/urt_port/urt_port.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/urt_port/urt_port_$(corner).lib)

# Hash the routed files into a stamp
define layout_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "$$file is missing: run make gds first"; exit 1; }; done
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: routed files changed"; fi
endef

# Run one views session of level $(1), named $(2), with the settings $(3)
define view_session
	@echo "views of $(1): $(2) ..."
	@mkdir -p $(VIEWS)/$(1)/check
	@$(call stage_env,$(1)) VIEWS_DIR=$(VIEWS)/$(1) $(3) $(ROUTER) flow/views.tcl > $(VIEWS)/$(1)/check/$(2).log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/check/$(2).log; false; }
endef

# Settings of a session that holds level $(1) as one cell, as a chip reads it
cell_env = VIEW_STEP=cell CORNER=SS MACROS= BLOCK_LEFS=$(VIEWS)/$(1)/$(1).lef BLOCK_LIBS=$(VIEWS)/$(1)/$(1)_CORNER.lib

# Views of one level
define level_views
$(VIEWS)/$(1)/layout.hash: FORCE
	$$(call layout_stamp,$(VIEW_INPUTS_$(1)))

VIEW_SOURCES_$(1) := $(VIEWS)/$(1)/layout.hash flow/views.tcl flow/open.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(RX_LANES)

# Copy the database, layout, netlist, wires and scan chains
# The kit's extraction rules hold one process corner, so each corner's SPEF
# is the same extraction.
$(VIEWS)/$(1)/$(1).odb $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).scan_chains.txt \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: $(VIEWS)/$(1)/layout.hash
	@echo "views of $(1): database, GDS, netlist, SPEF and scan chains ..."
	@cp $(BUILD)/$(1)/final.odb $(VIEWS)/$(1)/$(1).odb
	@cp $(BUILD)/$(1)/scan_chains.txt $(VIEWS)/$(1)/$(1).scan_chains.txt
	@cp $(BUILD)/$(1)/final.gds $(VIEWS)/$(1)/$(1).gds
	@cp $(BUILD)/$(1)/final.v $(VIEWS)/$(1)/$(1).v
	@$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/final.spef $(VIEWS)/$(1)/$(1)_$(corner).spef;)

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).pins.txt &: $$(VIEW_SOURCES_$(1))
	$$(call view_session,$(1),lef,VIEW_STEP=lef)

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc): $(VIEWS)/$(1)/$(1).%.sdc: $$(VIEW_SOURCES_$(1))
	$$(call view_session,$(1),sdc_$$*,VIEW_STEP=sdc MODE=$$* CORNERS="$(VIEW_CORNERS)" LAYOUT_COMMIT=$(LAYOUT_COMMIT))

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib): $(VIEWS)/$(1)/$(1)_%.lib: $$(VIEW_SOURCES_$(1))
	$$(call view_session,$(1),liberty_$$*,VIEW_STEP=liberty CORNER=$$*)

# Time the layout's arcs through each Liberty view
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/$(1)_$(corner).arcs.txt): $(VIEWS)/$(1)/check/$(1)_%.arcs.txt: \
    $(VIEWS)/$(1)/$(1)_%.lib $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v
	$$(call view_session,$(1),model_$$*,VIEW_STEP=model CORNER=$$* BLOCK_LEFS=$(VIEWS)/$(1)/$(1).lef BLOCK_LIBS=$(VIEWS)/$(1)/$(1)_CORNER.lib)

# Read each mode's constraints with the level as one cell
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/check/$(1).$(mode).cell.txt): $(VIEWS)/$(1)/check/$(1).%.cell.txt: \
    $(VIEWS)/$(1)/$(1).%.sdc $(VIEWS)/$(1)/$(1)_SS.lib $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v flow/views.tcl
	$$(call view_session,$(1),cell_$$*,$(call cell_env,$(1)) MODE=$$*)
	@cat $$@

VIEW_FILES_$(1) := $(addprefix $(VIEWS)/$(1)/$(1),.odb .gds .v .lef .pins.txt .scan_chains.txt $(foreach mode,$(VIEW_MODES),.$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib))
VIEW_ARCS_$(1) := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/$(1)_$(corner).arcs.txt)
VIEW_CELL_CHECKS_$(1) := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/check/$(1).$(mode).cell.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# Compare the Liberty views with their layouts
$(VIEWS)/arcs.txt: $(foreach level,$(LEVELS),$(VIEW_ARCS_$(level)))
	@cat $^ > $@
	@cat $@

views: $(foreach level,$(LEVELS),$(VIEW_FILES_$(level)) $(VIEW_CELL_CHECKS_$(level))) $(VIEWS)/arcs.txt
	@echo "views in $(VIEWS)/urt_quad and $(VIEWS)/urt_port"

# Show that the cell check refuses a budget against a register inside the level
VIEWS_CASE := $(VIEWS)/urt_port/check/views_reference_pin.sdc

views-case: $(VIEWS)/urt_port/urt_port.func.sdc $(VIEWS)/urt_port/urt_port_SS.lib $(VIEWS)/urt_port/urt_port.lef $(VIEWS)/urt_port/urt_port.v
	@sed -f tests/cases/views_reference_pin.sed $< > $(VIEWS_CASE)
	@if cmp -s $(VIEWS_CASE) $<; then echo "the case changed nothing"; false; fi
	@echo "cell check of $(VIEWS_CASE), which must fail ..."
	@log=$(VIEWS)/urt_port/check/views_reference_pin.log; \
	if $(call stage_env,urt_port) VIEWS_DIR=$(VIEWS)/urt_port $(call cell_env,urt_port) MODE=func CELL_SDC=$(VIEWS_CASE) \
	    $(ROUTER) flow/views.tcl > $$log 2>&1; then \
	  tail -20 $$log; echo "the cell check passed a budget against an inner pin"; false; \
	elif grep -q "not found" $$log && grep -q "naming an object inside the level: [1-9]" $$log; then \
	  grep "not found\|inside the level\|FAIL" $$log; echo "refused as expected"; \
	else \
	  tail -20 $$log; echo "the cell check failed, but not on the inner pin"; false; \
	fi

# Timing reports, one session for each view, mode and corner
# make -j3 reports runs three sessions side by side.
REPORT_FILES := $(foreach view,$(REPORT_VIEWS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/$(view)_$(mode)_$(corner).txt)))
REPORT_INPUTS := $(VIEWS)/urt_port/layout.hash $(VIEWS)/urt_quad/layout.hash flow/reports.tcl flow/check_report.py flow/open.tcl \
  $(wildcard constraints/*.sdc)

report_env_urt_port = $(call stage_env,urt_port)
report_env_urt_quad = $(call stage_env,urt_quad)
report_env_flat = LEVEL=urt_quad BUILD_DIR=$(REPORTS) MACROS="$(sort $(MACROS_urt_port) $(MACROS_urt_quad))" BLOCK_LEFS= BLOCK_LIBS= \
  QUAD_DIR=$(BUILD)/urt_quad PORT_DIR=$(BUILD)/urt_port

# Run the report session of view $(1) in mode $(2) at corner $(3)
# A report is kept only when its session ends and every section is there.
define report_session
	@mkdir -p $(REPORTS)
	@echo "report of $(1) in $(2) mode at $(3) ..."
	@rm -f $@ $@.failed
	@env $(report_env_$(1)) REPORT_VIEW=$(1) MODE=$(2) CORNER=$(3) REPORTS=$(REPORTS) $(ROUTER) flow/reports.tcl \
	  > $(REPORTS)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(REPORTS)/$(1)_$(2)_$(3).log; [ ! -f $@ ] || mv $@ $@.failed; exit 1; }
	@python3 flow/check_report.py $@ || { mv $@ $@.failed; exit 1; }
endef

define view_reports
$(filter $(REPORTS)/$(1)_%,$(REPORT_FILES)): $(REPORTS)/$(1)_%.txt: $(REPORT_INPUTS)
	$$(call report_session,$(1),$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)))
endef

$(foreach view,$(REPORT_VIEWS),$(eval $(call view_reports,$(view))))

# Gather the summaries and name the groups with failing endpoints
$(REPORTS)/summary.txt: $(REPORT_FILES)
	@for report in $^; do sed -n '/^== summary/,/^== setup/p' $$report | grep -v '^== setup'; echo; done > $@
	@awk '/^== summary/ { name = $$0; sub(/^== summary of /, "", name) } \
	  NF == 5 && $$5 ~ /^[0-9]+$$/ && $$5 > 0 { print name ": " $$0; count++ } \
	  END { print count + 0 " groups with failing endpoints in " FILENAME }' $@

reports: $(REPORTS)/summary.txt

# Capture margin of each port from flat timing, as a table in doc/capture.rst
# LAYOUT_COMMIT names the commit whose layouts are in $(BUILD).
CAPTURE_REPORTS := $(REPORTS)/capture

capture-table: $(VIEWS)/urt_port/layout.hash $(VIEWS)/urt_quad/layout.hash
	@mkdir -p $(CAPTURE_REPORTS); failed=0; \
	for corner in SS FF; do \
	  echo "capture margin of the flat view at $$corner ..."; \
	  env $(check_env) CHECK_REPORTS=$(CAPTURE_REPORTS) VIEW=flat CORNER=$$corner timeout $(CHECK_TIMEOUT) $(ROUTER) checks/capture_margin.tcl \
	    > $(CAPTURE_REPORTS)/capture_flat_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  cat $(CAPTURE_REPORTS)/capture_flat_$${corner}_summary.txt 2>/dev/null || tail -20 $(CAPTURE_REPORTS)/capture_flat_$$corner.log; \
	done; \
	python3 checks/capture_table.py --commit "$(LAYOUT_COMMIT)" --reports $(CAPTURE_REPORTS) --out doc/capture.rst || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

# Show that the script and the table refuse a late lane read flat
capture-table-case:
	$(call check_case,tests/cases/capture_late_lane_flat.sdc,$(check_env) VIEW=flat CORNER=SS CHECK_SDC=tests/cases/capture_late_lane_flat.sdc,checks/capture_margin.tcl,^lane rx_data2\[7\] rise: .*outside the window)
	@echo "capture table of the late lane, which must fail ..."
	@if python3 checks/capture_table.py --commit case --corners SS --reports $(CASE_REPORTS) --out $(CASE_REPORTS)/capture.rst \
	    > $(CASE_REPORTS)/capture_table.log; then \
	  cat $(CASE_REPORTS)/capture_table.log; echo "the table passed a late lane"; false; \
	elif grep -q "port 2 rise at SS: window missed, setup .* (rx_data2\[7\])" $(CASE_REPORTS)/capture_table.log; then \
	  grep "port 2" $(CASE_REPORTS)/capture_table.log; echo "refused as expected"; \
	else \
	  cat $(CASE_REPORTS)/capture_table.log; echo "the table failed, but not on rx_data2[7]"; false; \
	fi
