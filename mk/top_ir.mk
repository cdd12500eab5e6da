# Static IR drop of the top with each tile's load taken at its pins
# (scripts/ir_tiles.tcl says why). It reads the final DEF, the tile's power
# from the tile's whole sign-off run and every other instance's from the
# top's, so it runs after both. Each rail is judged twice: the cells with
# the kit's resistances (M8 and M9 at M7's sheet resistance, which the kit
# leaves out), the tiles with M6 taken as ideal.

IR_BUILD := $(TOP_BUILD)/ir
IR_LIMIT_PCT := 2.0
# the supply of the slow corner, at which sign-off reads power
IR_VOLTS := 0.63
IR_TILE_REPORT := $(BUILD)/signoff/smem_tile/report.json
IR_TOP_POWER := $(BUILD)/signoff/titania_smem/power/instances.tsv
IR_RUNS := VDD_cells VDD_tiles VSS_cells VSS_tiles
# the negative run: each tile at ten times its power must fail
IR_SCALE ?= 1

ir_tile_watts = $(shell python3 -c "import json; r = json.load(open('$(IR_TILE_REPORT)')); \
  print(r['verdict'] == 'PASS' and r['figures']['power_mw'] * $(IR_SCALE) / 1000 or '')" 2>/dev/null)

$(IR_BUILD)/%.rpt: $(TOP_BUILD)/8_final.def scripts/ir_tiles.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(IR_TILE_REPORT) || { echo "FAIL: no tile sign-off report $(IR_TILE_REPORT)"; exit 1; }
	@test -f $(IR_TOP_POWER) || { echo "FAIL: no top power table $(IR_TOP_POWER)"; exit 1; }
	@watts="$(ir_tile_watts)"; test -n "$$watts" || { echo "FAIL: the tile's sign-off run did not pass or gave no power"; exit 1; }; \
	IR_LEFS="$(TOP_LEFS)" IR_DEF=$< IR_RC=$(KIT_RC) IR_POWER=$(IR_TOP_POWER) IR_TILE_W=$$watts \
	  IR_NET=$(word 1,$(subst _, ,$*)) IR_MODEL=$(word 2,$(subst _, ,$*)) IR_VOLTS=$(IR_VOLTS) \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_OUT=$(IR_BUILD)/$*.voltage.csv \
	  openroad -exit -no_splash -threads 1 scripts/ir_tiles.tcl > $@.log 2>&1; status=$$?; \
	  grep -E '^(figure|loads|not judged|pass|FAIL)' $@.log > $@.new; cat $@.new; \
	  if [ $$status = 0 ] && tail -n 1 $@.new | grep -q '^pass'; then mv $@.new $@; else rm -f $@; exit 1; fi

.PHONY: top-ir top-ir-negative
top-ir: $(foreach run,$(IR_RUNS),$(IR_BUILD)/$(run).rpt)

# Ten times the tiles' power must fail the tiles' VDD run.
top-ir-negative:
	@if $(MAKE) --no-print-directory IR_SCALE=10 IR_BUILD=$(TOP_BUILD)/ir_negative \
	  $(TOP_BUILD)/ir_negative/VDD_tiles.rpt; then \
	  echo "FAIL: the check passed ten times the tiles' power"; exit 1; \
	else echo "pass: the check fails ten times the tiles' power"; fi
