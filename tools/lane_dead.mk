# Four-state run of the dead lane test

LANE_DEAD_WORK := $(BUILD)/lane_dead
LANE_DEAD_START := tests/cases/lane_dead_start.sv
LANE_DEAD_SIM = poppy sim --top urt_quad_tb --top lane_dead_start --timescale 1ns/1ps --threads $(THREADS)

.PHONY: lane-dead

# Run lane_dead from the all-ones start of port 3's rx_clk flops
# The simulator exits 1 on any $$error, and a run that exits 0 must still end
# with the bench's pass line.
lane-dead:
	@mkdir -p $(LANE_DEAD_WORK)
	@echo "lane_dead, four-state, from the all-ones start ..."
	@$(LANE_DEAD_SIM) $(RTL) models/*.v tb/urt_ref_pkg.sv tb/urt_quad_tb.sv $(LANE_DEAD_START) \
	  +test=lane_dead +period_ns=0.709 > $(LANE_DEAD_WORK)/run.log 2>&1; status=$$?; \
	  grep -m 8 -E "BENCH (PASS|FAIL)|^ERROR|error:" $(LANE_DEAD_WORK)/run.log; \
	  if [ $$status -eq 0 ] && ! grep -q "^BENCH PASS" $(LANE_DEAD_WORK)/run.log; then echo "the run ended without its pass line"; status=1; fi; \
	  echo "lane_dead, four-state: exit $$status, log in $(LANE_DEAD_WORK)/run.log"; \
	  exit $$status

# Show that the run refuses a lane FIFO that takes the lane reset from rx_clk alone
LANE_DEAD_CASE := tests/cases/bench_lane_pin_reset.sed

.PHONY: lane-dead-case

lane-dead-case:
	@echo "lane_dead, four-state, on rtl/rx_fifo.sv edited by $(LANE_DEAD_CASE), which must fail ..."
	@rm -rf $(LANE_DEAD_WORK)/case && mkdir -p $(LANE_DEAD_WORK)/case && cp -r rtl $(LANE_DEAD_WORK)/case/rtl
	@sed -i -f $(LANE_DEAD_CASE) $(LANE_DEAD_WORK)/case/rtl/rx_fifo.sv
	@if cmp -s rtl/rx_fifo.sv $(LANE_DEAD_WORK)/case/rtl/rx_fifo.sv; then echo "the case changed nothing"; false; fi
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lane-dead LANE_DEAD_WORK=$(LANE_DEAD_WORK)/case/run \
	    RTL="$(patsubst rtl/%,$(LANE_DEAD_WORK)/case/rtl/%,$(RTL))" > /dev/null 2>&1; then \
	  echo "the run passed a lane FIFO that ignores the pin's reset"; false; \
	elif grep -q "BENCH FAIL lane_dead: port 3" $(LANE_DEAD_WORK)/case/run/run.log; then \
	  grep -m 1 "BENCH FAIL" $(LANE_DEAD_WORK)/case/run/run.log; echo "refused as expected"; \
	else \
	  echo "the run failed, but not on port 3; see $(LANE_DEAD_WORK)/case/run/run.log"; false; \
	fi
