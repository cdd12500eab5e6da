# titania_smem: synthesis and layout, one database per stage under build/titania_smem.
#
# The kit lists and the stamp function come from mk/kit.mk. A stage is
# redone when the content of one of its inputs changes.

TOP_BUILD := $(BUILD)/titania_smem
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
  views/pll/cluster_pll.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/titania_smem/func.sdc
TOP_LAYOUT_SDC := constraints/titania_smem/layout.sdc
TOP_SHIFT_SDC := constraints/titania_smem/shift.sdc

# PLL views
PLL_LEF := views/pll/cluster_pll.lef
PLL_LIB_SS := views/pll/cluster_pll_ss.lib
PLL_LIB_FF := views/pll/cluster_pll_ff.lib

# Tile views: the tile flow's abstract and Liberty (TILE_VIEW_DIR, from
# mk/tile.mk) once they exist, else a stand-in drawn from the planned outline
# and the tile's ports. The tile's views are taken as they stand: no top
# target runs the tile flow, and a stage sees their change by its stamp.
TILE_PLACEHOLDER_DIR := $(TOP_BUILD)/placeholder
ifneq ($(wildcard $(TILE_VIEW_DIR)/smem_tile.lef),)
TOP_TILE_LEF := $(TILE_VIEW_DIR)/smem_tile.lef
TOP_TILE_LIB := $(TILE_VIEW_DIR)/smem_tile_ss.lib
TOP_TILE_LIB_FF := $(TILE_VIEW_DIR)/smem_tile_ff.lib
TOP_TILE_MADE :=
else
TOP_TILE_LEF := $(TILE_PLACEHOLDER_DIR)/smem_tile.lef
TOP_TILE_LIB := $(TILE_PLACEHOLDER_DIR)/smem_tile.lib
TOP_TILE_LIB_FF := $(TILE_PLACEHOLDER_DIR)/smem_tile.lib
TOP_TILE_MADE := $(TOP_TILE_LEF) $(TOP_TILE_LIB)
endif

TOP_LIBS := $(KIT_SS_LIBS) $(PLL_LIB_SS) $(TOP_TILE_LIB)
TOP_FAST_LIBS := $(KIT_FF_LIBS) $(PLL_LIB_FF) $(TOP_TILE_LIB_FF)
TOP_LEFS := $(KIT_LEFS) $(PLL_LEF) $(TOP_TILE_LEF)
TOP_SETUP := flow/titania_smem/setup.tcl $(TILE_FLOW_LIB)
TOP_DONT_USE := $(KIT_DONT_USE)

# $(call top_stage,SCRIPT,STAGE)
top_stage = FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_LAYOUT_SDC) FLOW_RC=$(KIT_RC) FLOW_TRACKS=$(KIT_TRACKS) FLOW_DONT_USE="$(KIT_LAYOUT_DONT_USE)" \
  FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" \
  FLOW_RCX=$(KIT_RCX) FLOW_NETLIST=$(TOP_BUILD)/1_synth.v FLOW_TOOL_SETTINGS="$(PLACE_ROUTE_SETTINGS)" \
  $(call place_route,$(1),$(TOP_BUILD)/logs/$(2).log)

# tile stand-in
$(TILE_PLACEHOLDER_DIR)/smem_tile.lef $(TILE_PLACEHOLDER_DIR)/smem_tile.lib &: flow/titania_smem/tile_placeholder.tcl
	tclsh flow/titania_smem/tile_placeholder.tcl $(TILE_PLACEHOLDER_DIR)

# PLL Liberty, from its generator
views/pll/cluster_pll_%.lib: views/pll/cluster_pll_lib.tcl
	tclsh $<

# synthesis, with the tiles and the PLL as black boxes
$(TOP_BUILD)/1_synth.stamp: tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_MADE) $(PLL_LIB_SS) FORCE
	$(call stamp,tools/synth.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_LIBS), \
	  $(SYNTHESIS_VERSION) $(TOP_DONT_USE) $(TOP_RTL))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(call synthesize,titania_smem,$(TOP_RTL),$(TOP_LIBS),$(TOP_SDC),$(TOP_DONT_USE),, \
	  smem_tile cluster_pll,$@,$(TOP_BUILD)/reports,$(TOP_BUILD)/synth_stages) \
	  > $(TOP_BUILD)/logs/1_synth.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(TOP_BUILD)/logs/1_synth.log

