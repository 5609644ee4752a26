# Timing checks of the routed levels

CHECK_QUAD_DIR ?= $(BUILD)/urt_quad
CHECK_PORT_DIR ?= $(BUILD)/urt_port
CHECK_SPEF ?= final_CORNER.spef
CHECK_REPORTS ?= $(BUILD)/checks
CHECK_CLOCKS ?= propagated
CHECK_TIMEOUT := 1800

.PHONY: check-timing check-flat check-capture check-clocks check-timing-cases check-flat-case check-capture-case check-clocks-case

# Environment of a check session
# Every session links netlists against the cells and macros of both levels,
# never against the partition's timing view.
check_env = LEVEL=urt_quad BUILD_DIR=$(CHECK_REPORTS) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  MACROS="$(sort $(MACROS_urt_port) $(MACROS_urt_quad))" BLOCK_LEFS= BLOCK_LIBS= \
  QUAD_DIR=$(CHECK_QUAD_DIR) PORT_DIR=$(CHECK_PORT_DIR) SPEF_NAME=$(CHECK_SPEF) \
  CHECK_REPORTS=$(CHECK_REPORTS) CHECK_CLOCKS=$(CHECK_CLOCKS)

# Run one session into its log and show its summary
# $(1) names the session as the script does, $(2) holds the settings and $(3)
# the script. A session that ends before its summary shows its last lines.
define check_session
  log=$(CHECK_REPORTS)/$(1).log; \
  rm -f $(CHECK_REPORTS)/$(1)_summary.txt; \
  env $(2) timeout $(CHECK_TIMEOUT) $(ROUTER) $(3) > $$log 2>&1 || failed=$$((failed + 1)); \
  cat $(CHECK_REPORTS)/$(1)_summary.txt 2>/dev/null || tail -20 $$log;
endef

check-timing: check-flat check-capture check-clocks

# Flat timing in each mode, setup at SS and hold at SS and FF
check-flat:
	@mkdir -p $(CHECK_REPORTS); failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "flat timing in $$mode mode at $$corner ..."; \
	    $(call check_session,flat_$${mode}_$${corner},$(check_env) MODE=$$mode CORNER=$$corner,checks/flat_timing.tcl) \
	  done; \
	done; \
	echo "flat timing: $$failed of 4 sessions failed"; \
	[ $$failed -eq 0 ]

# Capture margin on the flat quad and on the partition alone
check-capture:
	@mkdir -p $(CHECK_REPORTS); failed=0; \
	for view in flat partition; do \
	  for corner in SS FF; do \
	    echo "capture margin of the $$view view at $$corner ..."; \
	    $(call check_session,capture_$${view}_$${corner},$(check_env) VIEW=$$view CORNER=$$corner,checks/capture_margin.tcl) \
	  done; \
	done; \
	echo "capture margin: $$failed of 4 sessions failed"; \
	[ $$failed -eq 0 ]

# Clock insertion and skew at SS, in the partition and on the flat quad
check-clocks:
	@mkdir -p $(CHECK_REPORTS); failed=0; \
	for view in partition flat; do \
	  echo "clock tree of the $$view view ..."; \
	  $(call check_session,clocks_$${view}_SS,$(check_env) VIEW=$$view CORNER=SS,checks/clock_tree.tcl) \
	done; \
	echo "clock tree: $$failed of 2 sessions failed"; \
	[ $$failed -eq 0 ]

# Show that each check refuses its bad case
# A case passes only when its check fails on the line that the case aims at.
# $(1) names the case, $(2) holds the settings, $(3) the script and $(4) the
# pattern of the line that must fail. Cases keep their reports apart.
CASE_REPORTS = $(CHECK_REPORTS)/cases

define check_case
	@mkdir -p $(CASE_REPORTS)
	@echo "$(3) with $(1), which must fail ..."
	@log=$(CASE_REPORTS)/$(notdir $(basename $(1))).log; \
	if env $(2) CHECK_REPORTS=$(CASE_REPORTS) timeout $(CHECK_TIMEOUT) $(ROUTER) $(3) > $$log 2>&1; then \
	  grep "^check" $$log; echo "the check passed $(1)"; false; \
	elif grep -q -e '$(4)' $$log; then \
	  grep -e '$(4)' $$log; echo "refused as expected"; \
	else \
	  tail -20 $$log; echo "the check failed, but not on $(1)"; false; \
	fi
endef

check-timing-cases: check-flat-case check-capture-case check-clocks-case

check-flat-case:
	$(call check_case,tests/cases/flat_axi_hold.sdc,$(check_env) MODE=func CORNER=SS CHECK_SDC=tests/cases/flat_axi_hold.sdc,checks/flat_timing.tcl,^check hold axi_clk: FAIL)

check-capture-case:
	$(call check_case,tests/cases/capture_late_lane.sdc,$(check_env) VIEW=partition CORNER=SS CHECK_SDC=tests/cases/capture_late_lane.sdc,checks/capture_margin.tcl,^lane rx_data\[7\] rise: .*outside the window)

# The cut tree is made from the routed partition netlist, among the reports.
CUT_TREE = $(CASE_REPORTS)/clocks_cut_tree

check-clocks-case:
	$(call check_case,tests/cases/clocks_tight_targets.tcl,$(check_env) VIEW=partition CORNER=SS CHECK_TARGETS=tests/cases/clocks_tight_targets.tcl,checks/clock_tree.tcl,^check partition skew: FAIL)
	@mkdir -p $(CUT_TREE)
	@sed -f tests/cases/clocks_cut_tree.sed $(CHECK_PORT_DIR)/final.v > $(CUT_TREE)/final.v
	@if cmp -s $(CHECK_PORT_DIR)/final.v $(CUT_TREE)/final.v; then \
	  echo "tests/cases/clocks_cut_tree.sed changes nothing in $(CHECK_PORT_DIR)/final.v"; false; \
	fi
	@ln -sf $(abspath $(CHECK_PORT_DIR)/$(subst CORNER,SS,$(CHECK_SPEF))) $(CUT_TREE)/
	$(call check_case,tests/cases/clocks_cut_tree.sed,$(check_env) PORT_DIR=$(CUT_TREE) VIEW=partition CORNER=SS,checks/clock_tree.tcl,^check clocked registers: FAIL)

# Crosstalk bound of each view and mode
# Setup is timed at SS with every coupling capacitance doubled, and hold at FF
# with none. Negative slack under the bound is listed, not judged, because the
# bound is an estimate; only a session that cannot run fails.
CROSSTALK_VIEWS := urt_port urt_quad flat
CROSSTALK_MODES := func shift
CROSSTALK_CORNERS := SS FF
CROSSTALK_FACTOR_SS := 2.0
CROSSTALK_FACTOR_FF := 0.0
CROSSTALK_CHECK_SS := setup
CROSSTALK_CHECK_FF := hold
CROSSTALK_SESSIONS := $(foreach view,$(CROSSTALK_VIEWS),$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),crosstalk.$(view).$(mode).$(corner))))
CROSSTALK_THREADS ?= $(THREADS)

# Memory that one session may take, in GB
# A flat session peaks near 3 GB.
CROSSTALK_MEMORY := 4

crosstalk_env_urt_quad = BLOCK_LEFS=$(CHECK_PORT_DIR)/urt_port.lef BLOCK_LIBS=$(CHECK_PORT_DIR)/urt_port_CORNER.lib

.PHONY: crosstalk crosstalk-case $(CROSSTALK_SESSIONS)

