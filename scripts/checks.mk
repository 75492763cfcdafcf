# Project checks beside sign-off

include tools/fourstate.mk

OWN_CHECKS := own-scan-shift own-reset-fourstate own-clock-figures own-clock-edges own-utilization own-ir-drop
OWN_DIR ?= $(CHECK_DIR)
SRAM_LEF := $(VIEWS_DIR)/$(SRAM).lef
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(SRAM_DIR)/verilog/$(SRAM).v

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Scan shift through every chain
NETLIST ?= $(PLACE_DIR)/6_placed.v
SCAN_CHAINS ?= $(PLACE_DIR)/scan_chains.rpt
own-scan-shift:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --work $(OWN_DIR)/scan_shift

# Four-state reset simulation of the RTL
FOURSTATE_RTL_DIR ?= rtl
FOURSTATE_LOG := $(OWN_DIR)/reset_fourstate.log
own-reset-fourstate:
	@mkdir -p $(OWN_DIR)
	@echo "reset_fourstate: simulating $(FOURSTATE_RTL_DIR) from an unknown state, log in $(FOURSTATE_LOG)"
	@$(call fourstate_sim,reset_fourstate_tb,$(CELL_MODELS) $(patsubst rtl/%,$(FOURSTATE_RTL_DIR)/%,$(RTL_FILES)) \
	  tb/reset_fourstate_tb.sv,$(FOURSTATE_LOG)); status=$$?; \
	grep '^reset_fourstate' $(FOURSTATE_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^reset_fourstate: PASS' $(FOURSTATE_LOG); then \
	  echo "reset_fourstate: FAIL (exit $$status)"; exit 1; fi

# Clock skew, insertion and phases, one session for each mode and corner
# The layout defaults to the final DEF, else the clock tree's, else the placed one. The final DEF
# takes each corner's extracted SPEF where there is one, and other layouts estimate their wires.
FINAL_DEF := $(BUILD)/final/$(DESIGN).def
CLOCK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DEF) $(BUILD)/cts/*.def) $(PLACE_DIR)/6_placed.def)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CLOCK_LAYOUT)),$(BUILD)/route/$(DESIGN)_CORNER.spef)
CLOCK_MODES := func_3g func_hd scan_shift
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_TABLE := $(OWN_DIR)/clock_figures.txt
own-clock-figures:
	@mkdir -p $(OWN_DIR)/clock_figures
	@echo "clock_figures: $(CLOCK_LAYOUT), table in $(CLOCK_TABLE)"
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  rows=$(OWN_DIR)/clock_figures/$${mode}_$$corner.txt; rm -f $$rows; \
	  spef=$$(echo "$(CLOCK_SPEF)" | sed "s/CORNER/$$corner/"); [ -f "$$spef" ] || spef=; \
	  env VIEWS_DIR=$(VIEWS_DIR) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) \
	    CLOCK_SPEF=$$spef CLOCK_OUT=$$rows \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/clock_figures.tcl > $(OWN_DIR)/clock_figures/$${mode}_$$corner.log 2>&1 \
	    || status=1; \
	  grep '^clock_figures: .* \(PASS\|FAIL\)' $(OWN_DIR)/clock_figures/$${mode}_$$corner.log || \
	    { echo "clock_figures: $$mode $$corner did not finish, see its log"; status=1; }; \
	done; done; \
	{ echo "# $(CLOCK_LAYOUT)"; \
	  printf '%-10s %-13s %-8s %6s %8s %8s %8s %7s %7s  %s\n' mode corner domain sinks first_ns skew_ns insert_ns high_ns low_ns verdict; \
	  for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    cat $(OWN_DIR)/clock_figures/$${mode}_$$corner.txt 2>/dev/null || echo "$$mode $$corner missing FAIL"; \
	  done; done; } > $(CLOCK_TABLE); \
	if [ $$status -ne 0 ]; then echo "clock_figures: FAIL"; exit 1; fi; echo "clock_figures: PASS"

# Utilization at the first placement
UTILIZATION_DEF ?= $(PLACE_DIR)/4_global.def
own-utilization:
	$(PYTHON) scripts/utilization.py --def $(UTILIZATION_DEF) --sram $(SRAM) \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(SRAM_LEF))

# Static IR drop per rail from the last sign-off run
IR_RUN ?= $(BUILD)/signoff/$(DESIGN)
own-ir-drop:
	$(PYTHON) scripts/ir_drop.py --run $(IR_RUN) --limit 3.0

# Clock edges from the ref_clk pin to the ports, SRAMs and registers, both rates at each corner
# The kit has no typical wire rules, so tt is read with both extracted SPEFs, ss's and ff's.
CLOCK_EDGE_MODES := func_3g func_hd
CLOCK_EDGE_RUNS := ss_100C_1v60:ss_100C_1v60 tt_025C_1v80:ss_100C_1v60 tt_025C_1v80:ff_n40C_1v95 \
  ff_n40C_1v95:ff_n40C_1v95
CLOCK_EDGE_THREADS ?= 4
CLOCK_EDGE_DIR := $(OWN_DIR)/clock_edges
CLOCK_EDGE_TABLE := $(OWN_DIR)/clock_edges.txt
own-clock-edges:
	@mkdir -p $(CLOCK_EDGE_DIR)
	@echo "clock_edges: $(FINAL_DEF), table in $(CLOCK_EDGE_TABLE), stages in $(CLOCK_EDGE_DIR)"
	@status=0; for mode in $(CLOCK_EDGE_MODES); do for run in $(CLOCK_EDGE_RUNS); do \
	  corner=$${run%%:*}; wires=$${run##*:}; name=$${mode}_$${corner}_$$wires; \
	  rm -f $(CLOCK_EDGE_DIR)/$$name.txt $(CLOCK_EDGE_DIR)/$$name.stages; \
	  echo "clock_edges: $$mode at $$corner, $$wires wires"; \
	  env VIEWS_DIR=$(VIEWS_DIR) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(FINAL_DEF) \
	    CLOCK_SPEF=$(ROUTE_DIR)/$(DESIGN)_$$wires.spef CLOCK_OUT=$(CLOCK_EDGE_DIR)/$$name.txt \
	    CLOCK_STAGES=$(CLOCK_EDGE_DIR)/$$name.stages \
	    $(OPENROAD) -no_init -threads $(CLOCK_EDGE_THREADS) -exit scripts/clock_edges.tcl \
	    > $(CLOCK_EDGE_DIR)/$$name.log 2>&1 || status=1; \
	  grep -q '^clock_edges: .* \(PASS\|FAIL\)' $(CLOCK_EDGE_DIR)/$$name.log || \
	    { echo "clock_edges: $$name did not finish, see its log"; status=1; }; \
	  grep '^clock_edges: .* FAIL, ' $(CLOCK_EDGE_DIR)/$$name.log; \
	  [ "$$(grep -c . $(CLOCK_EDGE_DIR)/$$name.txt 2>/dev/null)" = 4 ] || \
	    { echo "clock_edges: $$name lacks a section of rx_vclk, tx_vclk, sram, registers"; status=1; }; \
	done; done; \
	{ echo "# generated by scripts/clock_edges.tcl on $(FINAL_DEF), phases in ns, limit 6.7"; \
	  printf '%-8s %-13s %-13s %-9s %5s %8s %8s %8s  %s\n' mode corner wires sinks count latest high low verdict; \
	  for mode in $(CLOCK_EDGE_MODES); do for run in $(CLOCK_EDGE_RUNS); do \
	    name=$${mode}_$${run%%:*}_$${run##*:}; \
	    cat $(CLOCK_EDGE_DIR)/$$name.txt 2>/dev/null || echo "$$name missing FAIL"; \
	  done; done; } > $(CLOCK_EDGE_TABLE); \
	cat $(CLOCK_EDGE_TABLE); \
	if [ $$status -ne 0 ]; then echo "clock_edges: FAIL"; exit 1; fi; echo "clock_edges: PASS"
