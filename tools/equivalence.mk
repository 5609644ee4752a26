# Equivalence of each level's netlist with the RTL

# The checker refuses paths through a symbolic link, so work in the real folder.
EQUIV_WORK := $(shell realpath -m $(BUILD))/equiv
EQUIV_BUDGET := 3600
EQUIV_CASE := tests/cases/equiv_one_gate.sed

EQUIV_CLOCKS_urt_port := core_clk rx_clk
EQUIV_CLOCKS_urt_quad := core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
EQUIV_SCAN_OUTPUTS_urt_port := scan_out_core scan_out_rx
EQUIV_SCAN_OUTPUTS_urt_quad := scan_out_core scan_out_rx scan_out_axi

# Let unknowns of the top's RTL take any value
# The only one is the read of flow_sketch's record queue place[read_pointer],
# which is 7 entries deep while the pointer has 8 values; the pointer wraps
# at 6, so the read past the end never happens.
EQUIV_GOLDEN_X_urt_port := free
EQUIV_GOLDEN_X_urt_quad := dont_care

# Libraries as synthesis reads them: the slow corner of every threshold, then the macros
equiv_lib_dir := $(PLATFORM_DIR)/lib/NLDM
equiv_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(equiv_lib_dir)/asap7sc7p5t_$(group))) \
  $(foreach macro,$(MACROS_$(1)),$(equiv_lib_dir)/$(macro).lib)

# Stages that synthesis writes beside its netlist
equiv_stages = $(or $(EQUIV_STAGES_$(1)),$(BUILD)/$(1)/synth_stages)

# The last netlist of a level: final.v, else one written from the latest
# layout database, else the synthesized one. EQUIV_FROM names a stage whose
# database gives the netlist (4_place), and EQUIV_NETLIST a netlist file.
equiv_layout = $(if $(EQUIV_FROM),$(BUILD)/$(1)/$(EQUIV_FROM).odb,$(firstword $(foreach stage,6_route 5_cts 4_place,$(wildcard $(BUILD)/$(1)/$(stage).odb))))
equiv_netlist = $(or $(EQUIV_NETLIST),$(if $(EQUIV_FROM),$(EQUIV_WORK)/$(1)/layout.v),$(wildcard $(BUILD)/$(1)/final.v),$(if $(call equiv_layout,$(1)),$(EQUIV_WORK)/$(1)/layout.v),$(call equiv_synth,$(1)))
equiv_synth = $(or $(EQUIV_SYNTH),$(BUILD)/$(1)/synth.v)
equiv_later = $(filter-out $(abspath $(call equiv_synth,$(1))),$(abspath $(call equiv_netlist,$(1))))

# Copy a netlist without its scan outputs and its cells that have no pins (taps, fill)
# The scan outputs become wires, so that their drivers stay as they are.
equiv_header_program = s{(module\s+\w+\s*\()(.*?)(\)\s*;)}{my ($$head, $$list, $$tail) = ($$1, $$2, $$3); $$head . join(", ", grep { !/^scan_out_/ } split(/[\s,]+/, $$list =~ s/^\s+//r)) . $$tail}se
equiv_line_program = s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out_\w+\s*;)/$$1wire$$2/; $$_ = "" if /^\s*\S+\s+\S+\s*\(\s*\);\s*$$/
equiv_strip = perl -0pe '$(equiv_header_program)' $(1) | perl -pe '$(equiv_line_program)' > $(2)

# Write a job file: $(1) level, $(2) file, $(3) golden, $(4) candidate, $(5) keys of the comparison
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - [$(3)]"; \
	  echo "  - [$(4)]"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(call equiv_libs,$(1)),'$(lib)'))]"; \
	  printf '%s\n' $(5); \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS_$(1)))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: $(basename $(notdir $(2))).json"; \
	  echo "log_file: $(basename $(notdir $(2))).log"; } > $(2)
endef
comma := ,
space := $() $()

# Run one job in the level's folder; only exit 0 passes
define equiv_run
	@echo "equivalence of $(1): $(2) ..."
	@cd $(EQUIV_WORK)/$(1) && eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_WORK)/$(1)/$(2).out | tail -1 | sed 's/.*Verdict/  verdict/'; \
	  echo "  exit $$status, log in $(EQUIV_WORK)/$(1)/$(2).out"; \
	  exit $$status
endef

.PHONY: equiv equiv.urt_port equiv.urt_quad equiv-case

equiv: equiv.urt_port equiv.urt_quad

# Write a level's netlist from its latest layout database in a scratch session
$(foreach level,$(LEVELS),$(EQUIV_WORK)/$(level)/layout.v): $(EQUIV_WORK)/%/layout.v: FORCE
	@mkdir -p $(@D)
	@echo "read_db $(call equiv_layout,$*)" > $(@D)/write_netlist.tcl
	@echo "write_verilog $@" >> $(@D)/write_netlist.tcl
	@echo "netlist of $* from $(call equiv_layout,$*) ..."
	@$(ROUTER) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; false; }