# Run one session of view $(1) in mode $(2) at corner $(3)
define crosstalk_session
	@echo "crosstalk bound of $(1) in $(2) mode at $(3) ..."
	@mkdir -p $(CHECK_REPORTS)
	@tag=crosstalk_$(1)_$(2)_$(3); log=$(CHECK_REPORTS)/$$tag.log; start=$$(date +%s); \
	rm -f $(CHECK_REPORTS)/$${tag}_summary.txt; \
	if env $(check_env) THREADS=$(CROSSTALK_THREADS) $(crosstalk_env_$(1)) VIEW=$(1) MODE=$(2) CORNER=$(3) \
	    COUPLING=$(CROSSTALK_FACTOR_$(3)) CHECK_KIND=$(CROSSTALK_CHECK_$(3)) \
	    timeout $(CHECK_TIMEOUT) $(ROUTER) checks/crosstalk.tcl > $$log 2>&1; then \
	  grep "^group \|^all " $(CHECK_REPORTS)/$${tag}_summary.txt; \
	  echo "crosstalk bound of $(1) in $(2) mode at $(3): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -20 $$log; echo "crosstalk bound of $(1) in $(2) mode at $(3): could not run ($$(( $$(date +%s) - start )) s)"; false; \
	fi
endef

$(CROSSTALK_SESSIONS): crosstalk.%:
	$(call crosstalk_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)))

# Run every session, then the table of all
# The sessions share the threads, at most four side by side and as many as
# the free memory holds.
crosstalk:
	@mkdir -p $(CHECK_REPORTS)
	@free=$$(awk '/^MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo); \
	jobs=$$(( free / $(CROSSTALK_MEMORY) )); [ $$jobs -le 4 ] || jobs=4; [ $$jobs -ge 1 ] || jobs=1; \
	threads=$$(( $(THREADS) / jobs )); [ $$threads -ge 1 ] || threads=1; \
	echo "crosstalk bound: $(words $(CROSSTALK_SESSIONS)) sessions, $$jobs side by side at $$threads threads, $$free GB free"; \
	$(MAKE) --no-print-directory -k -j$$jobs --output-sync=target CROSSTALK_THREADS=$$threads $(CROSSTALK_SESSIONS); \
	status=$$?; \
	python3 scripts/coupling_classes.py table --reports $(CHECK_REPORTS) --views "$(CROSSTALK_VIEWS)" \
	  --modes "$(CROSSTALK_MODES)" --corners "$(foreach corner,$(CROSSTALK_CORNERS),$(corner):$(CROSSTALK_FACTOR_$(corner)))" \
	  --label "$(CHECK_QUAD_DIR) and $(CHECK_PORT_DIR)" --out $(CHECK_REPORTS)/crosstalk_summary.txt || status=1; \
	[ $$status -eq 0 ]

# Show that the bound refuses a SPEF without couplings
# The case is written from the routed partition's SPEF into the case reports,
# because no SPEF is kept in the repository.
CROSSTALK_CASE = $(CASE_REPORTS)/crosstalk_no_couplings
CROSSTALK_CASE_SPEF = $(subst CORNER,SS,$(CHECK_SPEF))

crosstalk-case:
	@mkdir -p $(CROSSTALK_CASE)
	@python3 tests/cases/crosstalk_no_couplings.py $(CHECK_PORT_DIR)/$(CROSSTALK_CASE_SPEF) $(CROSSTALK_CASE)/$(CROSSTALK_CASE_SPEF)
	@ln -sf $(abspath $(CHECK_PORT_DIR)/final.v) $(CROSSTALK_CASE)/final.v
	$(call check_case,tests/cases/crosstalk_no_couplings.py,$(check_env) PORT_DIR=$(CROSSTALK_CASE) VIEW=urt_port MODE=func CORNER=SS COUPLING=2.0 CHECK_KIND=setup,checks/crosstalk.tcl,^check couplings: FAIL .* has no coupling capacitance)

# Transitions of both routed levels by band, at SS (a report, not a check)
# The top reads the partition's timing view, as the crosstalk bound's top does.
slew_bands_env_urt_port =
slew_bands_env_urt_quad = $(crosstalk_env_urt_quad)

.PHONY: slew-bands
slew-bands:
	@mkdir -p $(CHECK_REPORTS); failed=0; \
	$(foreach view,urt_port urt_quad,echo "transitions of $(view) at SS ..."; \
	  $(call check_session,slew_bands_$(view)_SS,$(check_env) $(slew_bands_env_$(view)) VIEW=$(view) CORNER=SS,checks/slew_bands.tcl)) \
	[ $$failed -eq 0 ]
