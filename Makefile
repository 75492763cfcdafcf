# Cowrie-AED build

DESIGN := cowrie_aed
BUILD ?= build
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC ?= constraints/func_3g.sdc
CHECK_SDCS ?= constraints/func_3g.sdc constraints/func_hd.sdc constraints/scan_shift.sdc
OPENROAD ?= openroad

# Kit and flow platform, where this machine installs them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Kit views
SC_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# Stage folders
VIEWS_DIR := $(BUILD)/views
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
ECO_DIR := $(BUILD)/eco1
ECO_FINAL_DIR := $(ECO_DIR)/final
HANDOFF_DIR := $(BUILD)/handoff
EQ_DIR := $(BUILD)/equivalence
CHECK_DIR := $(BUILD)/checks

# Stage runner
# A stage runs again only when the content of its inputs or its command changes.
STAGE := $(PYTHON) scripts/run_stage.py
# A derivative layout names its own settings file in FLOW_VARIANT.
FLOW_VARIANT ?=
FLOW_COMMON := --input flow/settings.tcl --input flow/common.tcl --input $(VIEWS_DIR) \
  $(if $(FLOW_VARIANT),--input $(FLOW_VARIANT))
LAYOUT_ENV = env VIEWS_DIR=$(VIEWS_DIR) FLOW_OUT=$(1) FLOW_INPUT=$(2) FLOW_SDC=$(SDC) \
  $(if $(FLOW_VARIANT),FLOW_VARIANT=$(FLOW_VARIANT))

# Equivalence check
# The last netlist of the CI flow is proved by default, the placed one with EQ_STAGE=place.
EQ_STAGE ?= place-global
EQ_NETLIST = $(if $(filter place,$(EQ_STAGE)),$(PLACE_DIR)/6_placed.v,$(PLACE_DIR)/5_stitched.v)
EQ_LIBS = $(SC_LIB) $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

include tools/tools.mk

.DEFAULT_GOAL := place
.PHONY: views synth floorplan place-global place ci-flow check-floorplan layout-image
.PHONY: cts route gds handoff routed-image

# SRAM run-time views
views:
	$(STAGE) views $(VIEWS_DIR) --input scripts/sram_views.py \
	  --input $(SRAM_DIR)/lef/$(SRAM).lef --input $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib \
	  --output $(VIEWS_DIR)/$(SRAM).lef --output $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib -- \
	  $(PYTHON) scripts/sram_views.py --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	  --lib $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib --out $(VIEWS_DIR)

# Synthesis
synth: views
	$(STAGE) synth $(SYNTH_DIR) --salt "$(SYNTH_VERSION)" --input tools/synth.tcl --input constraints \
	  --input $(VIEWS_DIR) $(addprefix --input ,$(RTL_FILES)) --output $(SYNTH_DIR)/$(DESIGN).v -- \
	  env VIEWS_DIR=$(VIEWS_DIR) $(SYNTH_RUN) $(SYNTH_DIR) $(SDC) $(RTL_FILES)

