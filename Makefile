# Cowrie-AED build

DESIGN := cowrie_aed
BUILD ?= build
PYTHON ?= python3
# The RTL and bench that ship are patched copies of the frozen ones in $(SRC_DIR) (see below).
SRC_DIR ?= $(BUILD)/src
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SRC_DIR)/design.json'))['files']))")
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
ROUTED_DIR := $(ROUTE_DIR)/final
PHASE_DIR := $(BUILD)/phase
FINAL_DIR := $(BUILD)/final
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

# RTL and bench that ship
# The frozen RTL and bench take ECO 2's patches and those of releases 2.2 to 2.5, in order,
# in copies that a design description of their own names. Both layouts are made from them.
SHIP_PATCHES := eco/eco2_ctrl_rate/rtl.patch eco/eco2_ctrl_rate/bench.patch \
  eco/rel22_port_faults/rtl.patch eco/rel22_port_faults/bench.patch \
  eco/rel23_deembed/rtl.patch eco/rel23_deembed/bench.patch \
  eco/rel24_long_stop/rtl.patch eco/rel24_long_stop/bench.patch \
  eco/rel25_mpf_dating/rtl.patch eco/rel25_mpf_dating/bench.patch
.PHONY: src
# Its bench reads the reference model's cases of release 2.2, since the clock phase word changed.
SHIP_CASES := tests/cases_2_2
src:
	$(STAGE) src $(SRC_DIR) --input scripts/eco_source.py --input rtl --input tb --input design.json \
	  $(addprefix --input ,$(SHIP_PATCHES)) --input $(SHIP_CASES) --output $(SRC_DIR)/design.json -- \
	  $(PYTHON) scripts/eco_source.py --design design.json $(addprefix --patch ,$(SHIP_PATCHES)) \
	  --bench-data $(SHIP_CASES) --out $(SRC_DIR)

