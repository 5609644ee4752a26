# Four-state reset check

RESET_TB := tb/reset_xcheck_tb.sv
RESET_WORK := $(BUILD)/reset_check
RESET_SEED ?= 1
RESET_SIM = poppy sim --top reset_xcheck_tb --seed $(RESET_SEED) --threads $(THREADS)
RESET_CASE := tests/cases/reset_axi_slave_bvalid.sv
RESET_NETLISTS ?= $(BUILD)/urt_port/final.v $(BUILD)/urt_quad/final.v
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell

# Show the sequence lines of a run and pass on its verdict
# The simulator exits 1 on any $error of the testbench, and a run that exits 0
# must still end with its summary line.
define reset_run
	@mkdir -p $(RESET_WORK)
	@echo "reset check on $(1) ..."
	@$(RESET_SIM) $(2) $(RESET_TB) > $(RESET_WORK)/$(1).log 2>&1; status=$$?; \
	  grep -E "^\[.*\] .*: (pass|FAIL|.* unknown in)|unknown samples in all|passed, .* failed" $(RESET_WORK)/$(1).log; \
	  if [ $$status -ne 0 ]; then grep -m 12 -E "^ERROR|^Error|error:" $(RESET_WORK)/$(1).log; \
	  elif ! grep -qE "^[1-9][0-9]* passed, 0 failed" $(RESET_WORK)/$(1).log; then echo "the run ended without its summary"; status=1; fi; \
	  echo "reset check on $(1): exit $$status, log in $(RESET_WORK)/$(1).log"; \
	  exit $$status
endef

.PHONY: reset-check reset-check-netlist reset-check-case

reset-check:
	$(call reset_run,rtl,$(RTL) models/*.v)

# Kit cell models for every threshold
# The kit ships RVT models only, so the LVT and SLVT names are made from
# them. The clock gates come from models/, whose cells are left out here.
$(RESET_WORK)/cells/stamp: $(wildcard $(KIT_CELLS)/*.v) tools/reset_check.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_CELLS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file \
	      | awk '/^module (ICGx1_ASAP7_75t_R|ICGx3_ASAP7_75t_SL)[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	      > $(@D)/$${vt}_$$(basename $$file); \
	  done; \
	done
	@touch $@

# Netlists of both levels, the final ones unless RESET_NETLISTS names others
reset-check-netlist: $(RESET_WORK)/cells/stamp
	@for netlist in $(RESET_NETLISTS); do \
	  [ -f $$netlist ] || { echo "reset check: $$netlist does not exist"; exit 1; }; \
	done
	$(call reset_run,netlist,-nospecify $(RESET_NETLISTS) $(RESET_WORK)/cells/*.v models/*.v)

# Show that the check refuses a bus response valid that no reset clears
reset-check-case:
	@echo "reset check of $(RESET_CASE), which must fail ..."
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory reset-check RTL="$(filter-out rtl/axi_slave.sv,$(RTL)) $(RESET_CASE)" \
	    RESET_WORK=$(RESET_WORK)/case > /dev/null 2>&1; then \
	  echo "the reset check passed a design with s_axi_bvalid left unreset"; false; \
	elif grep -q "s_axi_bvalid is unknown" $(RESET_WORK)/case/rtl.log; then \
	  grep -m 2 "s_axi_bvalid" $(RESET_WORK)/case/rtl.log; echo "refused as expected"; \
	else \
	  echo "the reset check failed, but not on s_axi_bvalid; see $(RESET_WORK)/case/rtl.log"; false; \
	fi