# floorplan
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(TOP_TILE_MADE) $(PLL_LEF) FORCE
	$(call stamp,$< flow/titania_smem/floorplan.tcl flow/scan/swap.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT_SDC) $(TOP_LEFS) $(TOP_LIBS), \
	  $(PLACE_ROUTE_VERSION) $(KIT_LAYOUT_DONT_USE))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	@mkdir -p $(TOP_BUILD)/logs
	$(call top_stage,flow/titania_smem/floorplan.tcl,2_floorplan) > /dev/null

# power grid and bumps
$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/titania_smem/pdn.tcl flow/titania_smem/bumps.csv $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT_SDC), \
	  $(PLACE_ROUTE_VERSION))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_stage,flow/titania_smem/pdn.tcl,3_pdn) > /dev/null

# placement, port buffers and placed timing
$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/titania_smem/place.tcl flow/titania_smem/scan.tcl flow/scan/chains.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT_SDC),$(PLACE_ROUTE_VERSION))

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call top_stage,flow/titania_smem/place.tcl,4_place) > /dev/null
	@grep -A 12 -e 'Final congestion report' -e 'GRT-9011' $(TOP_BUILD)/logs/4_place.log >> $(TOP_BUILD)/reports/place_summary.rpt
	@cat $(TOP_BUILD)/reports/place_summary.rpt

$(TOP_BUILD)/4_place.def $(TOP_BUILD)/4_place.v: $(TOP_BUILD)/4_place.odb

# clock tree and repair at both corners
$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/4_place.odb $(PLL_LIB_FF) FORCE
	$(call stamp,$< flow/titania_smem/cts.tcl flow/titania_smem/tile_clock.tcl flow/titania_smem/scan.tcl flow/scan/chains.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT_SDC) $(TOP_FAST_LIBS),$(PLACE_ROUTE_VERSION))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp
	$(call top_stage,flow/titania_smem/cts.tcl,5_cts) > /dev/null

# scan chain list: tile i's chains on bits 2i and 2i+1, shifted by the
# cluster clock, which is clk_ref in shift mode, then the spine's four
$(TOP_BUILD)/scan_chains.tsv: $(TOP_BUILD)/5_cts.odb $(TILE_BUILD)/scan_chains.tsv
	{ head -n 1 $(TOP_BUILD)/spine_chains.tsv; \
	  for tile in 0 1 2 3 4 5 6 7; do \
	    tail -n +2 $(TILE_BUILD)/scan_chains.tsv | awk -F '\t' -v OFS='\t' -v tile=$$tile \
	      '{ $$1 = 2 * tile + $$1; $$2 = "clk_ref"; $$4 = "u_tile" tile "/" $$4; $$5 = "u_tile" tile "/" $$5; print }'; \
	  done; \
	  tail -n +2 $(TOP_BUILD)/spine_chains.tsv; } > $@

# routing, fill, extraction and the final netlist, DEF and SPEF
$(TOP_BUILD)/6_route.stamp: $(TOP_BUILD)/5_cts.odb FORCE
	$(call stamp,$< flow/titania_smem/route.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_LAYOUT_SDC) $(PLACE_ROUTE_SETTINGS),$(PLACE_ROUTE_VERSION))

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/6_route.stamp
	$(call top_stage,flow/titania_smem/route.tcl,6_route) > /dev/null

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/6_route.odb
	@test -f $@

