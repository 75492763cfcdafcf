# Tools of the flow

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Threads of every tool
TOOL_THREADS ?= 8

# Synthesis: $(SYNTH_RUN) OUT_DIR SDC RTL_FILES
SYNTH_RUN = env SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl

# Layout step: $(PNR_RUN) SCRIPT, with the step's settings in the environment
PNR_RUN = $(PNR) -threads $(TOOL_THREADS) -exit

# Equivalence of $(EQ_NETLIST) with the RTL
# The checker refuses paths through symbolic links and inputs in its working folder,
# so it runs in the real folder of $(EQ_DIR) with its inputs in in/.
# The scan outputs are tied low in the RTL, so they leave both sides, and scan_en is held at 0.
EQ_CLOCKS ?= ref_clk aclk hclk scan_clk
EQ_HOLD ?= scan_en=0
EQ_REMOVED ?= scan_out
EQ_WALL ?= 1800

define equivalence_check
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_REMOVED)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_FILES)
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQ_NETLIST) --work $$(realpath $(EQ_DIR)) \
	  --stages $(SYNTH_DIR)/stages --findings $(EQ_DIR)/in/findings.txt --top $(DESIGN) --wall $(EQ_WALL) --threads $(TOOL_THREADS) \
	  $(foreach lib,$(EQ_LIBS),--lib $$(realpath $(lib))) $(addprefix --clock ,$(EQ_CLOCKS)) \
	  $(addprefix --hold ,$(EQ_HOLD)) $(addprefix --remove-port ,$(EQ_REMOVED))
	cd $$(realpath $(EQ_DIR)) && $(EQUIV) --config job.yaml
endef

.PHONY: equivalence
equivalence: $(EQ_STAGE)
	$(equivalence_check)

# One run of the top-level bench: $(BENCH_SIM) FILES PLUSARGS
# It builds and runs at once. The RTL starts unknown in four states. A netlist takes the
# kit's functional cell models without their timing and starts from a random two-state
# state, as sign-off's gate-level runs do, because the cell models carry an unknown
# further than the RTL does and the unknown start reached tx_valid.
BENCH_SIM = poppy sim --top cowrie_aed_tb --seed 1 --threads 4 --build-threads 4 \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps
BENCH_SIM_NETLIST = $(call bench_sim_random,1)

# The bench on the design from random two-state values: $(call bench_sim_random,SEED)
bench_sim_random = $(BENCH_SIM) --two-state=random:$(1) --two-state-module $(DESIGN)

# One run of a unit bench, built and run at once: $(call unit_sim,TOP) FILES
unit_sim = poppy sim --top $(1) --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps
