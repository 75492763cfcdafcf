# Hand-off views of the compact derivative

# Layout and folders
# Every hand-off view names the cell cowrie_aed_compact, so that a library can hold it beside the
# block's. The layout's top module stays cowrie_aed for synthesis, equivalence and sign-off.
COMPACT_LAYOUT_DIR := $(COMPACT_BUILD)/final
COMPACT_LAYOUT_ODB := $(COMPACT_BUILD)/phase/10_eco.odb
COMPACT_DEF = $(COMPACT_LAYOUT_DIR)/$(DESIGN).def
COMPACT_HANDOFF_DIR := $(COMPACT_BUILD)/handoff
COMPACT_HANDOFF_WORK := $(COMPACT_BUILD)/handoff_work
COMPACT_HANDOFF_VIEWS = $(COMPACT_HANDOFF_WORK)/views
.PHONY: handoff-compact

# Views of the routed layout
# The block's recipe writes the views under the design's name to the work folder. Its gds
# prerequisite is taken as made (-o gds), because compact-gds has made the derivative's GDS. The abstract and the models are then completed
# again under the cell name, and the other views are copied with their name line changed.
handoff-compact: compact-gds
	$(COMPACT_MAKE) -o gds handoff SHIP_FINAL_DIR=$(COMPACT_LAYOUT_DIR) SHIP_ODB=$(COMPACT_LAYOUT_ODB) \
	  HANDOFF_DIR=$(COMPACT_HANDOFF_VIEWS) HANDOFF_WORK=$(COMPACT_HANDOFF_WORK)
	mkdir -p $(COMPACT_HANDOFF_DIR)
	klayout -zz -r scripts/gds_rename.py -rd gds=$(COMPACT_HANDOFF_VIEWS)/$(DESIGN).gds -rd top=$(DESIGN) \
	  -rd cell=$(COMPACT_NAME) -rd out=$(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME).gds
	$(PYTHON) scripts/handoff_rename.py --design $(DESIGN) --cell $(COMPACT_NAME) --views $(COMPACT_HANDOFF_VIEWS) \
	  $(addprefix --mode ,$(MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) --out $(COMPACT_HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do for mode in $(MODES); do \
	  $(PYTHON) scripts/handoff_liberty.py --lib $(COMPACT_HANDOFF_WORK)/$(DESIGN)_$${mode}_$$corner.lib \
	    --sdc $(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME)_$$mode.sdc \
	    --forwarded $(COMPACT_HANDOFF_WORK)/$(DESIGN)_$${mode}_$$corner.forwarded --cell $(COMPACT_NAME) \
	    --out $(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME)_$${mode}_$$corner.lib || exit 1; \
	done; done
	$(PYTHON) scripts/handoff_lef.py --lef $(COMPACT_HANDOFF_WORK)/$(DESIGN).lef --def $(COMPACT_DEF) \
	  --tech $(TECH_LEF) --cell $(COMPACT_NAME) --out $(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME).lef
	ls -l $(COMPACT_HANDOFF_DIR)

# Checks of the views
# These are the block's checks and tolerances. The abstract's size is checked against the final
# DEF's die, and the abstract is also read beside the block's in one layout tool session, where
# no macro name may come twice. Sign-off proves the netlist under the top module's name, so the
# hand-off netlist must be that netlist with the module renamed.
COMPACT_HANDOFF_CHECK_DIR = $(OWN_DIR)/handoff_compact
COMPACT_BESIDE_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
COMPACT_HANDOFF_SETS = --design $(DESIGN) --cell $(COMPACT_NAME) --views $(COMPACT_HANDOFF_DIR) \
  $(addprefix --mode ,$(MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS)) $(HANDOFF_LIBS)
COMPACT_HANDOFF_CHECKS := handoff-gds-compact handoff-lef-compact handoff-netlist-compact handoff-sdc-compact \
  handoff-liberty-compact
.PHONY: handoff-checks-compact $(COMPACT_HANDOFF_CHECKS)

handoff-checks-compact:
	@failed=""; for check in $(COMPACT_HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks-compact: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-checks-compact: PASS"

handoff-gds-compact:
	klayout -zz -r scripts/check_gds.py -rd gds=$(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME).gds \
	  -rd signed=$(COMPACT_LAYOUT_DIR)/$(DESIGN).gds -rd def=$(COMPACT_DEF) -rd top=$(DESIGN) -rd cell=$(COMPACT_NAME)

handoff-lef-compact:
	$(PYTHON) scripts/check_lef.py --lef $(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME).lef --def $(COMPACT_DEF) \
	  --tech $(TECH_LEF) --cell $(COMPACT_NAME) --obstruct $(HANDOFF_OBSTRUCTED) --reader $(OPENROAD) \
	  --beside $(COMPACT_BESIDE_LEF)

handoff-netlist-compact:
	$(PYTHON) scripts/check_netlist.py --netlist $(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME).v \
	  --proved $(COMPACT_SIGNOFF_DIR)/layout/final.v --top $(DESIGN) --cell $(COMPACT_NAME) \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(COMPACT_HANDOFF_DIR)/$(COMPACT_NAME)_$(corner).spef) \
	  $(HANDOFF_LIBS) --work $(COMPACT_HANDOFF_CHECK_DIR)

handoff-sdc-compact:
	$(PYTHON) scripts/check_sdc.py $(COMPACT_HANDOFF_SETS) --signoff $(COMPACT_SIGNOFF_DIR)/report.json \
	  --tolerance 0.010 --work $(COMPACT_HANDOFF_CHECK_DIR)

handoff-liberty-compact:
	$(PYTHON) scripts/check_liberty.py $(COMPACT_HANDOFF_SETS) --clocks ref_clk aclk hclk scan_clk \
	  --forwarded rx_vclk tx_vclk --tolerance 0.050 --work $(COMPACT_HANDOFF_CHECK_DIR)