# ECO on the routed database, with its own DEF, netlist and SPEF
$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/6_route.odb flow/titania_smem/eco.tcl flow/titania_smem/tile_clock.tcl \
  flow/titania_smem/tile_budgets.tcl \
  $(TOP_LAYOUT_SDC) $(TOP_BUILD)/tile_budgets.csv $(TOP_BUILD)/tile_reference.txt $(TOP_BUILD)/tile_reference_fast.txt
	FLOW_TILE_BUDGETS=$(TOP_BUILD)/tile_budgets.csv FLOW_TILE_REFERENCE=$(TOP_BUILD)/tile_reference.txt \
	  FLOW_TILE_REFERENCE_FAST=$(TOP_BUILD)/tile_reference_fast.txt \
	  $(call top_stage,flow/titania_smem/eco.tcl,7_eco) > /dev/null

# The tile's budgets and the latency to its reference register at the slow
# corner, for the ECO's setup repair at the tile pins
$(TOP_BUILD)/tile_budgets.csv: signoff/smem_tile.toml scripts/budget_set.py
	@mkdir -p $(@D)
	python3 scripts/budget_set.py $< > $@.new && mv $@.new $@

TILE_REFERENCE_INPUTS := $(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/final.spef scripts/budget_reference.tcl \
  constraints/smem_tile/func.sdc
# $(1): the tile's libraries of the corner
define tile_reference
	@mkdir -p $(TOP_BUILD)/logs
	@PLACEMENT_DB=$(TILE_BUILD)/7_eco.odb PLACEMENT_SPEF=$(TILE_BUILD)/final.spef PLACEMENT_LIBS="$(1)" \
	  PLACEMENT_SDC=constraints/smem_tile/func.sdc PLACEMENT_OUT=$@ \
	  $(call place_route,scripts/budget_reference.tcl,$(TOP_BUILD)/logs/$(notdir $(basename $@)).log) > /dev/null 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(TOP_BUILD)/logs/$(notdir $(basename $@)).log | tail -n 5; exit 1; }
endef

$(TOP_BUILD)/tile_reference.txt: $(TILE_REFERENCE_INPUTS)
	$(call tile_reference,$(TILE_LIBS))

# the same at the fast corner, for the hold repair at the tile inputs
$(TOP_BUILD)/tile_reference_fast.txt: $(TILE_REFERENCE_INPUTS)
	$(call tile_reference,$(TILE_FF_LIBS))

$(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.v $(TOP_BUILD)/7_eco.spef: $(TOP_BUILD)/7_eco.odb
	@test -f $@

# final database: the ECO's with rows laid through the tiles' band, for
# sign-off's placement check (flow/titania_smem/final.tcl says why); its
# netlist and SPEF are the ECO's
$(TOP_BUILD)/8_final.stamp: $(TOP_BUILD)/7_eco.odb FORCE
	$(call stamp,$< flow/titania_smem/final.tcl $(TOP_SETUP),$(PLACE_ROUTE_VERSION))

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.stamp
	$(call top_stage,flow/titania_smem/final.tcl,8_final) > /dev/null

$(TOP_BUILD)/8_final.def: $(TOP_BUILD)/8_final.odb
	@test -f $@

# GDS: the kit's cells and, once it is routed, the tile's own layout
# streamed into the routed DEF. The PLL is a black box from the
# mixed-signal team and stays an empty cell. The tile's GDS is taken as it
# stands and seen by its stamp.
TILE_GDS := $(TILE_BUILD)/final.gds
TOP_GDS_CELLS := $(KIT_GDS) $(wildcard $(TILE_GDS))
TOP_GDS_EMPTY := cluster_pll $(if $(wildcard $(TILE_GDS)),,smem_tile)

$(TOP_BUILD)/tile_gds.stamp: FORCE
	$(call stamp,$(wildcard $(TILE_GDS)),$(TOP_GDS_EMPTY))

# final.gds from the routed DEF, 7_eco.gds from the ECO's, 8_final.gds from
# the final database's
$(TOP_BUILD)/%_gds.stamp: $(TOP_BUILD)/%.def $(TOP_BUILD)/tile_gds.stamp FORCE
	$(call stamp,$(filter-out FORCE,$^) scripts/merge_gds.py $(KIT_GDS),$(TOP_GDS_EMPTY))

.PRECIOUS: $(TOP_BUILD)/%_gds.stamp

$(TOP_BUILD)/%.gds: $(TOP_BUILD)/%_gds.stamp
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(TOP_BUILD)/$*.def -rd out=$@ -rd lyt=$(KIT_LYT) \
	  -rd "lefs=$(TOP_LEFS)" -rd "gds=$(TOP_GDS_CELLS)" -rd "empty=$(TOP_GDS_EMPTY)" \
	  > $(TOP_BUILD)/logs/$*_gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/$*_gds.log; exit 1; }

