# Floorplan and scan targets on the final layouts of both levels
#
# The final databases are read as they stand. No target here runs a layout
# stage, and a missing input fails the check.

CHECK_TILE_DEF ?= $(TILE_BUILD)/final.def
CHECK_TILE_REPORT ?= $(TILE_BUILD)/reports/check_final.rpt
CHECK_TOP_DEF ?= $(TOP_BUILD)/8_final.def
CHECK_TOP_REPORT ?= $(TOP_BUILD)/reports/check_final.rpt
CHECK_TOP_LEFS = $(KIT_LEFS) $(PLL_LEF) $(TILE_VIEW_DIR)/smem_tile.lef
CHECK_NEGATIVE := $(BUILD)/layout_checks/negative

# $(call layout_check,SCRIPT,REPORT,SETTINGS) keeps the result lines of the
# log beside REPORT as REPORT, or as REPORT.failed on a miss or a crash.
define layout_check
@mkdir -p $(dir $(2))
@rm -f $(2) $(2).failed
@$(3) openroad -exit -no_splash -threads $(THREADS) $(1) > $(basename $(2)).log 2>&1; status=$$?; \
grep -E '^(pass|FAIL|FIGURE|Error)|^[0-9]+ checks failed$$|^all checks passed$$' $(basename $(2)).log > $(2).new; \
cat $(2).new; \
if [ $$status = 0 ] && [ "$$(tail -n 1 $(2).new)" = "all checks passed" ]; then mv $(2).new $(2); \
else mv -f $(2).new $(2).failed; exit 1; fi
endef

.PHONY: tile-check-final top-check-final tile-check-final-negative top-check-final-negative

tile-check-final:
	$(call layout_check,scripts/check_floorplan.tcl,$(CHECK_TILE_REPORT), \
	  FLOW_STAGE=final FLOW_DEF=$(CHECK_TILE_DEF) FLOW_LEFS="$(TILE_LEFS)" \
	  FLOW_SETUP=flow/smem_tile/setup.tcl FLOW_LIMITS=signoff/smem_tile.limits.toml)

top-check-final:
	$(call layout_check,scripts/check_top_floorplan.tcl,$(CHECK_TOP_REPORT), \
	  FLOW_DEF=$(CHECK_TOP_DEF) FLOW_LEFS="$(CHECK_TOP_LEFS)" FLOW_SETUP=flow/titania_smem/setup.tcl \
	  FLOW_LIMITS=signoff/titania_smem.limits.toml FLOW_GOALS=signoff/titania_smem.toml FLOW_TILE_LIMITS=signoff/smem_tile.limits.toml \
	  FLOW_TILE_DEF=$(TILE_BUILD)/final.def FLOW_CHAINS=$(TOP_BUILD)/scan_chains.tsv \
	  FLOW_TILE_CHAINS=$(TILE_BUILD)/scan_chains.tsv)

# negative tests
# $(call check_negative,TARGET,LEVEL,DEF,CASE,ITEM,FAULT) runs TARGET on a
# copy of DEF with FAULT put in, which must fail on ITEM.
define check_negative
@mkdir -p $(CHECK_NEGATIVE)/$(4)
@rm -f $(CHECK_NEGATIVE)/$(4)/check.rpt*
tclsh scripts/break_def.tcl $(3) $(CHECK_NEGATIVE)/$(4)/$(notdir $(3)) $(6)
@$(MAKE) --no-print-directory $(1) CHECK_$(2)_DEF=$(CHECK_NEGATIVE)/$(4)/$(notdir $(3)) \
  CHECK_$(2)_REPORT=$(CHECK_NEGATIVE)/$(4)/check.rpt > /dev/null 2>&1; \
line=$$(grep -m 1 '^FAIL  $(5) ' $(CHECK_NEGATIVE)/$(4)/check.rpt.failed 2>/dev/null); \
if [ -f $(CHECK_NEGATIVE)/$(4)/check.rpt ]; then echo "$(4): not caught, the check passed"; exit 1; \
elif [ -n "$$line" ]; then echo "$(4): failed as it must: $$line"; \
else echo "$(4): not caught by $(5)"; cat $(CHECK_NEGATIVE)/$(4)/check.rpt.failed 2>/dev/null; exit 1; fi
@rm -f $(CHECK_NEGATIVE)/$(4)/$(notdir $(3))
endef

# One SRAM turned with its pins away from its channel, and the die 5 um
# wider and taller, past its limit
tile-check-final-negative:
	$(call check_negative,tile-check-final,TILE,$(CHECK_TILE_DEF),tile_flipped_sram,macro_orientation, \
	  flip $(TILE_SRAM))
	$(call check_negative,tile-check-final,TILE,$(CHECK_TILE_DEF),tile_die_grown,die_area,grow 5 5)

# Tile 3 moved 20 um north out of the row, and the die 10 um taller, past
# its limit
top-check-final-negative:
	$(call check_negative,top-check-final,TOP,$(CHECK_TOP_DEF),top_tile_moved,tile_row,move u_tile3 0 20)
	$(call check_negative,top-check-final,TOP,$(CHECK_TOP_DEF),top_die_grown,die_area,grow 0 10)