# Prove the netlist against the RTL
# The synthesized netlist is proved against the RTL with synthesis's stages as
# hints, and a later netlist against the synthesized one register by register.
# Either proof alone leaves the later netlist unproved.
# Nothing is built here: a missing netlist or stage folder fails the check.
$(foreach level,$(LEVELS),equiv.$(level)): equiv.%:
	@test -f $(call equiv_synth,$*) || { echo "equivalence of $*: $(call equiv_synth,$*) does not exist"; false; }
	@test -f $(call equiv_stages,$*)/hints.lec || { echo "equivalence of $*: no stages in $(call equiv_stages,$*), run synthesis again"; false; }
	@$(if $(filter $(EQUIV_WORK)/%,$(call equiv_netlist,$*)),$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(filter $(EQUIV_WORK)/%,$(call equiv_netlist,$*)),true)
	@test -f $(call equiv_netlist,$*) || { echo "equivalence of $*: $(call equiv_netlist,$*) does not exist"; false; }
	@rm -rf $(EQUIV_WORK)/$*/in
	@mkdir -p $(EQUIV_WORK)/$*/in
	@echo "reference of $* ..."
	@gatesyn ref --top $* $(addprefix --lib ,$(call equiv_libs,$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS_$*)) --findings $(EQUIV_WORK)/$*/in/findings.txt \
	  -o $(EQUIV_WORK)/$*/in/ref.v $(RTL) > $(EQUIV_WORK)/$*/ref.log 2>&1 || { tail -5 $(EQUIV_WORK)/$*/ref.log; false; }
	@cp -al $(call equiv_stages,$*)/. $(EQUIV_WORK)/$*/in/stages 2>/dev/null || cp -a $(call equiv_stages,$*)/. $(EQUIV_WORK)/$*/in/stages
	@$(call equiv_strip,$(call equiv_synth,$*),$(EQUIV_WORK)/$*/in/synth.v)
	@$(call equiv_job,$*,$(EQUIV_WORK)/$*/rtl.yaml,'in/ref.v'$(comma) 'in/ref.v.boxes','in/synth.v'$(comma) 'in/ref.v.boxes',"mode: replace" "golden_x: $(EQUIV_GOLDEN_X_$*)" "coarse_cells: true" "hints: ['in/stages']")
	$(call equiv_run,$*,rtl)
	@echo "equivalence of $*: $(if $(call equiv_later,$*),$(call equiv_netlist,$*) against the synthesized netlist,the synthesized netlist is the last one)"
	$(if $(call equiv_later,$*),@$(call equiv_strip,$(call equiv_netlist,$*),$(EQUIV_WORK)/$*/in/netlist.v))
	$(if $(call equiv_later,$*),@$(call equiv_job,$*,$(EQUIV_WORK)/$*/netlist.yaml,'in/synth.v'$(comma) 'in/ref.v.boxes','in/netlist.v'$(comma) 'in/ref.v.boxes',"registers: paired"))
	$(if $(call equiv_later,$*),$(call equiv_run,$*,netlist))
	@echo "equivalence of $*: $(call equiv_netlist,$*) equals the RTL"

# Show that the check refuses a synthesized netlist with one gate changed
equiv-case:
	@test -f $(BUILD)/urt_port/synth.v || { echo "$(BUILD)/urt_port/synth.v does not exist"; false; }
	@mkdir -p $(EQUIV_WORK)/case
	@sed -f $(EQUIV_CASE) $(BUILD)/urt_port/synth.v > $(EQUIV_WORK)/case/synth_one_gate.v
	@diff $(BUILD)/urt_port/synth.v $(EQUIV_WORK)/case/synth_one_gate.v | head -4 || true
	@echo "equivalence of urt_port with $(EQUIV_CASE), which must fail ..."
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv.urt_port EQUIV_WORK=$(EQUIV_WORK)/case \
	    EQUIV_SYNTH=$(EQUIV_WORK)/case/synth_one_gate.v EQUIV_NETLIST=$(EQUIV_WORK)/case/synth_one_gate.v \
	    > $(EQUIV_WORK)/case.log 2>&1; then \
	  echo "the equivalence check passed a changed gate"; false; \
	elif grep -q "exit 1," $(EQUIV_WORK)/case.log; then \
	  grep "verdict" $(EQUIV_WORK)/case.log | tail -1; echo "refused as expected"; \
	else \
	  tail -5 $(EQUIV_WORK)/case.log; echo "the check failed without finding the difference"; false; \
	fi