# pictures of the placed and routed top, supplies and bumps left out
$(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.def flow/titania_smem/picture.tcl
	FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/titania_smem/picture.tcl > $(TOP_BUILD)/logs/picture_$*.log 2>&1

# congestion map of the placed top: a global route of the placed DEF, the
# use of its cells by bin (congestion.rpt.csv, drawn as congestion.png) and
# by area under the PLL and beside the root (congestion.rpt)
$(TOP_BUILD)/reports/congestion.rpt: $(TOP_BUILD)/4_place.def flow/titania_smem/congestion.tcl scripts/heatmap.py $(TOP_SETUP)
	@rm -f $@ $@.csv
	FLOW_BUILD=$(TOP_BUILD) FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$< FLOW_TRACKS=$(KIT_TRACKS) FLOW_REPORT=$@.new \
	  $(call place_route,flow/titania_smem/congestion.tcl,$(TOP_BUILD)/logs/congestion.log) > /dev/null 2>&1 \
	  || { grep -hE '^(Error|FAIL)' $(TOP_BUILD)/logs/congestion.log; exit 1; }
	python3 scripts/heatmap.py $@.new.csv $(TOP_BUILD)/reports/congestion.png
	@mv $@.new.csv $@.csv
	@mv $@.new $@
	@cat $@

# the top's placed cells by class, and its hold buffers, repeaters and setup
# buffers by the interface they serve, at placement and as signed off
$(TOP_BUILD)/reports/cells_%.rpt: $(TOP_BUILD)/%.def scripts/cell_classes.tcl
	@rm -f $@
	@FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$< FLOW_REPORT=$@.new \
	  $(call place_route,scripts/cell_classes.tcl,$(TOP_BUILD)/logs/cells_$*.log) > /dev/null 2>&1 \
	  || { grep -hE '^(Error|FAIL)' $(TOP_BUILD)/logs/cells_$*.log; exit 1; }
	@mv $@.new $@
	@cat $@

# Each must fail on a bad input: the map on a line that does not parse, the
# classes on a layout without components.
CELLS_NEGATIVE := $(BUILD)/negative/cell_classes
.PHONY: top-congestion top-cell-classes top-congestion-negative top-cell-classes-negative
top-congestion: $(TOP_BUILD)/reports/congestion.rpt
top-cell-classes: $(TOP_BUILD)/reports/cells_4_place.rpt $(TOP_BUILD)/reports/cells_8_final.rpt
top-congestion-negative: $(TOP_BUILD)/reports/congestion.rpt
	@mkdir -p $(CELLS_NEGATIVE)
	@{ head -n 2 $<.csv; echo "1.0,2.0,3.0,4.0,busy,5.0"; } > $(CELLS_NEGATIVE)/congestion.csv
	@if python3 scripts/heatmap.py $(CELLS_NEGATIVE)/congestion.csv $(CELLS_NEGATIVE)/congestion.png; then \
	  echo "FAIL: the map was drawn from a line that does not parse"; exit 1; \
	else echo "pass: the map refuses a line that does not parse"; fi
top-cell-classes-negative: $(TOP_BUILD)/4_place.def
	@mkdir -p $(CELLS_NEGATIVE)
	@sed -n '1,/^COMPONENTS/p' $< | sed '$$d' > $(CELLS_NEGATIVE)/empty.def
	@echo "END DESIGN" >> $(CELLS_NEGATIVE)/empty.def
	@if FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$(CELLS_NEGATIVE)/empty.def FLOW_REPORT=$(CELLS_NEGATIVE)/cells.rpt \
	  $(call place_route,scripts/cell_classes.tcl,$(CELLS_NEGATIVE)/cells.log) > /dev/null 2>&1; then \
	  echo "FAIL: cells were counted in a layout without components"; exit 1; \
	else echo "pass: the classes refuse a layout without components"; fi

# own checks across both levels
# FLAT_STAGE picks the layouts: placed (each level's placement, estimated
# parasitics, ideal clocks), cts (each level's clock tree, estimated
# parasitics), routed (each level's final netlist and extracted SPEF) or
# eco (the top's ECO database with the tile's final views).
# The tile's databases are taken as they stand and never rebuilt from here.
FLAT_STAGE ?= placed
FLAT_BUILD := $(TOP_BUILD)/flat_$(FLAT_STAGE)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LEFS := $(KIT_LEFS) $(KIT_LEF_DIR)/$(TILE_SRAM).lef $(PLL_LEF)
FLAT_LIBS_SLOW := $(KIT_SS_LIBS) $(KIT_LIB_DIR)/$(TILE_SRAM).lib $(PLL_LIB_SS)
FLAT_LIBS_FAST := $(KIT_FF_LIBS) $(KIT_LIB_DIR)/$(TILE_SRAM).lib $(PLL_LIB_FF)
ifneq ($(filter routed eco,$(FLAT_STAGE)),)
flat_top := $(if $(filter eco,$(FLAT_STAGE)),7_eco,final)
FLAT_TOP_NETLIST := $(TOP_BUILD)/$(flat_top).v
FLAT_TOP_SPEF := $(TOP_BUILD)/$(flat_top).spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF ?= $(TILE_BUILD)/final.spef
FLAT_PROPAGATED := 1
FLAT_TOP_DEF := $(TOP_BUILD)/$(flat_top).def
else
flat_db := $(if $(filter cts,$(FLAT_STAGE)),5_cts,4_place)
FLAT_TOP_DB := $(TOP_BUILD)/$(flat_db).odb
FLAT_TILE_DB ?= $(TILE_BUILD)/$(flat_db).odb
FLAT_TOP_NETLIST := $(FLAT_BUILD)/top.v
FLAT_TOP_SPEF := $(FLAT_BUILD)/top.spef
FLAT_TILE_NETLIST := $(FLAT_BUILD)/tile.v
FLAT_TILE_SPEF := $(FLAT_BUILD)/tile.spef
FLAT_PROPAGATED := $(if $(filter cts,$(FLAT_STAGE)),1,0)
FLAT_TOP_DEF := $(TOP_BUILD)/4_place.def
endif

# estimated parasitics of each level's database
# $(call estimate_level,DB,LEFS,LIBS,SDC,STEM)
estimate_level = FLOW_LEFS="$(2)" FLOW_LIBS="$(3)" FLOW_DB=$(1) FLOW_SDC=$(4) FLOW_RC=$(KIT_RC) \
  FLOW_SPEF=$(5).spef FLOW_NETLIST_OUT=$(5).v \
  $(call place_route,scripts/estimate_spef.tcl,$(5).log) > /dev/null 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(5).log | tail -n 5; exit 1; }

