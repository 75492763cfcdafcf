# Project checks beside sign-off

include tools/fourstate.mk

OWN_CHECKS := own-scan-shift own-reset-fourstate own-random-start own-arst-in-frame own-clock-figures own-clock-edges \
  own-utilization own-ir-drop handoff-checks rate-switch-test own-counter-saturation own-mutant-proofs \
  own-rate-after-hresetn own-dout1-load
OWN_DIR ?= $(CHECK_DIR)

# The RTL and bench that ship: the patched copies and the design description that names them
CHECK_SRC ?= $(SHIP_SRC)
CHECK_DESIGN := $(CHECK_SRC)/design.json
CHECK_TB := $(CHECK_SRC)/tb
CHECK_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))")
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
FOURSTATE_RTL_DIR ?= $(CHECK_SRC)/rtl
FOURSTATE_LOG := $(OWN_DIR)/reset_fourstate.log
own-reset-fourstate: src
	@mkdir -p $(OWN_DIR)
	@echo "reset_fourstate: simulating $(FOURSTATE_RTL_DIR) from an unknown state, log in $(FOURSTATE_LOG)"
	@$(call fourstate_sim,reset_fourstate_tb,$(CELL_MODELS) $(patsubst $(CHECK_SRC)/rtl/%,$(FOURSTATE_RTL_DIR)/%,$(CHECK_RTL_FILES)) \
	  $(CHECK_TB)/reset_fourstate_tb.sv,$(FOURSTATE_LOG)); status=$$?; \
	grep '^reset_fourstate' $(FOURSTATE_LOG); \
	if [ $$status -ne 0 ] || ! grep -q '^reset_fourstate: PASS' $(FOURSTATE_LOG); then \
	  echo "reset_fourstate: FAIL (exit $$status)"; exit 1; fi

