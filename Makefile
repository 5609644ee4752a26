# abbeville-urt build

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWER := openroad -exit
OPENROAD := openroad -no_init -no_splash -exit
GDS_MERGE := klayout -zz
BUILD := build
LEVELS := urt_port urt_quad
STAGES := synth floorplan grid scan place cts route eco final gds

include tools/tools.mk
include model/model.mk

export THREADS PLATFORM_DIR REPAIR_OPTIONS OPENROAD

# Design sources
RTL := rtl/urt_pkg.sv $(sort $(wildcard rtl/wrap/*.sv)) $(filter-out rtl/urt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RX_LANES := constraints/rx_lanes.sdc

# Level settings
MACROS_urt_port := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
BLACKBOXES_urt_port :=
BLOCK_LEFS_urt_port :=
BLOCK_LIBS_urt_port :=
TOP_LAYER_urt_port := M6
PLACE_DENSITY_urt_port := 0.70

MACROS_urt_quad := fakeram_256x128
BLACKBOXES_urt_quad := urt_port
BLOCK_LEFS_urt_quad := $(BUILD)/urt_port/urt_port.lef
BLOCK_LIBS_urt_quad := $(BUILD)/urt_port/urt_port_CORNER.lib
TOP_LAYER_urt_quad := M7
# The west leg's logic packs to 0.80. Looser packing spreads its nets: at 0.70,
# 4,467 of them broke the transition limit at placement against 4,317.
PLACE_DENSITY_urt_quad := 0.80

# Environment of one stage of level $(1)
# A block's timing view is named with CORNER, which each session replaces by
# the corner that it reads.
stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTER_SETTINGS=$(ROUTER_SETTINGS_$(1)) SDC=constraints/$(1).func.sdc \
  MACROS="$(MACROS_$(1))" BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
  TOP_LAYER=$(TOP_LAYER_$(1)) PLACE_DENSITY=$(PLACE_DENSITY_$(1))

# Hash the files and words of a stage into its stamp
# The stamp is rewritten only when the hash changes, so a stage reruns when the
# content of its inputs changes and never for their dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a stage with its log
define run
	@echo "$(2) $(1) ..."
	@$(call stage_env,$(1)) $(3) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; false; }
endef

.PHONY: all ci signoff bench-cases bumps-current bumps-current-case synth floorplan grid scan place views images check $(addprefix check.,$(LEVELS)) check-cases clean FORCE

# Keep every built file, also those that only lead to another
.SECONDARY:

all: place

# Stages of both levels
$(STAGES): %: urt_port.% urt_quad.%
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.png)

# Stages of one level
$(foreach level,$(LEVELS),$(eval $(level).synth: $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval $(level).floorplan: $(BUILD)/$(level)/1_floorplan.def))
$(foreach level,$(LEVELS),$(eval $(level).grid: $(BUILD)/$(level)/2_grid.def))
$(foreach level,$(LEVELS),$(eval $(level).scan: $(BUILD)/$(level)/3_scan.def))
$(foreach level,$(LEVELS),$(eval $(level).place: $(BUILD)/$(level)/4_place.def))
$(foreach level,$(LEVELS),$(eval $(level).cts: $(BUILD)/$(level)/5_cts.def))
$(foreach level,$(LEVELS),$(eval $(level).route: $(BUILD)/$(level)/6_route.def))
$(foreach level,$(LEVELS),$(eval $(level).eco: $(BUILD)/$(level)/7_eco.def))
$(foreach level,$(LEVELS),$(eval $(level).final: $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval $(level).gds: $(BUILD)/$(level)/final.gds))
.PHONY: $(foreach level,$(LEVELS),$(addprefix $(level).,$(STAGES)))

# Synthesis
$(BUILD)/%/synth.hash: $(RTL) constraints/%.func.sdc $(RX_LANES) tools/synth.tcl FORCE
	$(call stamp,$(MACROS_$*) $(BLACKBOXES_$*) $(or $(SYNTH_EFFORT_$*),$(SYNTH_EFFORT)))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@echo "synthesis $* ..."
	@SYNTH_TOP=$* SYNTH_RTL="$(RTL)" SYNTH_SDC=constraints/$*.func.sdc SYNTH_NETLIST=$@ \
	  SYNTH_REPORTS=$(BUILD)/$*/synth SYNTH_MACROS="$(MACROS_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	  SYNTH_EFFORT=$(or $(SYNTH_EFFORT_$*),$(SYNTH_EFFORT)) $(SYNTHESIS) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; false; }
	@grep -h "^cells\|^registers\|^area" $(BUILD)/$*/synth/results.txt

# Floorplan: outline, macros, keep-outs and pins
$(BUILD)/%/1_floorplan.hash: $(BUILD)/%/synth.v flow/open.tcl flow/%.floorplan.tcl constraints/%.func.sdc $(RX_LANES) FORCE
	$(call stamp,$(MACROS_$*))

$(BUILD)/urt_quad/1_floorplan.hash: $(BUILD)/urt_port/urt_port.lef $(BUILD)/urt_port/urt_port_SS.lib

$(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.hash
	$(call run,$*,1_floorplan,$(ROUTER) flow/$*.floorplan.tcl)

# Taps and power grid
$(BUILD)/%/2_grid.hash: $(BUILD)/%/1_floorplan.def flow/open.tcl flow/%.grid.tcl FORCE
	$(call stamp,)

$(BUILD)/urt_quad/2_grid.hash: $(BUILD)/urt_port/urt_port.lef $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/2_grid.def: $(BUILD)/%/2_grid.hash
	$(call run,$*,2_grid,$(ROUTER) flow/$*.grid.tcl)

# Scan flop swap
$(BUILD)/%/3_scan.hash: $(BUILD)/%/2_grid.def flow/open.tcl flow/scan_swap.tcl FORCE
	$(call stamp,)

$(BUILD)/urt_quad/3_scan.hash: $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/3_scan.def: $(BUILD)/%/3_scan.hash
	$(call run,$*,3_scan,$(ROUTER) flow/scan_swap.tcl)

# Placement, repair and the timing report
$(BUILD)/%/4_place.hash: $(BUILD)/%/3_scan.def flow/open.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl constraints/%.func.sdc $(RX_LANES) $(REPAIR_OPTIONS) FORCE
	$(call stamp,$(TOP_LAYER_$*) $(PLACE_DENSITY_$*))

$(BUILD)/urt_quad/4_place.hash: $(BUILD)/urt_port/urt_port_SS.lib flow/lane_buffers.tcl flow/urt_quad.regions.tcl $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/urt_port/4_place.hash: flow/urt_port.write_data.tcl

$(BUILD)/%/4_place.def: $(BUILD)/%/4_place.hash
	$(call run,$*,4_place,$(ROUTER) flow/place.tcl)
	@cat $(BUILD)/$*/reports/4_place/timing_summary.txt

# Clock trees, with hold repaired at the slow and fast corners
$(BUILD)/%/5_cts.hash: $(BUILD)/%/4_place.def flow/open.tcl flow/cts.tcl flow/rx_branch.tcl flow/clock_balance.tcl flow/report_timing.tcl constraints/%.func.sdc $(RX_LANES) $(REPAIR_OPTIONS) FORCE
	$(call stamp,$(TOP_LAYER_$*))

$(BUILD)/urt_quad/5_cts.hash: $(BUILD)/urt_port/urt_port_FF.lib $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/5_cts.def: $(BUILD)/%/5_cts.hash
	$(call run,$*,5_cts,CORNERS="SS FF" $(ROUTER) flow/cts.tcl)
	@cat $(BUILD)/$*/reports/5_cts/timing_summary.txt

# Global route, repair on its wires, antennas, detailed route and fill
$(BUILD)/%/6_route.hash: $(BUILD)/%/5_cts.def flow/open.tcl flow/route.tcl constraints/%.func.sdc $(RX_LANES) $(REPAIR_OPTIONS) FORCE
	$(call stamp,$(TOP_LAYER_$*))

$(BUILD)/urt_quad/6_route.hash: $(BUILD)/urt_port/urt_port_SS.lib $(BUILD)/urt_port/urt_port_FF.lib $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/6_route.def: $(BUILD)/%/6_route.hash
	$(call run,$*,6_route,CORNERS="SS FF" $(ROUTER) flow/route.tcl)
	@grep -h "violations\|overflow" $(BUILD)/$*/6_route.log | tail -4

# Timing repair on the routed layout, with the changed nets routed again
$(BUILD)/%/7_eco.hash: $(BUILD)/%/6_route.def flow/open.tcl flow/eco.tcl flow/clock_balance.tcl flow/extract.tcl constraints/%.func.sdc $(RX_LANES) $(REPAIR_OPTIONS) FORCE
	$(call stamp,$(TOP_LAYER_$*))

$(BUILD)/urt_quad/7_eco.hash: $(BUILD)/urt_port/urt_port_SS.lib $(BUILD)/urt_port/urt_port_FF.lib $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/7_eco.def: $(BUILD)/%/7_eco.hash
	$(call run,$*,7_eco,CORNERS="SS FF" $(ROUTER) flow/eco.tcl)

# Extraction, reports on the routed wires, netlist and DEF
$(BUILD)/%/final.hash: $(BUILD)/%/7_eco.def flow/open.tcl flow/final.tcl flow/final_sta.tcl flow/report_timing.tcl flow/extract.tcl constraints/%.func.sdc $(RX_LANES) $(REPAIR_OPTIONS) FORCE
	$(call stamp,)

$(BUILD)/urt_quad/final.hash: $(BUILD)/urt_port/urt_port_SS.lib $(BUILD)/urt_port/urt_port_FF.lib $(ROUTER_SETTINGS_urt_quad)

$(BUILD)/%/final.def: $(BUILD)/%/final.hash
	$(call run,$*,final,CORNERS="SS FF" $(ROUTER) flow/final.tcl)
	@cat $(BUILD)/$*/reports/final/timing_summary.txt

# Stream out with the cells' drawings
# The memories have LEF views only, so their cells may stay empty.
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
BLOCK_GDS_urt_quad := $(BUILD)/urt_port/final.gds

$(BUILD)/urt_quad/final.gds: $(BLOCK_GDS_urt_quad)

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/merge_gds.py
	@echo "gds $* ..."
	@$(GDS_MERGE) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd top=$* \
	  -rd lefs="$(KIT_LEFS) $(foreach macro,$(MACROS_$*),$(PLATFORM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS_$*)" \
	  -rd gds="$(KIT_GDS) $(BLOCK_GDS_$*)" -rd empty='fake.*' -rd out=$@ \
	  -r flow/merge_gds.py > $(BUILD)/$*/gds.log 2>&1 || { tail -20 $(BUILD)/$*/gds.log; false; }
	@tail -1 $(BUILD)/$*/gds.log

# Partition views for the top, one session a corner
$(BUILD)/urt_port/views.hash: $(BUILD)/urt_port/final.def flow/open.tcl flow/abstract.tcl constraints/urt_port.func.sdc $(RX_LANES) FORCE
	$(call stamp,)

$(BUILD)/urt_port/urt_port.lef $(foreach corner,SS TT FF,$(BUILD)/urt_port/urt_port_$(corner).lib) &: $(BUILD)/urt_port/views.hash
	$(call run,urt_port,views_SS,CORNER=SS $(ROUTER) flow/abstract.tcl)
	$(call run,urt_port,views_TT,CORNER=TT $(ROUTER) flow/abstract.tcl)
	$(call run,urt_port,views_FF,CORNER=FF $(ROUTER) flow/abstract.tcl)

# Pictures of the routed levels
$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/image.tcl
	$(call run,$*,image,IMAGE_STAGE=final IMAGE=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(VIEWER) flow/image.tcl)

# Floorplan and scan checks of the placed levels
check: $(addprefix check.,$(LEVELS))

$(addprefix check.,$(LEVELS)): check.%: $(BUILD)/%/4_place.def flow/check_floorplan.tcl
	@$(call stage_env,$*) CHECK_DEF=$< CHECK_STAGE=place $(VIEWER) flow/check_floorplan.tcl

# Show that the check refuses a fragment buffer bank turned to R0
check-cases: $(BUILD)/urt_quad/4_place.def
	@echo "check of tests/cases/urt_port_frag_buffer_r0.def, which must fail ..."
	@if $(call stage_env,urt_port) CHECK_DEF=tests/cases/urt_port_frag_buffer_r0.def CHECK_STAGE=floorplan \
	    $(VIEWER) flow/check_floorplan.tcl > $(BUILD)/check_cases.log 2>&1; then \
	  echo "the check passed a bad floorplan"; false; \
	else \
	  grep "FAIL" $(BUILD)/check_cases.log; echo "refused as expected"; \
	fi
	@echo "check of the top with tests/cases/check_lane_buffer_moved.sed, which must fail ..."
	@sed -f tests/cases/check_lane_buffer_moved.sed $(BUILD)/urt_quad/4_place.def > $(BUILD)/check_lane_case.def
	@if cmp -s $(BUILD)/check_lane_case.def $(BUILD)/urt_quad/4_place.def; then \
	  echo "the case changed nothing"; false; \
	fi
	@if $(call stage_env,urt_quad) CHECK_DEF=$(BUILD)/check_lane_case.def CHECK_STAGE=place \
	    $(VIEWER) flow/check_floorplan.tcl > $(BUILD)/check_lane_case.log 2>&1; then \
	  echo "the check passed a moved lane buffer"; false; \
	else \
	  grep "FAIL" $(BUILD)/check_lane_case.log; echo "refused as expected"; \
	fi

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# Landing checks: function at both levels, the flow, floorplan checks, early sign-off
ci:
	scripts/ci.sh

# Show that the testbench refuses the bad designs of tests/cases
bench-cases:
	scripts/bench_cases.sh

# Full sign-off of both levels with the project's own checks
signoff:
	scripts/signoff.sh

# Small README pictures, drawn from the routed levels
doc/images/%_final.png: $(BUILD)/%/final.png
	magick $< -resize $(if $(findstring quad,$*),900,420)x -colors 64 $@

# Scan shift simulation of both levels
include tools/scan_shift.mk

# Timing checks across the levels
CHECK_SPEF := final.spef
include checks/checks.mk

# Hand-off views, timing reports and the capture table
include flow/handoff.mk

# Project checks of the layout targets and of the IR drop over both levels
include tools/reset_check.mk
include tools/equivalence.mk
include tools/lane_dead.mk

TARGET_LOGS := $(BUILD)/targets

# Latest layout of a level
latest_def = $(lastword $(wildcard $(foreach stage,4_place 5_cts 6_route 7_eco final,$(BUILD)/$(1)/$(stage).def)))

.PHONY: targets $(addprefix targets.,$(LEVELS)) targets-cases ir-sum ir-cases

targets: $(addprefix targets.,$(LEVELS))

$(addprefix targets.,$(LEVELS)): targets.%:
	@mkdir -p $(TARGET_LOGS)
	@$(call stage_env,$*) CHECK_DEF=$(call latest_def,$*) $(ROUTER) checks/layout_targets.tcl > $(TARGET_LOGS)/$*.log 2>&1; \
	  status=$$?; sed -n '/targets of/,$$p' $(TARGET_LOGS)/$*.log; grep -m 3 -i "error" $(TARGET_LOGS)/$*.log; exit $$status

# Show that the targets refuse a sparse partition with SLVT cells and a wide channel
targets-cases:
	@mkdir -p $(TARGET_LOGS)
	@echo "targets of tests/cases/layout_urt_port_sparse_slvt.def, which must fail ..."
	@if $(call stage_env,urt_port) CHECK_DEF=tests/cases/layout_urt_port_sparse_slvt.def $(ROUTER) checks/layout_targets.tcl \
	    > $(TARGET_LOGS)/cases.log 2>&1; then echo "the targets passed a bad partition"; false; \
	  else grep "FAIL" $(TARGET_LOGS)/cases.log; echo "refused as expected"; fi
	@echo "targets of tests/cases/layout_urt_quad_wide_channel.def, which must fail ..."
	@if $(call stage_env,urt_quad) CHECK_DEF=tests/cases/layout_urt_quad_wide_channel.def $(ROUTER) checks/layout_targets.tcl \
	    > $(TARGET_LOGS)/cases.log 2>&1; then echo "the targets passed a bad top"; false; \
	  else grep "FAIL" $(TARGET_LOGS)/cases.log; echo "refused as expected"; fi

SIGNOFF_OUT ?= $(BUILD)/signoff

ir-sum:
	@python3 checks/ir_sum.py $(SIGNOFF_OUT)/urt_port/report.json $(SIGNOFF_OUT)/urt_quad/report.json

# Show that the sum refuses a drop over the limit, a check that did not run and a missing rail
ir-cases:
	@python3 checks/ir_sum.py tests/cases/ir_urt_port.json tests/cases/ir_urt_quad.json
	@for case in over not_run no_vss; do \
	  echo "IR sum with tests/cases/ir_urt_quad_$$case.json, which must fail ..."; \
	  if python3 checks/ir_sum.py tests/cases/ir_urt_port.json tests/cases/ir_urt_quad_$$case.json; then \
	    echo "the IR sum passed a bad report"; exit 1; \
	  fi; \
	done
	@echo "refused as expected"

# Hold the committed bump points to the routed top
# The sign-off's IR analysis reads signoff/urt_quad.bumps.toml, which
# scripts/bumps.py writes from the routed top, so a new outline needs it again.
BUMPS_COMMITTED ?= signoff/urt_quad.bumps.toml

bumps-current: $(BUILD)/urt_quad/final.def
	@python3 scripts/bumps.py $(BUILD)/urt_quad/final.def $(BUILD)/urt_quad/bumps.toml
	@sed -i 's|^# Generated by scripts/bumps.py from .*|# Generated by scripts/bumps.py from build/urt_quad/final.def; do not edit.|' $(BUILD)/urt_quad/bumps.toml
	@if cmp -s $(BUILD)/urt_quad/bumps.toml $(BUMPS_COMMITTED); then \
	  echo "bumps: $(BUMPS_COMMITTED) matches the routed top"; \
	else \
	  echo "bumps: $(BUMPS_COMMITTED) differs from scripts/bumps.py on the routed top"; false; \
	fi

# Show that the comparison refuses the bumps of an earlier outline
bumps-current-case: $(BUILD)/urt_quad/final.def
	@echo "bumps with tests/cases/bumps_stale.toml, which must fail ..."
	@if $(MAKE) --no-print-directory bumps-current BUMPS_COMMITTED=tests/cases/bumps_stale.toml > /dev/null 2>&1; then \
	  echo "the comparison passed the bumps of another outline"; false; \
	else \
	  echo "refused as expected"; \
	fi

# Cells of both levels by class and by the stage that added them
CELL_BUILD ?= $(BUILD)

.PHONY: cell-classes cell-limits cell-classes-cases

cell-classes:
	@python3 scripts/cell_classes.py $(foreach level,$(LEVELS),$(CELL_BUILD)/$(level))

# Hold the top's placed cells to their limit
# This runs apart from the count, so that a cell in no class is never taken
# for the listed miss of the limit.
cell-limits:
	@python3 scripts/cell_classes.py --limits $(foreach level,$(LEVELS),$(CELL_BUILD)/$(level))

# Show that the count refuses a cell that no class takes and a top over its limit
# The crowded top is written by its case script, because 45,000 cells in
# every stage's layout are too large to keep in the repository.
CELL_CASES ?= $(BUILD)/cell_cases

cell-classes-cases:
	@echo "cell classes of tests/cases/cell_classes_stray, which must fail ..."
	@if python3 scripts/cell_classes.py tests/cases/cell_classes_stray; then \
	  echo "the count passed a layout with a stray cell"; false; \
	else echo "refused as expected"; fi
	@python3 tests/cases/cell_classes_crowded.py $(CELL_CASES)
	@echo "cell classes of the crowded top, which must fail ..."
	@log=$(CELL_CASES)/crowded.log; \
	if python3 scripts/cell_classes.py --limits $(CELL_CASES)/urt_quad > $$log; then \
	  tail -3 $$log; echo "the count passed a top over its limit"; false; \
	elif grep "without taps and end caps, limit .*: FAIL" $$log; then \
	  echo "refused as expected"; \
	else tail -3 $$log; echo "the count failed, but not on the limit"; false; fi

# Power of the top by the classes of its cells, from the sign-off's power table
.PHONY: power-classes power-classes-cases

power-classes:
	@python3 scripts/power_classes.py $(CELL_BUILD)/urt_quad $(CELL_BUILD)/signoff/urt_quad/power/instances.tsv \
	  --estimates signoff/urt_quad.toml --partition-report $(CELL_BUILD)/signoff/urt_port/report.json

# Show that the sum refuses an instance that the layout does not hold
power-classes-cases:
	@mkdir -p $(CELL_CASES)
	@echo "power classes of tests/cases/power_classes_stray, which must fail ..."
	@log=$(CELL_CASES)/power_stray.log; \
	if python3 scripts/power_classes.py tests/cases/power_classes_stray tests/cases/power_classes_stray/instances.tsv > $$log; then \
	  tail -3 $$log; echo "the sum passed a table with a stray instance"; false; \
	elif grep "fall in no class: spare_buffer2" $$log; then \
	  echo "refused as expected"; \
	else tail -3 $$log; echo "the sum failed, but not on the stray instance"; false; fi

# The flow's final report against the sign-off's on worst setup and hold
.PHONY: flow-gap flow-gap-case

flow-gap:
	@python3 scripts/flow_gap.py urt_port $(BUILD)/urt_port $(SIGNOFF_OUT)/urt_port
	@python3 scripts/flow_gap.py urt_quad $(BUILD)/urt_quad $(SIGNOFF_OUT)/urt_quad --margin-limit 5

# Show that the comparison refuses a top whose setup reads 3 ps apart
flow-gap-case:
	@mkdir -p $(CELL_CASES)
	@echo "flow gap of tests/cases/flow_gap_wide, which must fail ..."
	@log=$(CELL_CASES)/flow_gap_wide.log; case=tests/cases/flow_gap_wide; \
	if python3 scripts/flow_gap.py case $$case/layout $$case/signoff --margin-limit 5 > $$log; then \
	  cat $$log; echo "the comparison passed a 3 ps gap"; false; \
	elif grep "setup worst .* FAIL" $$log; then \
	  echo "refused as expected"; \
	else cat $$log; echo "the comparison failed, but not on the gap"; false; fi
