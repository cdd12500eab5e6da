# smem_tile: synthesis and layout, one database per stage under build/smem_tile.
# The kit lists and the stamp function come from mk/kit.mk.

# design
TILE_BUILD := $(BUILD)/smem_tile
TILE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_PARAMETERS ?=
TILE_SRAM := fakeram_256x64
TILE_SDC := constraints/smem_tile/func.sdc
TILE_LIBS := $(KIT_SS_LIBS) $(KIT_LIB_DIR)/$(TILE_SRAM).lib
TILE_TT_LIBS := $(KIT_TT_LIBS) $(KIT_LIB_DIR)/$(TILE_SRAM).lib
TILE_FF_LIBS := $(KIT_FF_LIBS) $(KIT_LIB_DIR)/$(TILE_SRAM).lib
TILE_LEFS := $(KIT_LEFS) $(KIT_LEF_DIR)/$(TILE_SRAM).lef
# Stages source every file of flow/lib but the picture and the views.
TILE_FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/views.tcl,$(sort $(wildcard flow/lib/*.tcl)))
TILE_SETUP := flow/smem_tile/setup.tcl $(TILE_FLOW_LIB)

# $(call tile_stage,SCRIPT,STAGE)
tile_stage = FLOW_BUILD=$(TILE_BUILD) FLOW_SDC=$(TILE_SDC) FLOW_RC=$(KIT_RC) FLOW_TRACKS=$(KIT_TRACKS) \
  FLOW_LEFS="$(TILE_LEFS)" FLOW_LIBS="$(TILE_LIBS)" \
  FLOW_LIBS_SLOW="$(TILE_LIBS)" FLOW_LIBS_TYPICAL="$(TILE_TT_LIBS)" FLOW_LIBS_FAST="$(TILE_FF_LIBS)" \
  FLOW_RCX=$(KIT_RCX) FLOW_DONT_USE="$(KIT_LAYOUT_DONT_USE)" FLOW_NETLIST=$(TILE_BUILD)/1_synth.v \
  $(call place_route,$(1),$(TILE_BUILD)/logs/$(2).log) > /dev/null 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(TILE_BUILD)/logs/$(2).log | tail -n 5; exit 1; }

.PHONY: FORCE
FORCE:

# synthesis
$(TILE_BUILD)/1_synth.stamp: tools/synth.tcl $(TILE_RTL) $(TILE_SDC) FORCE
	$(call stamp,tools/synth.tcl $(TILE_RTL) $(TILE_SDC) $(TILE_LIBS), \
	  $(SYNTHESIS_VERSION) $(TILE_PARAMETERS) $(KIT_DONT_USE) $(TILE_RTL))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	@mkdir -p $(TILE_BUILD)/logs
	$(call synthesize,smem_tile,$(TILE_RTL),$(TILE_LIBS),$(TILE_SDC),$(KIT_DONT_USE), \
	  $(TILE_PARAMETERS),,$@,$(TILE_BUILD)/reports,$(TILE_BUILD)/synth_stages) \
	  > $(TILE_BUILD)/logs/1_synth.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(TILE_BUILD)/logs/1_synth.log

# floorplan and scan flops
$(TILE_BUILD)/2_floorplan.stamp: $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/smem_tile/floorplan.tcl flow/scan/swap.tcl $(TILE_SETUP) $(TILE_SDC), \
	  $(PLACE_ROUTE_VERSION) $(KIT_LAYOUT_DONT_USE))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	@mkdir -p $(TILE_BUILD)/logs
	$(call tile_stage,flow/smem_tile/floorplan.tcl,2_floorplan)

# power grid
$(TILE_BUILD)/3_pdn.stamp: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/smem_tile/pdn.tcl $(TILE_SETUP) $(TILE_SDC),$(PLACE_ROUTE_VERSION))

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/3_pdn.stamp
	$(call tile_stage,flow/smem_tile/pdn.tcl,3_pdn)

# placement, chains and placed timing
$(TILE_BUILD)/4_place.stamp: $(TILE_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/smem_tile/place.tcl flow/scan/chains.tcl $(TILE_SETUP) $(TILE_SDC), \
	  $(PLACE_ROUTE_VERSION))

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/4_place.stamp
	$(call tile_stage,flow/smem_tile/place.tcl,4_place)
	@cat $(TILE_BUILD)/reports/place_summary.rpt

$(TILE_BUILD)/4_place.def $(TILE_BUILD)/4_place.v: $(TILE_BUILD)/4_place.odb

# clock tree, routing and ECO
$(TILE_BUILD)/5_cts.stamp: $(TILE_BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/smem_tile/cts.tcl flow/smem_tile/clocks.tcl flow/scan/chains.tcl $(TILE_SETUP) $(TILE_SDC) \
	  $(TILE_TT_LIBS) $(TILE_FF_LIBS),$(PLACE_ROUTE_VERSION))

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/5_cts.stamp
	$(call tile_stage,flow/smem_tile/cts.tcl,5_cts)

$(TILE_BUILD)/6_route.stamp: $(TILE_BUILD)/5_cts.odb FORCE
	$(call stamp,$< flow/smem_tile/route.tcl flow/smem_tile/clocks.tcl $(TILE_SETUP) $(TILE_SDC) \
	  $(TILE_TT_LIBS) $(TILE_FF_LIBS),$(PLACE_ROUTE_VERSION))

$(TILE_BUILD)/6_route.odb: $(TILE_BUILD)/6_route.stamp
	$(call tile_stage,flow/smem_tile/route.tcl,6_route)

# clk_mac's buffer sizes timed one corner a session, as sign-off times them
TILE_CORNERS := slow typical fast
TILE_FORWARD := $(foreach corner,$(TILE_CORNERS),$(TILE_BUILD)/reports/forward_$(corner).txt)

$(TILE_BUILD)/reports/forward_%.txt: $(TILE_BUILD)/6_route.odb flow/smem_tile/forward.tcl
	FLOW_CORNER=$* $(call tile_stage,flow/smem_tile/forward.tcl,forward_$*)

$(TILE_BUILD)/7_eco.stamp: $(TILE_BUILD)/6_route.odb $(TILE_FORWARD) FORCE
	$(call stamp,$< $(TILE_FORWARD) flow/smem_tile/eco.tcl flow/smem_tile/clocks.tcl $(TILE_SETUP) \
	  $(TILE_SDC) $(TILE_TT_LIBS) $(TILE_FF_LIBS),$(PLACE_ROUTE_VERSION))

$(TILE_BUILD)/7_eco.odb: $(TILE_BUILD)/7_eco.stamp
	$(call tile_stage,flow/smem_tile/eco.tcl,7_eco)

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v: $(TILE_BUILD)/7_eco.odb
	@test -f $@

# GDS: the kit's cells streamed into the routed DEF. The SRAMs have no
# layout in the kit and stay empty cells, which sign-off reads as black boxes.
$(TILE_BUILD)/final_gds.stamp: $(TILE_BUILD)/final.def FORCE
	$(call stamp,$< scripts/merge_gds.py $(KIT_GDS),$(TILE_SRAM))

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final_gds.stamp
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(TILE_BUILD)/final.def -rd out=$@ -rd lyt=$(KIT_LYT) \
	  -rd "lefs=$(TILE_LEFS)" -rd "gds=$(KIT_GDS)" -rd "empty=$(TILE_SRAM)" \
	  > $(TILE_BUILD)/logs/final_gds.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/final_gds.log; exit 1; }

$(TILE_BUILD)/reports/final.png: $(TILE_BUILD)/final.def flow/lib/picture.tcl
	FLOW_LEFS="$(TILE_LEFS)" FLOW_DEF=$< FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(TILE_BUILD)/logs/final_picture.log 2>&1

# hand-off views
# The abstract and timing views are written from the latest stage that
# exists, so the top can start on the placed tile. Each corner's Liberty is
# written in a session of its own with only that corner loaded.
TILE_VIEW_DIR := $(TILE_BUILD)/views
TILE_VIEW_SOURCE ?= $(or $(lastword $(patsubst $(TILE_BUILD)/%.odb,%,$(wildcard \
  $(foreach stage,4_place 5_cts 6_route 7_eco,$(TILE_BUILD)/$(stage).odb)))),4_place)
TILE_VIEW_TREE := $(if $(filter 4_place,$(TILE_VIEW_SOURCE)),0,1)
TILE_VIEW_ROUTED := $(if $(filter 4_place 5_cts,$(TILE_VIEW_SOURCE)),0,1)

# $(call tile_view,CORNER,LIBERTY,EXTRA)
tile_view = FLOW_LEFS="$(TILE_LEFS)" FLOW_LIBS="$(2) $(KIT_LIB_DIR)/$(TILE_SRAM).lib" \
  FLOW_SDC=$(TILE_SDC) FLOW_RC=$(KIT_RC) FLOW_RCX=$(KIT_RCX) \
  FLOW_VIEW_DB=$(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb FLOW_VIEW_TREE=$(TILE_VIEW_TREE) \
  FLOW_VIEW_ROUTED=$(TILE_VIEW_ROUTED) FLOW_VIEW_LIB=$(TILE_VIEW_DIR)/smem_tile_$(1).lib \
  FLOW_VIEW_WORK=$(TILE_BUILD)/views_work $(3) \
  $(call place_route,flow/lib/views.tcl,$(TILE_BUILD)/logs/views_$(1).log) > /dev/null 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(TILE_BUILD)/logs/views_$(1).log | tail -n 5; exit 1; }

$(TILE_BUILD)/views.stamp: $(TILE_BUILD)/$(TILE_VIEW_SOURCE).odb FORCE
	$(call stamp,$< flow/lib/views.tcl $(TILE_SDC),$(TILE_VIEW_SOURCE) $(PLACE_ROUTE_VERSION))

$(TILE_VIEW_DIR)/smem_tile.lef $(TILE_VIEW_DIR)/smem_tile_ss.lib &: $(TILE_BUILD)/views.stamp
	@mkdir -p $(TILE_VIEW_DIR) $(TILE_BUILD)/logs
	$(call tile_view,ss,$(KIT_SS_LIBS),FLOW_VIEW_LEF=$(TILE_VIEW_DIR)/smem_tile.lef)

$(TILE_VIEW_DIR)/smem_tile_tt.lib: $(TILE_BUILD)/views.stamp
	@mkdir -p $(TILE_VIEW_DIR) $(TILE_BUILD)/logs
	$(call tile_view,tt,$(KIT_TT_LIBS))

$(TILE_VIEW_DIR)/smem_tile_ff.lib: $(TILE_BUILD)/views.stamp
	@mkdir -p $(TILE_VIEW_DIR) $(TILE_BUILD)/logs
	$(call tile_view,ff,$(KIT_FF_LIBS))

# equivalence of the placed netlist with the RTL, in functional mode
TILE_EQUIV := $(abspath $(realpath $(BUILD)))/smem_tile/equiv
TILE_EQUIV_BUDGET := 1800

$(TILE_BUILD)/equiv.stamp: $(TILE_BUILD)/4_place.v FORCE
	$(call stamp,$< $(TILE_RTL) $(TILE_LIBS) $(wildcard tools/equiv/*), \
	  $(EQUIVALENCE_VERSION) $(TILE_PARAMETERS) $(TILE_EQUIV_BUDGET))

$(TILE_BUILD)/equiv.pass: $(TILE_BUILD)/equiv.stamp
	rm -rf $(TILE_EQUIV) $@
	mkdir -p $(TILE_EQUIV)/in/lib
	cp $(TILE_LIBS) $(TILE_EQUIV)/in/lib/
	cp -r $(TILE_BUILD)/synth_stages $(TILE_EQUIV)/in/stages
	$(call equivalence_reference,smem_tile,$(TILE_RTL),$(TILE_LIBS),$(TILE_PARAMETERS),scan_out, \
	  $(TILE_EQUIV)/in/ref.v) > $(TILE_EQUIV)/reference.log 2>&1
	tools/equiv/drop_ports.py $(TILE_BUILD)/4_place.v $(TILE_EQUIV)/in/net.v scan_out
	$(call equivalence_job,$(TILE_EQUIV),smem_tile,$(TILE_LIBS),clk_core,scan_en: 0,$(TILE_EQUIV_BUDGET))
	$(call equivalence_check,$(TILE_EQUIV)) > $(TILE_EQUIV)/check.log 2>&1 \
	  || { tail -n 20 $(TILE_EQUIV)/check.log; exit 1; }
	@tail -n 3 $(TILE_EQUIV)/check.log
	@touch $@

# floorplan and scan targets on the placed design
$(TILE_BUILD)/reports/check_floorplan.rpt: $(TILE_BUILD)/4_place.def scripts/check_floorplan.tcl scripts/limits.tcl \
  flow/smem_tile/setup.tcl signoff/smem_tile.limits.toml
	FLOW_LEFS="$(TILE_LEFS)" FLOW_DEF=$(TILE_BUILD)/4_place.def FLOW_SETUP=flow/smem_tile/setup.tcl \
	  FLOW_STAGE=placed FLOW_LIMITS=signoff/smem_tile.limits.toml \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# picture of the placed tile
$(TILE_BUILD)/reports/place.png: $(TILE_BUILD)/4_place.def flow/lib/picture.tcl
	FLOW_LEFS="$(TILE_LEFS)" FLOW_DEF=$(TILE_BUILD)/4_place.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(TILE_BUILD)/logs/place_picture.log 2>&1

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-route tile-eco tile-final
.PHONY: tile-equiv tile-check tile-picture tile-early tile-ci tile-views
tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-cts: $(TILE_BUILD)/5_cts.odb
tile-route: $(TILE_BUILD)/6_route.odb
tile-eco: $(TILE_BUILD)/7_eco.odb
tile-final: $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v $(TILE_BUILD)/reports/final.png
tile-equiv: $(TILE_BUILD)/equiv.pass
tile-check: $(TILE_BUILD)/reports/check_floorplan.rpt
tile-picture: $(TILE_BUILD)/reports/place.png
tile-views: $(TILE_VIEW_DIR)/smem_tile.lef $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/smem_tile_$(corner).lib)

tile-early: $(TILE_BUILD)/4_place.def
	signoff run signoff/smem_tile.toml --early $<

tile-ci: tile-place tile-check tile-equiv tile-early