$(FLAT_BUILD)/top.v $(FLAT_BUILD)/top.spef &: $(FLAT_TOP_DB) scripts/estimate_spef.tcl
	@mkdir -p $(FLAT_BUILD)
	$(call estimate_level,$<,$(TOP_LEFS),$(TOP_LIBS),$(TOP_SDC),$(FLAT_BUILD)/top)

$(FLAT_BUILD)/tile.stamp: FORCE
	$(call stamp,$(FLAT_TILE_DB),$(FLAT_STAGE))

$(FLAT_BUILD)/tile.v $(FLAT_BUILD)/tile.spef &: $(FLAT_BUILD)/tile.stamp scripts/estimate_spef.tcl
	$(call estimate_level,$(FLAT_TILE_DB),$(TILE_LEFS),$(TILE_LIBS),$(TILE_SDC),$(FLAT_BUILD)/tile)

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
  scripts/flat_design.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)

# $(call flat_check,SCRIPT,MODE,CORNER) writes $@ and fails on a miss; the
# report of a miss is kept as $@.failed.
flat_check = FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS_SLOW="$(FLAT_LIBS_SLOW)" FLAT_LIBS_FAST="$(FLAT_LIBS_FAST)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_SDC=constraints/titania_smem/$(2).sdc \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORT=$@.new \
  $(call place_route,$(1),$(basename $@).log) > /dev/null 2>&1; status=$$?; \
  grep -hE '^(FIGURE|pass|FAIL)|^Error' $(basename $@).log; \
  if [ $$status = 0 ]; then mv $@.new $@; else mv -f $@.new $@.failed 2>/dev/null; exit 1; fi

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_BUILD)/timing_%.rpt: $(FLAT_INPUTS) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@rm -f $@.failed
	@$(call flat_check,scripts/flat_timing.tcl,$(flat_mode),$(flat_corner))

