# Hand-off views made here: the top's abstract and Liberty, and the port
# budgets of both levels. The tile's abstract and Liberty come from
# mk/tile.mk.

# the top's abstract and Liberty, one corner a session, from the ECO layout
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_VIEW_INPUTS := $(TOP_BUILD)/7_eco.odb flow/lib/views.tcl $(TOP_SDC)

# $(call top_view,CORNER,LIBERTY,EXTRA)
top_view = FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(2)" FLOW_SDC=$(TOP_SDC) FLOW_RC=$(KIT_RC) FLOW_RCX=$(KIT_RCX) \
  FLOW_VIEW_DB=$(TOP_BUILD)/7_eco.odb FLOW_VIEW_TREE=1 FLOW_VIEW_ROUTED=1 \
  FLOW_VIEW_LIB=$(TOP_VIEW_DIR)/titania_smem_$(1).lib FLOW_VIEW_WORK=$(TOP_BUILD)/views_work $(3) \
  $(call place_route,flow/lib/views.tcl,$(TOP_BUILD)/logs/views_$(1).log) > /dev/null 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(TOP_BUILD)/logs/views_$(1).log | tail -n 5; exit 1; }

$(TOP_VIEW_DIR)/titania_smem.lef $(TOP_VIEW_DIR)/titania_smem_ss.lib &: $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,ss,$(KIT_SS_LIBS) $(PLL_LIB_SS) $(TILE_VIEW_DIR)/smem_tile_ss.lib, \
	  FLOW_VIEW_LEF=$(TOP_VIEW_DIR)/titania_smem.lef)

$(TOP_VIEW_DIR)/titania_smem_tt.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,tt,$(KIT_TT_LIBS) views/pll/cluster_pll_tt.lib $(TILE_VIEW_DIR)/smem_tile_tt.lib)

$(TOP_VIEW_DIR)/titania_smem_ff.lib: $(TOP_VIEW_INPUTS)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,ff,$(KIT_FF_LIBS) $(PLL_LIB_FF) $(TILE_VIEW_DIR)/smem_tile_ff.lib)

# port budgets of each level in each mode, on the final layout
# $(call port_budgets,LEFS,SLOW_LIBS,FAST_LIBS,DEF,SPEF,SDC,MODE)
port_budgets = FLOW_LEFS="$(1)" FLOW_LIBS="$(2)" FLOW_FAST_LIBS="$(3)" FLOW_DEF=$(strip $(4)) FLOW_SPEF=$(strip $(5)) \
  FLOW_SDC=$(strip $(6)) FLOW_MODE=$(strip $(7)) FLOW_BUDGETS=$@ \
  $(call place_route,scripts/port_budgets.tcl,$(basename $@).log) > /dev/null 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(basename $@).log | tail -n 5; exit 1; }; \
  grep '^port budgets' $(basename $@).log

$(TILE_BUILD)/budgets/smem_tile_%.csv: $(TILE_BUILD)/final.def $(TILE_BUILD)/final.spef \
  constraints/smem_tile/%.sdc scripts/port_budgets.tcl
	@mkdir -p $(@D)
	@$(call port_budgets,$(TILE_LEFS),$(TILE_LIBS),$(TILE_FF_LIBS),$(TILE_BUILD)/final.def, \
	  $(TILE_BUILD)/final.spef,constraints/smem_tile/$*.sdc,$*)

$(TOP_BUILD)/budgets/titania_smem_%.csv: $(TOP_BUILD)/7_eco.def $(TOP_BUILD)/7_eco.spef \
  constraints/titania_smem/%.sdc scripts/port_budgets.tcl
	@mkdir -p $(@D)
	@$(call port_budgets,$(TOP_LEFS),$(TOP_LIBS),$(TOP_FAST_LIBS),$(TOP_BUILD)/7_eco.def, \
	  $(TOP_BUILD)/7_eco.spef,constraints/titania_smem/$*.sdc,$*)

.PHONY: top-views budgets
top-views: $(TOP_VIEW_DIR)/titania_smem.lef $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/titania_smem_$(corner).lib)
budgets: $(foreach mode,func shift,$(TILE_BUILD)/budgets/smem_tile_$(mode).csv \
  $(TOP_BUILD)/budgets/titania_smem_$(mode).csv)