# Synthesis
synth: views src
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
	  --output $(ROUTED_DIR)/$(DESIGN).def --output $(ROUTED_DIR)/$(DESIGN).v -- \
	  $(call LAYOUT_ENV,$(ROUTE_DIR),$(ROUTE_DIR)/8_global.odb) ROUTE_STEP=detail FINAL_DIR=$(ROUTED_DIR) \
	  $(PNR_RUN) flow/route.tcl
	$(STAGE) extract $(ROUTE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/extract.tcl \
	  --input $(ROUTE_DIR)/9_routed.odb $(foreach corner,$(EXTRACT_CORNERS),--output $(ROUTE_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(call LAYOUT_ENV,$(ROUTE_DIR),$(ROUTE_DIR)/9_routed.odb) $(PNR_RUN) flow/extract.tcl
	$(call stage_timing,route,$(ROUTE_DIR),$(ROUTE_DIR)/9_routed.odb,FLOW_PARASITICS=spef FLOW_SPEF_DIR=$(ROUTE_DIR),--input $(ROUTE_DIR)/$(DESIGN)_ss_100C_1v60.spef)

# Leaves and the 3G clock path again on the extracted layout
# A scripted change on the routed database: the leaves are sized on the slow corner's extraction,
# each branch and the 3G clock path are timed at every corner in a session of its own, the
# change list is chosen from those tables, the changed and added cells alone are legalized, and
# their nets are routed again.
PHASE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: phase
phase: route
	$(STAGE) phase_changes $(PHASE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/phase_changes.tcl \
	  --input flow/clock_leaves.tcl --input constraints --input $(ROUTE_DIR)/9_routed.odb \
	  --input $(ROUTE_DIR)/$(DESIGN)_ss_100C_1v60.spef --output $(PHASE_DIR)/changes_base.txt -- \
	  $(call LAYOUT_ENV,$(PHASE_DIR),$(ROUTE_DIR)/9_routed.odb) FLOW_SPEF_DIR=$(ROUTE_DIR) \
	  PHASE_CHANGES=$(PHASE_DIR)/changes_base.txt $(PNR_RUN) flow/phase_changes.tcl
	$(foreach corner,$(PHASE_CORNERS),$(STAGE) phase_corner_$(corner) $(PHASE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) \
	  --input flow/phase_corner.tcl --input flow/clock_leaves.tcl --input constraints --input $(ROUTE_DIR)/9_routed.odb \
	  --input $(ROUTE_DIR)/$(DESIGN)_$(corner).spef --input $(PHASE_DIR)/changes_base.txt \
	  --output $(PHASE_DIR)/phases_$(corner).txt -- \
	  $(call LAYOUT_ENV,$(PHASE_DIR),$(ROUTE_DIR)/9_routed.odb) FLOW_SPEF_DIR=$(ROUTE_DIR) PHASE_CORNER=$(corner) \
	  PHASE_CHANGES=$(PHASE_DIR)/changes_base.txt PHASE_TABLE=$(PHASE_DIR)/phases_$(corner).txt $(PNR_RUN) flow/phase_corner.tcl;)
	$(STAGE) phase_choice $(PHASE_DIR) $(FLOW_COMMON) --input flow/phase_choice.tcl --input $(PHASE_DIR)/changes_base.txt \
	  $(foreach corner,$(PHASE_CORNERS),--input $(PHASE_DIR)/phases_$(corner).txt) --output $(PHASE_DIR)/changes.txt -- \
	  $(call LAYOUT_ENV,$(PHASE_DIR),$(PHASE_DIR)/changes_base.txt) PHASE_CHANGES=$(PHASE_DIR)/changes_base.txt \
	  PHASE_CHOICE=$(PHASE_DIR)/changes.txt \
	  PHASE_TABLES="$(foreach corner,$(PHASE_CORNERS),$(corner)=$(PHASE_DIR)/phases_$(corner).txt)" \
	  $(PNR_RUN) flow/phase_choice.tcl
	$(STAGE) phase_eco $(PHASE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/eco.tcl --input constraints \
	  --input $(PHASE_DIR)/changes.txt --input $(ROUTE_DIR)/9_routed.odb --input $(ROUTE_DIR)/$(DESIGN)_ss_100C_1v60.spef \
	  --input $(ROUTE_DIR)/$(DESIGN)_ff_n40C_1v95.spef --output $(PHASE_DIR)/10_eco.odb \
	  --output $(FINAL_DIR)/$(DESIGN).def --output $(FINAL_DIR)/$(DESIGN).v -- \
	  $(call LAYOUT_ENV,$(PHASE_DIR),$(ROUTE_DIR)/9_routed.odb) ECO_CHANGES=$(PHASE_DIR)/changes.txt \
	  FLOW_SPEF_DIR=$(ROUTE_DIR) FINAL_DIR=$(FINAL_DIR) $(PNR_RUN) flow/eco.tcl
	$(STAGE) phase_extract $(PHASE_DIR) --salt "$(PNR_VERSION)" $(FLOW_COMMON) --input flow/extract.tcl \
	  --input $(PHASE_DIR)/10_eco.odb $(foreach corner,$(EXTRACT_CORNERS),--output $(PHASE_DIR)/$(DESIGN)_$(corner).spef) -- \
	  $(call LAYOUT_ENV,$(PHASE_DIR),$(PHASE_DIR)/10_eco.odb) $(PNR_RUN) flow/extract.tcl
	$(call stage_timing,phase,$(PHASE_DIR),$(PHASE_DIR)/10_eco.odb,FLOW_PARASITICS=spef FLOW_SPEF_DIR=$(PHASE_DIR),--input $(PHASE_DIR)/$(DESIGN)_ss_100C_1v60.spef)

# Compact derivative cowrie_aed_compact
# The block's RTL, laid out from its own synthesis with the same flow scripts on an outline of
# its own: its settings are flow/compact.tcl and its build folder $(COMPACT_BUILD). The stages
# are the block's, run by make with the derivative's variables.
COMPACT_NAME := $(DESIGN)_compact
COMPACT_BUILD := $(BUILD)/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml
# Its tools run at a thread count of their own, pinned so that every run repeats exactly,
# which also leaves cores for the block's stages beside it.
COMPACT_THREADS := 4
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) FLOW_VARIANT=$(COMPACT_SETTINGS) \
  TOOL_THREADS=$(COMPACT_THREADS) \
  SRC_DIR=$(SRC_DIR) SIGNOFF_CONFIG=$(COMPACT_CONFIG)
.PHONY: compact compact-floorplan compact-place-global compact-place compact-cts
compact-floorplan: src
	$(COMPACT_MAKE) floorplan
compact-place-global: src
	$(COMPACT_MAKE) place-global
compact-place: src
	$(COMPACT_MAKE) place
compact-cts: src
	$(COMPACT_MAKE) cts
compact: src
	$(COMPACT_MAKE) phase
compact-gds: src
	$(COMPACT_MAKE) gds

# The derivative's flow through global placement with its checks, and sign-off's early run
.PHONY: ci-compact compact-gds
ci-compact: src
	$(COMPACT_MAKE) ci-flow ci-early
	$(MAKE) --no-print-directory check-floorplan-compact

# The shipped layout is the routed block after its phase change
SHIP_DIR := $(PHASE_DIR)
SHIP_FINAL_DIR := $(FINAL_DIR)
SHIP_ODB := $(PHASE_DIR)/10_eco.odb
SHIP_SRC := $(SRC_DIR)
SHIP_CHAINS := $(PLACE_DIR)/scan_chains.rpt

# GDS of a routed layout: $(call gds_stage,NAME,FOLDER)
GDS_LAYOUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds
define gds_stage
	$(STAGE) $(1) $(2) --input scripts/def_to_gds.py --input $(2)/$(DESIGN).def \
	  --input $(VIEWS_DIR) --output $(2)/$(DESIGN).gds -- \
	  klayout -zz -r scripts/def_to_gds.py -rd def=$(2)/$(DESIGN).def -rd gds=$(2)/$(DESIGN).gds \
	  -rd top=$(DESIGN) -rd lyt=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(PLATFORM_LEFS) $(VIEWS_DIR)/$(SRAM).lef" -rd layouts="$(GDS_LAYOUTS)"
endef
gds: phase
	$(call gds_stage,gds,$(SHIP_FINAL_DIR))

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
routed-image: phase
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
SHIP_NAME := $(DESIGN)
SHIP_CONFIG := signoff/$(SHIP_NAME).toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
.PHONY: ci ci-signoff ci-early

# Bench, coverage and mutants run on the RTL that ships, the patched copy.
ci-signoff: src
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

# The compact derivative, with its own sign-off configuration and own checks
COMPACT_SIGNOFF_DIR := $(BUILD)/signoff/$(COMPACT_NAME)
.PHONY: signoff-compact
# The block's hand-off abstract is built too, since the derivative's is read beside it.
signoff-compact: compact-gds handoff-compact handoff
	@status=0; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status

# Whole sign-off
# Every stage to GDS and the hand-off views of both layouts: the block's sign-off run, the
# project's own checks and the rate switch test on the shipped netlist, then the derivative's
# sign-off run and own checks. All run even if one fails. The recipe calls make, so make -n runs it too, sign-off included.
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
SWITCH_LOG := $(OWN_DIR)/rate_switch_netlist.log
SHIP_NETLIST := $(SHIP_FINAL_DIR)/$(DESIGN).v
.PHONY: signoff
signoff: gds handoff compact-gds handoff-compact
	@status=0; \
	signoff run $(SHIP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SHIP_NAME) || status=1; \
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