# One bench run on the RTL: $(call bench_run,COMMAND,RUN,SEED,LOG,NAME)
# A run passes when it prints BENCH PASS and no BENCH FAIL and the simulator exits 0.
define bench_run
	log=$(4); echo "$(5): run $(2), seed $(3), log in $$log"; \
	$(1) +incdir+$(CHECK_TB) $(CELL_MODELS) $(CHECK_RTL_FILES) $(CHECK_TB)/cowrie_aed_tb.sv +test=$(2) +seed=$(3) > $$log 2>&1; \
	exit_status=$$?; grep '^ERROR' $$log | head -5; \
	if [ $$exit_status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "$(5): $(2) seed $(3) PASS"; else echo "$(5): $(2) seed $(3) FAIL (exit $$exit_status)"; status=1; fi
endef

# Bench runs that reset the design, each from random two-state start values
RANDOM_START_RUNS := resets reset_min rate_switch scan_power workload rate_after_hresetn rate_reset_meet
RANDOM_START_SEEDS := 1 2
RANDOM_START_DIR := $(OWN_DIR)/random_start
own-random-start: src
	@mkdir -p $(RANDOM_START_DIR)
	@status=0; for run in $(RANDOM_START_RUNS); do for seed in $(RANDOM_START_SEEDS); do \
	  $(call bench_run,$(call bench_sim_random,$$seed),$$run,$$seed,$(RANDOM_START_DIR)/$${run}_$$seed.log,random_start); \
	done; done; \
	if [ $$status -ne 0 ]; then echo "random_start: FAIL"; exit 1; fi; echo "random_start: PASS"

# arst_n in each aclk cycle of a TDM frame, in 3G and in HD
# Sign-off's bench takes twelve runs and 40 s in all, and each of these simulates 27 ms, so they run here.
ARST_IN_FRAME_RUNS := arst_in_frame arst_in_frame_hd
own-arst-in-frame: src
	@mkdir -p $(OWN_DIR)
	@status=0; for run in $(ARST_IN_FRAME_RUNS); do \
	  $(call bench_run,$(BENCH_SIM),$$run,1,$(OWN_DIR)/$$run.log,arst_in_frame); \
	  grep '\] arst_n in 512' $(OWN_DIR)/$$run.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "arst_in_frame: FAIL"; exit 1; fi; echo "arst_in_frame: PASS"

# The rate after hresetn, each run alone
# Sign-off's bench takes twelve runs at most, so its resets run goes on into both of these.
RATE_HRESETN_RUNS := rate_after_hresetn rate_reset_meet
own-rate-after-hresetn: src
	@mkdir -p $(OWN_DIR)
	@status=0; for run in $(RATE_HRESETN_RUNS); do \
	  $(call bench_run,$(BENCH_SIM),$$run,1,$(OWN_DIR)/$$run.log,rate_after_hresetn); \
	done; \
	if [ $$status -ne 0 ]; then echo "rate_after_hresetn: FAIL"; exit 1; fi; echo "rate_after_hresetn: PASS"

# Event counters past 65,535 events, in a unit bench of the register block
# The top-level bench would need a second of video for that many packets, so this runs
# in the simulator and in Verilator, as sign-off's bench does.
SATURATION_DIR := $(OWN_DIR)/counter_saturation
SATURATION_FILES := $(addprefix $(CHECK_SRC)/,rtl/cowrie_pkg.sv rtl/synchronizer.sv rtl/ahb_registers.sv tb/counter_saturation_tb.sv)
own-counter-saturation: src
	@mkdir -p $(SATURATION_DIR)
	@echo "counter_saturation: simulator and Verilator, logs in $(SATURATION_DIR)"
	@status=0; \
	$(call unit_sim,counter_saturation_tb) $(SATURATION_FILES) > $(SATURATION_DIR)/simulator.log 2>&1 || status=1; \
	grep -q '^counter_saturation: PASS' $(SATURATION_DIR)/simulator.log || status=1; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module counter_saturation_tb \
	  --Mdir $(SATURATION_DIR)/verilator $(SATURATION_FILES) > $(SATURATION_DIR)/verilator_build.log 2>&1 || status=1; \
	$(SATURATION_DIR)/verilator/Vcounter_saturation_tb > $(SATURATION_DIR)/verilator.log 2>&1 || status=1; \
	grep -q '^counter_saturation: PASS' $(SATURATION_DIR)/verilator.log || status=1; \
	grep -h '^ERROR' $(SATURATION_DIR)/simulator.log $(SATURATION_DIR)/verilator.log | head -5; \
	if [ $$status -ne 0 ]; then echo "counter_saturation: FAIL"; exit 1; fi; echo "counter_saturation: PASS"

# Proofs that the mutants no bench run can tell from the design change no output
MUTANT_PROOF_DIR := $(OWN_DIR)/mutant_proofs
own-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@$(PYTHON) tests/formal/run_proofs.py --work $(MUTANT_PROOF_DIR)

# Clock skew and insertion, one session for each mode and corner
# The high and low phases are judged by own-clock-edges alone.
# The layout defaults to the final DEF, else the clock tree's, else the placed one. The final DEF
# takes each corner's extracted SPEF where there is one, and other layouts estimate their wires.
FINAL_DEF := $(SHIP_FINAL_DIR)/$(DESIGN).def
CLOCK_LAYOUT ?= $(firstword $(wildcard $(FINAL_DEF) $(BUILD)/cts/*.def) $(PLACE_DIR)/6_placed.def)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CLOCK_LAYOUT)),$(SHIP_DIR)/$(DESIGN)_CORNER.spef)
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
	  printf '%-10s %-13s %-8s %6s %8s %8s %8s  %s\n' mode corner domain sinks first_ns skew_ns insert_ns verdict; \
	  for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    cat $(OWN_DIR)/clock_figures/$${mode}_$$corner.txt 2>/dev/null || echo "$$mode $$corner missing FAIL"; \
	  done; done; } > $(CLOCK_TABLE); \
	if [ $$status -ne 0 ]; then echo "clock_figures: FAIL"; exit 1; fi; echo "clock_figures: PASS"

# Utilization at the first placement
UTILIZATION_DEF ?= $(PLACE_DIR)/4_global.def
UTILIZATION_TARGET ?= 45
own-utilization:
	$(PYTHON) scripts/utilization.py --def $(UTILIZATION_DEF) --sram $(SRAM) --target $(UTILIZATION_TARGET) \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(SRAM_LEF))

# Load on the SRAMs' read-data pins at ss
# Each read dout1 net's extracted wire and pins against the macro's largest dout1 load, the last
# point of its delay table, and the plan's 24 fF a net.
own-dout1-load:
	$(PYTHON) scripts/dout1_load.py --def $(FINAL_DEF) --spef $(SHIP_DIR)/$(DESIGN)_ss_100C_1v60.spef \
	  --lib $(SC_LIB) --lib $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib --macro $(SRAM) --limit 27.56 --planned 24

# Static IR drop per rail from the last sign-off run
IR_RUN ?= $(BUILD)/signoff/$(SHIP_NAME)
own-ir-drop:
	$(PYTHON) scripts/ir_drop.py --run $(IR_RUN) --limit 3.0

# Clock edges from the ref_clk pin to the ports, SRAMs and registers, both rates at each corner
# Each corner is read with its own extracted SPEF, tt with the kit's nominal wire rules.
CLOCK_EDGE_MODES := func_3g func_hd
CLOCK_EDGE_RUNS := ss_100C_1v60:ss_100C_1v60 tt_025C_1v80:tt_025C_1v80 ff_n40C_1v95:ff_n40C_1v95
CLOCK_EDGE_THREADS ?= 4
EDGE_SPEF_DIR ?= $(SHIP_DIR)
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
	    CLOCK_SPEF=$(EDGE_SPEF_DIR)/$(DESIGN)_$$wires.spef CLOCK_OUT=$(CLOCK_EDGE_DIR)/$$name.txt \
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

# Hand-off views
# Each view is checked against the final DEF or against sign-off's inputs and its own run on
# the same layout.
# The constraints must give sign-off's slack within 10 ps, the models each port's slack within
# 50 ps of the flat netlist's.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(SHIP_NAME)
FROZEN_DIE := 3215.86 1460.64
HANDOFF_OBSTRUCTED := met1 met2 met3 met4
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),\
  --lib $(corner)=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib \
  --lib $(corner)=$(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib)
HANDOFF_SETS := --design $(DESIGN) --views $(HANDOFF_DIR) $(addprefix --mode ,$(MODES)) \
  $(addprefix --corner ,$(HANDOFF_CORNERS)) $(HANDOFF_LIBS)
HANDOFF_CHECKS := handoff-gds handoff-lef handoff-netlist handoff-sdc handoff-liberty
.PHONY: handoff-checks $(HANDOFF_CHECKS) rate-switch-test

handoff-checks:
	@failed=""; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-checks: PASS"

handoff-gds:
	klayout -zz -r scripts/check_gds.py -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds -rd signed=$(SHIP_FINAL_DIR)/$(DESIGN).gds \
	  -rd def=$(FINAL_DEF) -rd top=$(DESIGN)

handoff-lef:
	$(PYTHON) scripts/check_lef.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF) --tech $(TECH_LEF) \
	  --die $(FROZEN_DIE) --obstruct $(HANDOFF_OBSTRUCTED) --reader $(OPENROAD)

handoff-netlist:
	$(PYTHON) scripts/check_netlist.py --netlist $(HANDOFF_DIR)/$(DESIGN).v --proved $(SIGNOFF_RUN)/layout/final.v \
	  --top $(DESIGN) $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	  $(HANDOFF_LIBS) --work $(OWN_DIR)/handoff

handoff-sdc:
	$(PYTHON) scripts/check_sdc.py $(HANDOFF_SETS) --signoff $(SIGNOFF_RUN)/report.json --tolerance 0.010 \
	  --work $(OWN_DIR)/handoff

handoff-liberty:
	$(PYTHON) scripts/check_liberty.py $(HANDOFF_SETS) --clocks ref_clk aclk hclk scan_clk \
	  --forwarded rx_vclk tx_vclk --tolerance 0.050 --work $(OWN_DIR)/handoff

# Rate switch under traffic
# The bench's rate_switch run alone, on the RTL, or on a netlist given as SWITCH_NETLIST on
# the command line, with a monitor on the ports and on every register and macro clock pin.
# The own checks run it on the RTL, and make signoff runs it on the final netlist as well.
RATE_SWITCH_NETLIST = $(SWITCH_NETLIST)
rate-switch-test: src
	$(PYTHON) scripts/rate_switch_test.py --design $(CHECK_DESIGN) $(addprefix --netlist ,$(RATE_SWITCH_NETLIST)) \
	  --models $(CELL_MODELS) $(addprefix --lib ,$(SC_LIB) $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib) \
	  --monitor $(CHECK_TB)/rate_switch_monitor.sv --simulator "$(if $(RATE_SWITCH_NETLIST),$(BENCH_SIM_NETLIST),$(BENCH_SIM))" \
	  --work $(OWN_DIR)/rate_switch$(if $(RATE_SWITCH_NETLIST),_netlist)

# The bench's results of two sign-off runs of one configuration, for a change of the bench's
# structure alone: make compare-bench BEFORE=build/signoff/X AFTER=build/signoff/Y
.PHONY: compare-bench
compare-bench:
	$(PYTHON) scripts/compare_bench.py --before $(BEFORE) --after $(AFTER)
