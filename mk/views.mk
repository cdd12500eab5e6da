# Hand-off views. The top's abstract and Liberty and the port budgets of both
# levels are made here, the tile's abstract and Liberty in mk/tile.mk, and
# make views gathers them all under build/views.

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

# hand-off views
# make views builds both levels to GDS with their views, budgets and checks,
# then gathers what chip integration takes under build/views/LEVEL/.
VIEWS := $(BUILD)/views
VIEW_LEVELS := smem_tile titania_smem
VIEW_REPORTS := $(BUILD)/signoff

# The tile's views must come from its final database. TILE_VIEW_SOURCE
# follows the stages that exist when make starts, which in a clean build is
# none, so it is named here and the views get a make of their own.
VIEW_TILE_SOURCE := 7_eco

# The per-placement budget check runs with the own checks of make signoff;
# its reports, passed or failed, join the views where they exist.
VIEW_PLACEMENT_REPORTS := $(BUILD)/placement_budgets

# built and committed files, as SOURCE:PATH under build/views
VIEW_FILES := \
  $(TILE_BUILD)/final.gds:smem_tile/smem_tile.gds \
  $(TILE_BUILD)/final.v:smem_tile/smem_tile.v \
  $(TILE_BUILD)/final.spef:smem_tile/smem_tile.spef \
  $(TILE_VIEW_DIR)/smem_tile.lef:smem_tile/smem_tile.lef \
  $(foreach corner,ss tt ff,$(TILE_VIEW_DIR)/smem_tile_$(corner).lib:smem_tile/smem_tile_$(corner).lib) \
  $(foreach mode,func shift,constraints/smem_tile/$(mode).sdc:smem_tile/smem_tile_$(mode).sdc \
    $(TILE_BUILD)/budgets/smem_tile_$(mode).csv:smem_tile/smem_tile_$(mode).csv) \
  $(TILE_BUILD)/scan_chains.tsv:smem_tile/scan_chains.tsv \
  $(TOP_BUILD)/8_final.gds:titania_smem/titania_smem.gds \
  $(TOP_BUILD)/7_eco.v:titania_smem/titania_smem.v \
  $(TOP_BUILD)/7_eco.spef:titania_smem/titania_smem.spef \
  $(TOP_VIEW_DIR)/titania_smem.lef:titania_smem/titania_smem.lef \
  $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/titania_smem_$(corner).lib:titania_smem/titania_smem_$(corner).lib) \
  $(foreach mode,func shift,constraints/titania_smem/$(mode).sdc:titania_smem/titania_smem_$(mode).sdc \
    $(TOP_BUILD)/budgets/titania_smem_$(mode).csv:titania_smem/titania_smem_$(mode).csv) \
  $(TOP_BUILD)/scan_chains.tsv:titania_smem/scan_chains.tsv \
  flow/titania_smem/bumps.csv:titania_smem/bumps.csv \
  $(PLL_LEF):cluster_pll/cluster_pll.lef \
  $(foreach corner,ss tt ff,views/pll/cluster_pll_$(corner).lib:cluster_pll/cluster_pll_$(corner).lib) \
  views/pll/cluster_pll.sv:cluster_pll/cluster_pll.sv

# $(call view_verdict,REPORT,GDS) prints the report's verdict and whether it
# judged that GDS, or fails
view_verdict = python3 -c "import hashlib, json, sys; report = json.load(open(sys.argv[1])); \
  gds = hashlib.sha256(open(sys.argv[2], 'rb').read()).hexdigest(); \
  print(report['verdict'], 'on this GDS' if gds in report['inputs'].values() else 'on another GDS')" $(1) $(2)

