# Project checks of the compact derivative

# Layout and records of the derivative
COMPACT_PLACE_DIR := $(COMPACT_BUILD)/place
COMPACT_ROUTE_DIR := $(COMPACT_BUILD)/route
COMPACT_PHASE_DIR := $(COMPACT_BUILD)/phase
COMPACT_FINAL_DIR := $(COMPACT_BUILD)/final
COMPACT_FINAL_DEF := $(COMPACT_FINAL_DIR)/$(DESIGN).def
COMPACT_NETLIST := $(COMPACT_FINAL_DIR)/$(DESIGN).v
COMPACT_CHAINS := $(COMPACT_PLACE_DIR)/scan_chains.rpt
COMPACT_VIEWS_DIR := $(COMPACT_BUILD)/views
COMPACT_SIGNOFF_RUN := $(BUILD)/signoff/$(COMPACT_NAME)
COMPACT_OWN_DIR := $(CHECK_DIR)/compact

# Outline targets
# The die limits repeat the goals of the derivative's sign-off limits, which sign-off judges on
# the routed layout. Here they are checked as soon as the first placement exists.
COMPACT_UTILIZATION := 65
COMPACT_MAX_DIE_AREA := 3300000
COMPACT_ASPECT_RANGE := 2.15 2.25

# The block's checks, run on the derivative
COMPACT_CHECK_VARS = OWN_DIR=$(COMPACT_OWN_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) SHIP_NAME=$(COMPACT_NAME) \
  SHIP_DIR=$(COMPACT_PHASE_DIR) SHIP_FINAL_DIR=$(COMPACT_FINAL_DIR) FINAL_DEF=$(COMPACT_FINAL_DEF) \
  CLOCK_LAYOUT=$(COMPACT_FINAL_DEF) CLOCK_SPEF=$(COMPACT_PHASE_DIR)/$(DESIGN)_CORNER.spef \
  EDGE_SPEF_DIR=$(COMPACT_PHASE_DIR) UTILIZATION_DEF=$(COMPACT_PLACE_DIR)/4_global.def \
  UTILIZATION_TARGET=$(COMPACT_UTILIZATION) NETLIST=$(COMPACT_NETLIST) SCAN_CHAINS=$(COMPACT_CHAINS) \
  IR_RUN=$(COMPACT_SIGNOFF_RUN)
COMPACT_CHECK_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_CHECK_VARS)

# The RTL-only checks (four-state reset, random start, arst_n in the frame, counter saturation,
# mutant proofs and the rate after hresetn) are left out, because the derivative's RTL is the
# block's shipped copy and the block's own checks already run them on it.
COMPACT_OWN_CHECKS := own-utilization-compact own-clock-figures-compact own-clock-edges-compact \
  own-scan-shift-compact check-floorplan-compact rate-switch-rtl-compact rate-switch-netlist-compact \
  own-ir-drop-compact own-dout1-load-compact handoff-checks-compact
COMPACT_BLOCK_CHECKS := own-utilization own-clock-edges own-scan-shift own-ir-drop own-dout1-load

.PHONY: own-checks-compact check-floorplan-compact own-clock-figures-compact rate-switch-rtl-compact \
  rate-switch-netlist-compact $(addsuffix -compact,$(COMPACT_BLOCK_CHECKS))

# Every check runs, and the target fails if any of them failed
own-checks-compact:
	@failed=""; for check in $(COMPACT_OWN_CHECKS); do \
	  echo "own-checks-compact: $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-compact: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-compact: PASS"

$(addsuffix -compact,$(COMPACT_BLOCK_CHECKS)):
	$(MAKE) $(COMPACT_CHECK_ARGS) $(patsubst %-compact,%,$@)

# Clock skew and insertion on the extracted wires
# Require every corner's SPEF first, because the block's target estimates the wires of a
# corner that has none.
own-clock-figures-compact:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(COMPACT_PHASE_DIR)/$(DESIGN)_$$corner.spef; \
	  [ -s $$spef ] || { echo "clock_figures: FAIL, no extracted wires $$spef"; status=1; }; \
	done; exit $$status
	$(MAKE) $(COMPACT_CHECK_ARGS) own-clock-figures

# Floorplan and scan targets on the stitched placement
check-floorplan-compact:
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_PLACE_DIR)/5_stitched.def \
	  --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) --utilization $(COMPACT_UTILIZATION) \
	  --max-die-area $(COMPACT_MAX_DIE_AREA) --aspect-range $(COMPACT_ASPECT_RANGE) \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(COMPACT_VIEWS_DIR)/$(SRAM).lef)

# Rate switch under traffic, on the RTL and on the final netlist
rate-switch-rtl-compact:
	$(MAKE) $(COMPACT_CHECK_ARGS) rate-switch-test SWITCH_NETLIST=

rate-switch-netlist-compact:
	$(MAKE) $(COMPACT_CHECK_ARGS) rate-switch-test SWITCH_NETLIST=$(COMPACT_NETLIST)

# Congestion map of the global routes
# The session takes the derivative's settings, so the map's free tracks follow its reserves.
COMPACT_CONGESTION_DUMP := $(COMPACT_BUILD)/images/congestion
COMPACT_GLOBAL_ODB := $(COMPACT_ROUTE_DIR)/8_global.odb

.PHONY: compact-congestion-map
compact-congestion-map: TOOL_THREADS = $(COMPACT_THREADS)
compact-congestion-map:
	@[ -s $(COMPACT_GLOBAL_ODB) ] || { echo "congestion_map: FAIL, no global routes $(COMPACT_GLOBAL_ODB)"; exit 1; }
	env VIEWS_DIR=$(COMPACT_VIEWS_DIR) FLOW_OUT=$(COMPACT_CONGESTION_DUMP) FLOW_INPUT=$(COMPACT_GLOBAL_ODB) \
	  FLOW_VARIANT=$(COMPACT_SETTINGS) $(PNR_RUN) scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_map.py --dump $(COMPACT_CONGESTION_DUMP) \
	  --report $(COMPACT_ROUTE_DIR)/congestion.rpt --route-log $(COMPACT_ROUTE_DIR)/global_route.log \
	  --title "$(COMPACT_NAME), global routes" --output $(COMPACT_BUILD)/images/congestion.png