$(FLAT_BUILD)/skew_%.rpt: $(FLAT_INPUTS) scripts/clock_skew.tcl
	@mkdir -p $(@D)
	@rm -f $@.failed
	@$(call flat_check,scripts/clock_skew.tcl,func,$*)

# PLL region on the placed or routed top
$(FLAT_BUILD)/pll_region.rpt: $(FLAT_TOP_DEF) scripts/check_pll_region.tcl $(TOP_SDC) $(PLL_LIB_SS) $(PLL_LIB_FF)
	@mkdir -p $(FLAT_BUILD)
	@FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" FLOW_RC=$(KIT_RC) \
	  FLOW_DEF=$(FLAT_TOP_DEF) FLOW_SDC=$(TOP_SDC) $(if $(filter routed eco,$(FLAT_STAGE)),FLOW_SPEF=$(FLAT_TOP_SPEF)) \
	  $(call place_route,scripts/check_pll_region.tcl,$(basename $@).log) > /dev/null 2>&1; status=$$?; \
	grep -hE '^(pass|FAIL|FIGURE|PLL region)|^Error' $(basename $@).log > $@.new; cat $@.new; \
	if [ $$status = 0 ]; then mv $@.new $@; else mv -f $@.new $@.failed; exit 1; fi

.PHONY: top-flat-timing top-skew top-pll-region
top-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing_$(mode)_$(corner).rpt))
top-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/skew_$(corner).rpt)
top-pll-region: $(FLAT_BUILD)/pll_region.rpt

# each mode's constraints read on the floorplan, with the PLL and tile views
$(TOP_BUILD)/reports/constraints_%.rpt: $(TOP_BUILD)/2_floorplan.odb constraints/titania_smem/%.sdc \
  flow/titania_smem/constraints.tcl $(TOP_SETUP)
	FLOW_BUILD=$(TOP_BUILD) FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" FLOW_RC=$(KIT_RC) \
	  FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_SDC=constraints/titania_smem/$*.sdc FLOW_MODE=$* \
	  $(call place_route,flow/titania_smem/constraints.tcl,$(TOP_BUILD)/logs/constraints_$*.log) > /dev/null
	@cat $@

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-eco-gds top-gds top-final
.PHONY: top-picture top-constraints top-early top-ci
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_route.odb
top-eco: $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/scan_chains.tsv
top-eco-gds: $(TOP_BUILD)/7_eco.gds
top-final: $(TOP_BUILD)/8_final.gds $(TOP_BUILD)/scan_chains.tsv
top-gds: $(TOP_BUILD)/final.gds
top-picture: $(TOP_BUILD)/reports/4_place.png $(if $(wildcard $(TOP_BUILD)/7_eco.def),$(TOP_BUILD)/reports/7_eco.png)
top-constraints: $(TOP_BUILD)/reports/constraints_func.rpt $(TOP_BUILD)/reports/constraints_shift.rpt

top-early: $(TOP_BUILD)/4_place.def
	signoff run signoff/titania_smem.toml --early $<

top-ci: top-place top-constraints top-early