# MANIFEST: every file with its size and hash, and each level's verdict
define view_manifest
@commit=$$(git describe --always --dirty 2>/dev/null || echo unknown); cd $(VIEWS) && { \
  echo "# Generated by make views (mk/views.mk) at commit $$commit. Do not edit."; \
  for level in $(VIEW_LEVELS); do \
    if [ -f $$level/signoff_report.json ]; then \
      echo "# sign-off $$level: $$($(call view_verdict,$$level/signoff_report.json,$$level/$$level.gds) 2> /dev/null \
        || echo unreadable report)"; \
    else echo "# sign-off $$level: no report"; fi; \
  done; \
  echo "# file bytes sha256"; \
  find . -type f ! -name 'MANIFEST*' -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
    echo "$$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1)"; \
  done; } > MANIFEST.new
@mv $(VIEWS)/MANIFEST.new $(VIEWS)/MANIFEST
@grep '^# sign-off' $(VIEWS)/MANIFEST
@echo "$(VIEWS)/MANIFEST: $$(grep -vc '^#' $(VIEWS)/MANIFEST) files"
endef

.PHONY: views views-collect views-reports
views:
	$(MAKE) tile-final
	$(MAKE) tile-views TILE_VIEW_SOURCE=$(VIEW_TILE_SOURCE)
	$(MAKE) top-final top-views budgets
	$(MAKE) views-collect

# Only copies, so it can be run on the databases as they stand. The
# sign-off reports are taken where they exist.
views-collect:
	rm -rf $(VIEWS)
	@missing=0; \
	for pair in $(VIEW_FILES); do \
	  source=$${pair%%:*}; target=$(VIEWS)/$${pair#*:}; \
	  if [ ! -f $$source ]; then echo "FAIL: no $$source"; missing=1; continue; fi; \
	  mkdir -p $$(dirname $$target) && cp $$source $$target || exit 1; \
	done; \
	exit $$missing
	@for level in $(VIEW_LEVELS); do \
	  python3 scripts/budget_set.py signoff/$$level.toml > $(VIEWS)/$$level/$${level}_budget_set.csv || exit 1; \
	done
	@if compgen -G '$(VIEW_PLACEMENT_REPORTS)/*.rpt*' > /dev/null; then \
	  mkdir -p $(VIEWS)/titania_smem/placement_budgets; \
	  cp $(VIEW_PLACEMENT_REPORTS)/*.rpt* $(VIEWS)/titania_smem/placement_budgets/; \
	else echo "views: no per-placement budget reports in $(VIEW_PLACEMENT_REPORTS)"; fi
	@for level in $(VIEW_LEVELS); do \
	  if [ -f $(VIEW_REPORTS)/$$level/report.json ]; then \
	    cp $(VIEW_REPORTS)/$$level/report.json $(VIEWS)/$$level/signoff_report.json; \
	  else echo "views: no sign-off report of $$level yet (make views-reports takes it)"; fi; \
	done
	$(view_manifest)

# After the sign-off runs: each level's report and verdict join the views,
# and the per-placement budget reports of the own checks that ran since.
views-reports:
	@for level in $(VIEW_LEVELS); do \
	  report=$(VIEW_REPORTS)/$$level/report.json; \
	  test -f $$report || { echo "FAIL: no sign-off report $$report"; exit 1; }; \
	  test -f $(VIEWS)/$$level/$$level.gds || { echo "FAIL: no $(VIEWS)/$$level/$$level.gds; run make views first"; exit 1; }; \
	  $(call view_verdict,$$report,$(VIEWS)/$$level/$$level.gds) > /dev/null 2>&1 \
	    || { echo "FAIL: $$report has no verdict or inputs"; exit 1; }; \
	done
	@for level in $(VIEW_LEVELS); do cp $(VIEW_REPORTS)/$$level/report.json $(VIEWS)/$$level/signoff_report.json; done
	@if compgen -G '$(VIEW_PLACEMENT_REPORTS)/*.rpt*' > /dev/null; then \
	  mkdir -p $(VIEWS)/titania_smem/placement_budgets; \
	  cp $(VIEW_PLACEMENT_REPORTS)/*.rpt* $(VIEWS)/titania_smem/placement_budgets/; \
	else echo "FAIL: no per-placement budget reports in $(VIEW_PLACEMENT_REPORTS)"; exit 1; fi
	$(view_manifest)
