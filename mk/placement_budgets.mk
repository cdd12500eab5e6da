# The tile's port budgets at each of its eight placements in the top, on the
# top's ECO layout with the tile by its Liberty view. Both layouts are read as
# they stand and never rebuilt from here.

PLACEMENT_BUILD ?= $(BUILD)/placement_budgets
# the negative run scales every budget down
PLACEMENT_SCALE ?= 1
PLACEMENT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

PLACEMENT_TOP_LIBS_slow = $(KIT_SS_LIBS) $(PLL_LIB_SS) $(TILE_VIEW_DIR)/smem_tile_ss.lib
PLACEMENT_TOP_LIBS_fast = $(KIT_FF_LIBS) $(PLL_LIB_FF) $(TILE_VIEW_DIR)/smem_tile_ff.lib
PLACEMENT_TILE_LIBS_slow = $(TILE_LIBS)
PLACEMENT_TILE_LIBS_fast = $(TILE_FF_LIBS)
PLACEMENT_LAYOUTS = $(TOP_BUILD)/7_eco.odb $(TOP_BUILD)/7_eco.spef $(TILE_BUILD)/7_eco.odb $(TILE_BUILD)/final.spef \
  $(TILE_VIEW_DIR)/smem_tile_ss.lib $(TILE_VIEW_DIR)/smem_tile_ff.lib

placement_mode = $(word 1,$(subst _, ,$*))
placement_corner = $(word 2,$(subst _, ,$*))

# The tile's reference register is read from its layout, which must be the
# one its views were written from.
$(PLACEMENT_BUILD)/layouts.stamp: FORCE
	@grep -qxF "$$(sha256sum $(TILE_BUILD)/7_eco.odb)" $(TILE_BUILD)/views.stamp \
	  || { echo "FAIL: the tile's views are not from its layout $(TILE_BUILD)/7_eco.odb"; exit 1; }
	$(call stamp,$(PLACEMENT_LAYOUTS),)

$(PLACEMENT_BUILD)/budget_set.csv: signoff/smem_tile.toml scripts/budget_set.py
	@mkdir -p $(@D)
	python3 scripts/budget_set.py $< > $@.new && mv $@.new $@

# the tile's reference register and its latency from clk_core, on the tile's
# own layout
$(PLACEMENT_BUILD)/reference_%.txt: $(PLACEMENT_BUILD)/layouts.stamp scripts/budget_reference.tcl \
  constraints/smem_tile/func.sdc constraints/smem_tile/shift.sdc
	@PLACEMENT_DB=$(TILE_BUILD)/7_eco.odb PLACEMENT_SPEF=$(TILE_BUILD)/final.spef \
	  PLACEMENT_LIBS="$(PLACEMENT_TILE_LIBS_$(placement_corner))" \
	  PLACEMENT_SDC=constraints/smem_tile/$(placement_mode).sdc PLACEMENT_OUT=$@ \
	  $(call place_route,scripts/budget_reference.tcl,$(basename $@).log) > /dev/null 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(basename $@).log | tail -n 5; exit 1; }

# one mode and corner; the report of a miss is kept as $@.failed
$(PLACEMENT_BUILD)/%.rpt: $(PLACEMENT_BUILD)/layouts.stamp $(PLACEMENT_BUILD)/reference_%.txt \
  $(PLACEMENT_BUILD)/budget_set.csv scripts/placement_budgets.tcl \
  constraints/titania_smem/func.sdc constraints/titania_smem/shift.sdc
	@rm -f $@.failed
	@PLACEMENT_DB=$(TOP_BUILD)/7_eco.odb PLACEMENT_SPEF=$(TOP_BUILD)/7_eco.spef \
	  PLACEMENT_LIBS="$(PLACEMENT_TOP_LIBS_$(placement_corner))" \
	  PLACEMENT_SDC=constraints/titania_smem/$(placement_mode).sdc PLACEMENT_MODE=$(placement_mode) \
	  PLACEMENT_CORNER=$(placement_corner) PLACEMENT_SCALE=$(PLACEMENT_SCALE) \
	  PLACEMENT_BUDGETS=$(PLACEMENT_BUILD)/budget_set.csv PLACEMENT_REFERENCE=$(PLACEMENT_BUILD)/reference_$*.txt \
	  PLACEMENT_REPORT=$@.new \
	  $(call place_route,scripts/placement_budgets.tcl,$(basename $@).log) > /dev/null 2>&1; status=$$?; \
	if [ -f $@.new ]; then cat $@.new; else grep -hE '^Error' $(basename $@).log; fi; \
	if [ $$status = 0 ]; then mv $@.new $@; else mv -f $@.new $@.failed 2>/dev/null; exit 1; fi

.PRECIOUS: $(PLACEMENT_BUILD)/reference_%.txt

.PHONY: top-placement-budgets top-placement-budgets-negative
top-placement-budgets: $(foreach run,$(PLACEMENT_RUNS),$(PLACEMENT_BUILD)/$(run).rpt)

# A tenth of every budget must fail setup in functional mode.
top-placement-budgets-negative:
	@rm -f $(PLACEMENT_BUILD)/negative/func_slow.rpt
	@if $(MAKE) --no-print-directory PLACEMENT_SCALE=0.1 PLACEMENT_BUILD=$(PLACEMENT_BUILD)/negative \
	  $(PLACEMENT_BUILD)/negative/func_slow.rpt; then \
	  echo "FAIL: the check passed a tenth of the budgets"; exit 1; \
	elif grep -q ' FAIL$$' $(PLACEMENT_BUILD)/negative/func_slow.rpt.failed 2>/dev/null; then \
	  echo "pass: the check fails a tenth of the budgets"; \
	else echo "FAIL: the check stopped before judging the budgets"; exit 1; fi
