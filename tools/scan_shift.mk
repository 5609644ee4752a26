# Scan shift simulation

# Run the netlist without delays
# The placed netlist has no clock tree yet, so the shift checks function and
# order alone, and the shift constraints check its timing.
SCAN_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top scan_shift_tb
SCAN_CELLS = $(BUILD)/scan_cells
SCAN_KIT_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_MODELS = $(addprefix $(SCAN_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SCAN_CASE = tests/cases/scan_cut_si.sed

# Models of each level beside its netlist
# The partitions are empty boxes at the top, so only the top's own chains run.
SCAN_MODELS_urt_port = models/ICGx1_ASAP7_75t_R.v $(foreach macro,$(MACROS_urt_port),models/$(macro).v)
SCAN_MODELS_urt_quad = models/ICGx1_ASAP7_75t_R.v $(foreach macro,$(MACROS_urt_quad),models/$(macro).v) \
  rtl/urt_pkg.sv $(BUILD)/urt_quad/scan_shift/urt_port_box.v
SCAN_DEFINES_urt_quad = -D SCAN_SHIFT_TOP

.PHONY: scan-shift scan-shift.urt_port scan-shift.urt_quad scan-shift.case scan-stitch.case

scan-shift: scan-shift.urt_port scan-shift.urt_quad scan-shift.case scan-stitch.case

# Cell models
# The kit models the regular threshold only. The low and super-low threshold
# cells have the same function, so they are renamed copies of it. The clock
# gate is taken from models/, which the simulator prefers to the library copy.
$(SCAN_CELLS)/cells.f: $(SCAN_KIT_MODELS)
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for model in $(SCAN_KIT_MODELS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	@for model in $(SCAN_KIT_MODELS) $(SCAN_KIT_DIR)/empty.v $(@D)/*_L.v $(@D)/*_SL.v; do echo "-v $$model"; done > $@

# Netlist of the stitched placement
$(BUILD)/%/scan_shift/netlist.v: $(BUILD)/%/4_place.def
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$*/4_place.odb $@ > $(@D)/netlist.tcl
	@$(ROUTER) $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; false; }

# Empty partition for the top
$(BUILD)/urt_quad/scan_shift/urt_port_box.v: rtl/urt_port.sv
	@mkdir -p $(@D)
	@{ awk '/^module urt_port/,/^\);/' $<; echo endmodule; } > $@

# Run the shift of one netlist and show each chain's result
# $(1): level, $(2): netlist, $(3): log
define scan_shift_run
	$(SCAN_SIM) $(SCAN_DEFINES_$(1)) -f $(SCAN_CELLS)/cells.f $(SCAN_MODELS_$(1)) $(2) tb/scan_shift_tb.sv \
	  +chains=$(BUILD)/$(1)/scan_chains.txt > $(3) 2>&1
endef

scan-shift.urt_quad: $(BUILD)/urt_quad/scan_shift/urt_port_box.v

scan-shift.urt_port scan-shift.urt_quad: scan-shift.%: $(BUILD)/%/scan_shift/netlist.v $(SCAN_CELLS)/cells.f tb/scan_shift_tb.sv
	@echo "scan shift $* ..."
	@if $(call scan_shift_run,$*,$<,$(BUILD)/$*/scan_shift/shift.log); then \
	  grep -E " -> |passed" $(BUILD)/$*/scan_shift/shift.log; \
	else \
	  tail -30 $(BUILD)/$*/scan_shift/shift.log; false; \
	fi

# Show that the shift fails on a cut chain
# The case ties one lane capture flop's scan input low, so the lane chain must
# fail and the four core chains must pass.
scan-shift.case: $(BUILD)/urt_port/scan_shift/netlist.v $(SCAN_CELLS)/cells.f tb/scan_shift_tb.sv $(SCAN_CASE)
	@echo "scan shift of $(SCAN_CASE), which must fail ..."
	@sed -f $(SCAN_CASE) $< > $(BUILD)/urt_port/scan_shift/netlist_cut.v
	@if cmp -s $< $(BUILD)/urt_port/scan_shift/netlist_cut.v; then echo "the case changed nothing"; false; fi
	@if $(call scan_shift_run,urt_port,$(BUILD)/urt_port/scan_shift/netlist_cut.v,$(BUILD)/urt_port/scan_shift/case.log); then \
	  echo "the shift passed a cut chain"; false; \
	elif grep -q "^4 passed, 1 failed" $(BUILD)/urt_port/scan_shift/case.log && \
	     grep -q "^scan_in_rx -> scan_out_rx .* [1-9][0-9]* errors" $(BUILD)/urt_port/scan_shift/case.log; then \
	  grep -E " -> |passed" $(BUILD)/urt_port/scan_shift/case.log; echo "failed as expected"; \
	else \
	  tail -30 $(BUILD)/urt_port/scan_shift/case.log; echo "the shift failed, but not on the cut chain"; false; \
	fi

# Show that the stitch refuses a flop without a shift clock
scan-stitch.case: $(BUILD)/urt_port/3_scan.def flow/scan_stitch.tcl tests/cases/scan_stray_clock.tcl
	@echo "scan stitch of tests/cases/scan_stray_clock.tcl, which must fail ..."
	@mkdir -p $(BUILD)/scan_cases
	@if $(call stage_env,urt_port) CASE_DIR=$(BUILD)/scan_cases $(ROUTER) tests/cases/scan_stray_clock.tcl \
	    > $(BUILD)/scan_cases/stray_clock.log 2>&1; then \
	  echo "the stitch passed a flop clocked from a data pin"; false; \
	elif grep "no shift clock found for u_rx_capture.fall_data.*rx_ctl" $(BUILD)/scan_cases/stray_clock.log; then \
	  echo "refused as expected"; \
	else \
	  tail -20 $(BUILD)/scan_cases/stray_clock.log; echo "the stitch failed for another reason"; false; \
	fi