# Floorplan, scan flops and power grid
floorplan: synth
	$(STAGE) floorplan $(FLOORPLAN_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/floorplan.tcl \
	  --input $(SYNTH_DIR)/$(DESIGN).v --output $(FLOORPLAN_DIR)/1_floorplan.odb -- \
	  $(call LAYOUT_ENV,$(FLOORPLAN_DIR),$(SYNTH_DIR)/$(DESIGN).v) $(PNR_RUN) flow/floorplan.tcl
	$(STAGE) scan_swap $(FLOORPLAN_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/scan_swap.tcl \
	  --input $(FLOORPLAN_DIR)/1_floorplan.odb --output $(FLOORPLAN_DIR)/2_scan_swap.odb -- \
	  $(call LAYOUT_ENV,$(FLOORPLAN_DIR),$(FLOORPLAN_DIR)/1_floorplan.odb) $(PNR_RUN) flow/scan_swap.tcl
	$(STAGE) pdn $(FLOORPLAN_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/pdn.tcl \
	  --input $(FLOORPLAN_DIR)/2_scan_swap.odb --output $(FLOORPLAN_DIR)/3_pdn.odb -- \
	  $(call LAYOUT_ENV,$(FLOORPLAN_DIR),$(FLOORPLAN_DIR)/2_scan_swap.odb) $(PNR_RUN) flow/pdn.tcl

# First global placement and scan chains
place-global: floorplan
	$(STAGE) global_place $(PLACE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/place.tcl \
	  --input constraints --input $(FLOORPLAN_DIR)/3_pdn.odb --output $(PLACE_DIR)/4_global.odb -- \
	  $(call LAYOUT_ENV,$(PLACE_DIR),$(FLOORPLAN_DIR)/3_pdn.odb) PLACE_STEP=global $(PNR_RUN) flow/place.tcl
	$(STAGE) scan_stitch $(PLACE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/scan_stitch.tcl \
	  --input $(PLACE_DIR)/4_global.odb --output $(PLACE_DIR)/5_stitched.odb -- \
	  $(call LAYOUT_ENV,$(PLACE_DIR),$(PLACE_DIR)/4_global.odb) $(PNR_RUN) flow/scan_stitch.tcl

# Placement with the chains, repair and legal placement
place: place-global
	$(STAGE) detail_place $(PLACE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/place.tcl \
	  --input constraints --input $(PLACE_DIR)/5_stitched.odb --output $(PLACE_DIR)/6_placed.odb -- \
	  $(call LAYOUT_ENV,$(PLACE_DIR),$(PLACE_DIR)/5_stitched.odb) PLACE_STEP=detail $(PNR_RUN) flow/place.tcl

# Timing of a stage in every mode: $(call stage_timing,STAGE,DIR,ODB,EXTRA_ENV,EXTRA_INPUTS)
MODES := func_3g func_hd scan_shift
define stage_timing
	$(foreach mode,$(MODES),$(STAGE) $(1)_timing_$(mode) $(2) --salt "$(PNR_VERSION)" $(FLOW_COMMON) \
	  --input flow/report_timing.tcl --input flow/report_clocks.tcl --input constraints --input $(3) $(5) -- \
	  sh -c '$(call LAYOUT_ENV,$(2),$(3)) FLOW_SDC=constraints/$(mode).sdc $(4) $(PNR_RUN) flow/report_timing.tcl && \
	  $(call LAYOUT_ENV,$(2),$(3)) FLOW_SDC=constraints/$(mode).sdc $(4) $(PNR_RUN) flow/report_clocks.tcl' \
	  && grep -h "^timing\|^clocks" $(2)/$(1)_timing_$(mode).log;
	)
endef

# Clock trees and repair
cts: place
	$(STAGE) cts $(CTS_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/cts.tcl --input flow/clock_drivers.tcl \
	  --input flow/clock_leaves.tcl --input tools/layout_hooks.tcl \
	  --input constraints --input $(PLACE_DIR)/6_placed.odb --output $(CTS_DIR)/7_cts.odb -- \
	  $(call LAYOUT_ENV,$(CTS_DIR),$(PLACE_DIR)/6_placed.odb) $(PNR_RUN) flow/cts.tcl
	$(call stage_timing,cts,$(CTS_DIR),$(CTS_DIR)/7_cts.odb,FLOW_PARASITICS=estimate)

# Global and detailed routing, parasitics of each corner
EXTRACT_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
route: cts
	$(STAGE) global_route $(ROUTE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/route.tcl \
	  --input flow/clock_leaves.tcl --input tools/layout_hooks.tcl \
	  --input constraints --input $(CTS_DIR)/7_cts.odb --output $(ROUTE_DIR)/8_global.odb -- \
	  $(call LAYOUT_ENV,$(ROUTE_DIR),$(CTS_DIR)/7_cts.odb) ROUTE_STEP=global $(PNR_RUN) flow/route.tcl
	$(STAGE) detail_route $(ROUTE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/route.tcl \
	  --input tools/layout_hooks.tcl --input constraints --input $(ROUTE_DIR)/8_global.odb --output $(ROUTE_DIR)/9_routed.odb \
	  --output $(FINAL_DIR)/$(DESIGN).def --output $(FINAL_DIR)/$(DESIGN).v -- \
	  $(call LAYOUT_ENV,$(ROUTE_DIR),$(ROUTE_DIR)/8_global.odb) ROUTE_STEP=detail FINAL_DIR=$(FINAL_DIR) \
	  $(PNR_RUN) flow/route.tcl
	$(STAGE) extract $(ROUTE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/extract.tcl \
	  --input $(ROUTE_DIR)/9_routed.odb $(foreach corner,$(EXTRACT_CORNERS),--output $(ROUTE_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(call LAYOUT_ENV,$(ROUTE_DIR),$(ROUTE_DIR)/9_routed.odb) $(PNR_RUN) flow/extract.tcl
	$(call stage_timing,route,$(ROUTE_DIR),$(ROUTE_DIR)/9_routed.odb,FLOW_PARASITICS=spef FLOW_SPEF_DIR=$(ROUTE_DIR),--input $(ROUTE_DIR)/$(DESIGN)_ss_100C_1v60.spef)

# Engineering change 1: the vclk duty cycle
# The change list resizes cells of the routed base layout. Only the resized cells may move,
# and only their nets are routed again.
ECO_CHANGES := eco/eco1_vclk_duty/changes.txt
.PHONY: eco base-gds eco1-gds
eco: route
	$(STAGE) eco $(ECO_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/eco.tcl --input constraints \
	  --input $(ECO_CHANGES) --input $(ROUTE_DIR)/9_routed.odb --input $(ROUTE_DIR)/$(DESIGN)_ss_100C_1v60.spef \
	  --input $(ROUTE_DIR)/$(DESIGN)_ff_n40C_1v95.spef --output $(ECO_DIR)/10_eco.odb \
	  --output $(ECO_FINAL_DIR)/$(DESIGN).def --output $(ECO_FINAL_DIR)/$(DESIGN).v -- \
	  $(call LAYOUT_ENV,$(ECO_DIR),$(ROUTE_DIR)/9_routed.odb) ECO_CHANGES=$(ECO_CHANGES) FLOW_SPEF_DIR=$(ROUTE_DIR) \
	  FINAL_DIR=$(ECO_FINAL_DIR) $(PNR_RUN) flow/eco.tcl
	$(STAGE) eco_extract $(ECO_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/extract.tcl \
	  --input $(ECO_DIR)/10_eco.odb $(foreach corner,$(EXTRACT_CORNERS),--output $(ECO_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(call LAYOUT_ENV,$(ECO_DIR),$(ECO_DIR)/10_eco.odb) $(PNR_RUN) flow/extract.tcl
	$(call stage_timing,eco,$(ECO_DIR),$(ECO_DIR)/10_eco.odb,FLOW_PARASITICS=spef FLOW_SPEF_DIR=$(ECO_DIR),--input $(ECO_DIR)/$(DESIGN)_ss_100C_1v60.spef)

# Engineering change 2: CTRL.RATE keeps the running rate across hresetn alone
# The RTL and bench changes are patches that apply to copies of rtl/ and tb/, which a design
# description of their own names. The copy is synthesized with the flow's script, and the
# change list (generated from the two netlists and ECO 1's layout, and committed) edits ECO 1's
# routed database: cells are added, removed and reconnected, the new cells are placed with every
# other cell locked, and the touched nets are routed again.
ECO2_PATCH_DIR := eco/eco2_ctrl_rate
ECO2_PATCHES := $(ECO2_PATCH_DIR)/rtl.patch $(ECO2_PATCH_DIR)/bench.patch
ECO2_DIR := $(BUILD)/eco2
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_SRC := $(ECO2_DIR)/src
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_CHANGES := $(ECO2_PATCH_DIR)/changes.txt
ECO2_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO2_SRC)/design.json'))['files']))")
ECO2_LIBS := $(SC_LIB) $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
.PHONY: eco2-src eco2-synth eco2-changes eco2

eco2-src:
	$(STAGE) eco2_src $(ECO2_DIR) --input scripts/eco_source.py --input rtl --input tb --input design.json \
	  $(addprefix --input ,$(ECO2_PATCHES)) --output $(ECO2_SRC)/design.json -- \
	  $(PYTHON) scripts/eco_source.py --design design.json $(addprefix --patch ,$(ECO2_PATCHES)) --out $(ECO2_SRC)

eco2-synth: eco2-src views
	$(STAGE) eco2_synth $(ECO2_SYNTH_DIR) --salt "$(SYNTH_VERSION)" --input tools/synth.tcl --input constraints \
	  --input $(VIEWS_DIR) --input $(ECO2_SRC)/rtl --output $(ECO2_SYNTH_DIR)/$(DESIGN).v -- \
	  env VIEWS_DIR=$(VIEWS_DIR) $(SYNTH_RUN) $(ECO2_SYNTH_DIR) $(SDC) $(ECO2_RTL_FILES)

# The committed change list must be what its generator gives now.
eco2-changes: eco2-synth eco synth
	$(STAGE) eco2_changes $(ECO2_DIR) --input scripts/eco_patch.py --input scripts/eco_netlist.py \
	  --input scripts/liberty.py --input $(SYNTH_DIR)/$(DESIGN).v --input $(ECO2_SYNTH_DIR)/$(DESIGN).v \
	  --input $(ECO_FINAL_DIR)/$(DESIGN).v --input $(ECO_FINAL_DIR)/$(DESIGN).def --input $(PLACE_DIR)/scan_chains.rpt \
	  --output $(ECO2_DIR)/changes.txt -- \
	  env PYTHONHASHSEED=0 $(PYTHON) scripts/eco_patch.py --frozen $(SYNTH_DIR)/$(DESIGN).v \
	  --patched $(ECO2_SYNTH_DIR)/$(DESIGN).v --layout $(ECO_FINAL_DIR)/$(DESIGN).v --def $(ECO_FINAL_DIR)/$(DESIGN).def \
	  --chains $(PLACE_DIR)/scan_chains.rpt $(addprefix --lib ,$(ECO2_LIBS)) \
	  --title "ECO 2: CTRL.RATE keeps the running rate across hresetn alone, on ECO 1's routed layout" \
	  --out $(ECO2_DIR)/changes.txt
	@if cmp -s $(ECO2_DIR)/changes.txt $(ECO2_CHANGES); then echo "eco2-changes: $(ECO2_CHANGES) is up to date"; \
	else diff $(ECO2_CHANGES) $(ECO2_DIR)/changes.txt | head -20; \
	  echo "eco2-changes: FAIL, $(ECO2_CHANGES) differs from its generator's output $(ECO2_DIR)/changes.txt"; exit 1; fi

eco2: eco eco2-changes
	$(STAGE) eco $(ECO2_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/eco.tcl --input constraints \
	  --input $(ECO2_CHANGES) --input $(ECO_DIR)/10_eco.odb --input $(ECO_DIR)/$(DESIGN)_ss_100C_1v60.spef \
	  --input $(ECO_DIR)/$(DESIGN)_ff_n40C_1v95.spef --input $(PLACE_DIR)/scan_chains.rpt --output $(ECO2_DIR)/10_eco.odb \
	  --output $(ECO2_FINAL_DIR)/$(DESIGN).def --output $(ECO2_FINAL_DIR)/$(DESIGN).v --output $(ECO2_DIR)/scan_chains.rpt -- \
	  $(call LAYOUT_ENV,$(ECO2_DIR),$(ECO_DIR)/10_eco.odb) ECO_CHANGES=$(ECO2_CHANGES) FLOW_SPEF_DIR=$(ECO_DIR) \
	  FINAL_DIR=$(ECO2_FINAL_DIR) SCAN_CHAINS_IN=$(PLACE_DIR)/scan_chains.rpt $(PNR_RUN) flow/eco.tcl
	$(STAGE) eco_extract $(ECO2_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/extract.tcl \
	  --input $(ECO2_DIR)/10_eco.odb $(foreach corner,$(EXTRACT_CORNERS),--output $(ECO2_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(call LAYOUT_ENV,$(ECO2_DIR),$(ECO2_DIR)/10_eco.odb) $(PNR_RUN) flow/extract.tcl
	$(call stage_timing,eco,$(ECO2_DIR),$(ECO2_DIR)/10_eco.odb,FLOW_PARASITICS=spef FLOW_SPEF_DIR=$(ECO2_DIR),--input $(ECO2_DIR)/$(DESIGN)_ss_100C_1v60.spef)

# Compact derivative cowrie_aed_compact
# Release 1.3.1's function, ECO 2's patched RTL, laid out from its own synthesis with the same
# flow scripts on an outline of its own: its settings are flow/compact.tcl and its build folder
# $(COMPACT_BUILD). The stages are the block's, run by make with the derivative's variables.
COMPACT_NAME := $(DESIGN)_compact
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml
# Its tools run at a thread count of their own, pinned so that every run repeats exactly,
# which also leaves cores for the block's stages beside it.
COMPACT_THREADS := 4
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_VARIANT=$(COMPACT_SETTINGS) \
  TOOL_THREADS=$(COMPACT_THREADS) \
  RTL_FILES="$(ECO2_RTL_FILES)" SIGNOFF_CONFIG=$(COMPACT_CONFIG)
.PHONY: compact compact-floorplan compact-place-global compact-place compact-cts
compact-floorplan: eco2-src
	$(COMPACT_MAKE) floorplan
compact-place-global: eco2-src
	$(COMPACT_MAKE) place-global
compact-place: eco2-src
	$(COMPACT_MAKE) place
compact-cts: eco2-src
	$(COMPACT_MAKE) cts
compact: eco2-src
	$(COMPACT_MAKE) route
compact-gds: eco2-src
	$(COMPACT_MAKE) base-gds

# The derivative's flow through global placement with its checks, and sign-off's early run
.PHONY: ci-compact compact-gds
ci-compact: eco2-src
	$(COMPACT_MAKE) ci-flow ci-early
	$(MAKE) --no-print-directory check-floorplan-compact

# The shipped layout is ECO 2's
SHIP_DIR := $(ECO2_DIR)
SHIP_FINAL_DIR := $(ECO2_FINAL_DIR)
SHIP_ODB := $(ECO2_DIR)/10_eco.odb
SHIP_SRC := $(ECO2_SRC)
SHIP_CHAINS := $(ECO2_DIR)/scan_chains.rpt

# GDS of a routed layout: $(call gds_stage,NAME,FOLDER)
GDS_LAYOUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds
define gds_stage
	$(STAGE) $(1) $(2) --input scripts/def_to_gds.py --input $(2)/$(DESIGN).def \
	  --input $(VIEWS_DIR) --output $(2)/$(DESIGN).gds -- \
	  klayout -zz -r scripts/def_to_gds.py -rd def=$(2)/$(DESIGN).def -rd gds=$(2)/$(DESIGN).gds \
	  -rd top=$(DESIGN) -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(PLATFORM_LEFS) $(VIEWS_DIR)/$(SRAM).lef" -rd layouts="$(GDS_LAYOUTS)"
endef
gds: eco2
	$(call gds_stage,gds,$(SHIP_FINAL_DIR))
eco1-gds: eco
	$(call gds_stage,gds,$(ECO_FINAL_DIR))
base-gds: route
	$(call gds_stage,gds,$(FINAL_DIR))

# Hand-off views
# The netlist, parasitics and constraints are written from the final DEF, as sign-off reads the layout.
# Each timing model is written in a session of one corner, so that no view mixes corners.
# The timer's models and abstract go to a work folder, and scripts complete them
# into the hand-off folder.
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_WORK := $(BUILD)/handoff_work
TECH_LEF := $(firstword $(PLATFORM_LEFS))
handoff: gds
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(SHIP_FINAL_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/
	$(STAGE) handoff_netlist $(HANDOFF_WORK) --input flow/settings.tcl --input flow/handoff_netlist.tcl \
	  --input $(VIEWS_DIR) --input $(SHIP_FINAL_DIR)/$(DESIGN).def --output $(HANDOFF_DIR)/$(DESIGN).v \
	  $(foreach corner,$(HANDOFF_CORNERS),--output $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) -- \
	  env VIEWS_DIR=$(VIEWS_DIR) FLOW_OUT=$(HANDOFF_DIR) FLOW_INPUT=$(SHIP_FINAL_DIR)/$(DESIGN).def \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_netlist.tcl
	$(foreach mode,$(MODES),$(STAGE) handoff_sdc_$(mode) $(HANDOFF_WORK) --input flow/settings.tcl \
	  --input flow/handoff_sdc.tcl --input constraints --input $(VIEWS_DIR) --input $(SHIP_FINAL_DIR)/$(DESIGN).def \
	  $(foreach corner,$(HANDOFF_CORNERS),--input $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	  --output $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc -- \
	  env VIEWS_DIR=$(VIEWS_DIR) FLOW_OUT=$(HANDOFF_DIR) FLOW_INPUT=$(SHIP_FINAL_DIR)/$(DESIGN).def FLOW_SDC=constraints/$(mode).sdc \
	  FLOW_SPEF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -no_init -threads 4 -exit flow/handoff_sdc.tcl;)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(STAGE) handoff_$(mode)_$(corner) $(HANDOFF_WORK) \
	  --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/handoff.tcl --input constraints \
	  --input $(SHIP_ODB) --input $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef \
	  --output $(HANDOFF_WORK)/$(DESIGN)_$(mode)_$(corner).lib -- \
	  $(call LAYOUT_ENV,$(HANDOFF_WORK),$(SHIP_ODB)) FLOW_SDC=constraints/$(mode).sdc \
	  HANDOFF_CORNER=$(corner) FLOW_SPEF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl;))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES),$(PYTHON) scripts/handoff_liberty.py \
	  --lib $(HANDOFF_WORK)/$(DESIGN)_$(mode)_$(corner).lib --sdc $(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc \
	  --forwarded $(HANDOFF_WORK)/$(DESIGN)_$(mode)_$(corner).forwarded \
	  --out $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib;))
	$(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF_WORK)/$(DESIGN).lef --def $(SHIP_FINAL_DIR)/$(DESIGN).def \
	  --tech $(TECH_LEF) --out $(HANDOFF_DIR)/$(DESIGN).lef
	ls -l $(HANDOFF_DIR)

# Picture of the routed layout
routed-image: eco2
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SHIP_FINAL_DIR)/$(DESIGN).def \
	  LAYOUT_LEFS="$(PLATFORM_LEFS) $(VIEWS_DIR)/$(SRAM).lef" LAYOUT_IMAGE=doc/images/routed.png \
	  $(OPENROAD) -exit scripts/layout_image.tcl

# Small picture of the derivative's routed layout, for the README
.PHONY: compact-image
compact-image: compact
	mkdir -p doc/images $(COMPACT_BUILD)/images
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_BUILD)/final/$(DESIGN).def \
	  LAYOUT_LEFS="$(PLATFORM_LEFS) $(COMPACT_BUILD)/views/$(SRAM).lef" LAYOUT_IMAGE=$(COMPACT_BUILD)/images/routed.png \
	  $(OPENROAD) -exit scripts/layout_image.tcl
	convert $(COMPACT_BUILD)/images/routed.png -resize 800x -colors 64 doc/images/compact_routed.png

# Sign-off checks of the layout
LAYOUT_SIGNOFF_CHECKS ?= slack,electrical,clocks,routing,antenna,placement,macros,grid
.PHONY: signoff-layout
signoff-layout: gds
	signoff run $(SHIP_CONFIG) --only $(LAYOUT_SIGNOFF_CHECKS) --out $(BUILD)/signoff/layout -j 8

# Flow checks of CI
# Every mode's SDC is read on the stitched design after global placement.
ci-flow: place-global
	mkdir -p $(CHECK_DIR)
	@status=0; for sdc in $(CHECK_SDCS); do \
	  log=$(CHECK_DIR)/check_flow_$$(basename $$sdc .sdc).log; \
	  echo "ci-flow: checking with $$sdc, log in $$log"; \
	  $(call LAYOUT_ENV,$(CHECK_DIR),$(PLACE_DIR)/5_stitched.odb) FLOW_SDC=$$sdc \
	    $(PNR_RUN) scripts/check_flow.tcl > $$log 2>&1 || status=1; \
	  grep -A8 check_flow $$log | grep -v "^--"; \
	done; exit $$status

# Floorplan and scan targets
CHECK_DEF ?= $(PLACE_DIR)/5_stitched.def
check-floorplan: place-global
	$(PYTHON) scripts/check_floorplan.py --def $(CHECK_DEF) --settings flow/settings.tcl \
	  $(addprefix --lef ,$(PLATFORM_LEFS) $(VIEWS_DIR)/$(SRAM).lef)

# Picture of the placed layout
layout-image: place
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/6_placed.def \
	  LAYOUT_LEFS="$(PLATFORM_LEFS) $(VIEWS_DIR)/$(SRAM).lef" LAYOUT_IMAGE=doc/images/placed.png \
	  $(OPENROAD) -exit scripts/layout_image.tcl

# Continuous integration
# Sign-off's source checks, bench, coverage and mutants, the flow through
# global placement with its checks, equivalence of that netlist, sign-off's
# early run on the stitched layout, and the floorplan targets.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SHIP_NAME := $(DESIGN)_eco2
SHIP_CONFIG := signoff/$(SHIP_NAME).toml
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
.PHONY: ci ci-signoff ci-early

# Bench, coverage and mutants run on the RTL that ships, ECO 2's patched copy.
ci-signoff: eco2-src
	signoff validate $(ECO1_CONFIG)
	signoff validate $(SHIP_CONFIG)
	signoff validate $(COMPACT_CONFIG)
	signoff run $(SHIP_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci -j $(CI_CORES)

ci-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/5_stitched.def --out $(BUILD)/signoff/early

ci: ci-signoff ci-flow equivalence ci-early check-floorplan ci-compact

# Own checks beside sign-off
include scripts/checks.mk
include scripts/compact_checks.mk
include scripts/handoff_compact.mk

# Clock figures of an ECO's start layout, recorded beside the ECO's own
# The base misses the 3G phase, so the verdicts are kept without failing the target, but
# every session must finish and write its rows. ECO 2 starts from ECO 1's layout.
ECO_START_NAME ?= eco2_start
ECO_START_LAYOUT ?= $(ECO_FINAL_DIR)
ECO_START_SPEF_DIR ?= $(ECO_DIR)
ECO_START_DIR := $(CHECK_DIR)/$(ECO_START_NAME)
.PHONY: eco-start-figures
eco-start-figures: eco
	@mkdir -p $(ECO_START_DIR)
	@echo "eco_start: clock figures of $(ECO_START_LAYOUT)/$(DESIGN).def in $(ECO_START_DIR)"
	@for target in own-clock-edges own-clock-figures; do \
	  $(MAKE) --no-print-directory $$target OWN_DIR=$(ECO_START_DIR) \
	    FINAL_DEF=$(ECO_START_LAYOUT)/$(DESIGN).def EDGE_SPEF_DIR=$(ECO_START_SPEF_DIR) \
	    CLOCK_LAYOUT=$(ECO_START_LAYOUT)/$(DESIGN).def \
	    CLOCK_SPEF=$(ECO_START_SPEF_DIR)/$(DESIGN)_CORNER.spef > $(ECO_START_DIR)/$$target.log 2>&1; \
	  grep -h '^clock_edges: \(PASS\|FAIL\)$$\|^clock_figures: \(PASS\|FAIL\)$$' $(ECO_START_DIR)/$$target.log; \
	done; \
	status=0; for table in clock_edges.txt clock_figures.txt; do \
	  [ -s $(ECO_START_DIR)/$$table ] || { echo "eco_start: FAIL, $(ECO_START_DIR)/$$table is missing"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then \
	  if grep -q 'did not finish\|lacks a section' $(ECO_START_DIR)/own-clock-*.log || \
	     grep -q 'missing' $(ECO_START_DIR)/clock_edges.txt $(ECO_START_DIR)/clock_figures.txt || \
	     [ "$$(grep -c ' \(PASS\|FAIL\)' $(ECO_START_DIR)/clock_edges.txt)" != 24 ]; then \
	    echo "eco_start: FAIL, the base's clock figures are incomplete, see $(ECO_START_DIR)"; status=1; fi; \
	fi; \
	if [ $$status -eq 0 ]; then echo "eco_start: recorded"; fi; exit $$status

# Release 1.2, ECO 1's layout, with its own sign-off configuration
.PHONY: signoff-eco1
signoff-eco1: eco1-gds
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_eco1

# Release 2.0, the compact derivative, with its own sign-off configuration and own checks
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/$(COMPACT_NAME)
.PHONY: signoff-compact
# The block's hand-off abstract is built too, since the derivative's is read beside it.
signoff-compact: compact-gds handoff-compact handoff
	@status=0; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status

# Whole sign-off
# Every stage to GDS and the hand-off views of both layouts: ECO 2's sign-off run, its start's
# clock figures, the high phase by stage, the project's own checks and the rate switch test on
# the shipped netlist, then the derivative's sign-off run and own checks. All run even if
# one fails. The recipe calls make, so make -n runs it too, sign-off included.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
SWITCH_LOG := $(OWN_DIR)/rate_switch_netlist.log
SHIP_NETLIST := $(SHIP_FINAL_DIR)/$(DESIGN).v
.PHONY: signoff
signoff: gds handoff compact-gds handoff-compact
	@status=0; \
	signoff run $(SHIP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SHIP_NAME) || status=1; \
	$(MAKE) --no-print-directory eco-start-figures || status=1; \
	$(MAKE) --no-print-directory clock-stages || status=1; \
	$(MAKE) --no-print-directory eco2-changes || status=1; \
	$(MAKE) --no-print-directory own-checks NETLIST=$(SHIP_NETLIST) SCAN_CHAINS=$(SHIP_CHAINS) || status=1; \
	mkdir -p $(OWN_DIR); \
	echo "rate_switch: testing $(SHIP_NETLIST), output in $(SWITCH_LOG)"; \
	$(MAKE) --no-print-directory rate-switch-test SWITCH_NETLIST=$(SHIP_NETLIST) > $(SWITCH_LOG) 2>&1; \
	switch_status=$$?; \
	grep '^rate_switch: ' $(SWITCH_LOG); \
	if [ $$switch_status -ne 0 ] || ! grep -q '^rate_switch: PASS$$' $(SWITCH_LOG); then \
	  echo "rate-switch-test on $(SHIP_NETLIST): FAIL"; status=1; \
	else echo "rate-switch-test on $(SHIP_NETLIST): PASS"; fi; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status
