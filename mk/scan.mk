# Scan shift and post-reset X checks of the routed netlists

SCAN_BUILD := $(BUILD)/scan_sim
SCAN_TIMEOUT_S ?= 900
SCAN_SEED ?= 1

# netlists and chain lists
SCAN_TILE_NETLIST ?= $(BUILD)/smem_tile/final.v
SCAN_TILE_CHAINS ?= $(BUILD)/smem_tile/scan_chains.tsv
SCAN_TOP_NETLIST ?= $(BUILD)/titania_smem/7_eco.v
SCAN_TOP_CHAINS ?= $(BUILD)/titania_smem/scan_chains.tsv

SCAN_MODULE_tile := smem_tile
SCAN_MODULE_top := titania_smem
SCAN_NETLISTS_tile = $(SCAN_TILE_NETLIST)
SCAN_NETLISTS_top = $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
SCAN_CHAINS_tile = $(SCAN_TILE_CHAINS)
SCAN_CHAINS_top = $(SCAN_TOP_CHAINS)
SCAN_MODELS_tile := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv
SCAN_MODELS_top := $(SCAN_MODELS_tile) views/pll/cluster_pll.sv
# The PLL locks about 210 ns in, after rst_ref_n, and the core reset is
# released once the cluster clock runs.
SCAN_XCHECK_ARGS_tile :=
SCAN_XCHECK_ARGS_top := +core_release_ns=400

# cell models
# The kit's Verilog has RVT cells only. The LVT and SLVT copies are the
# same models renamed. The project's ICGx1 model replaces the kit's.
# With specify blocks off every cell has zero delay, and a flop on a deeper
# clock branch could take the new value of a flop clocked on the same edge,
# depending on the simulator's event order. Flop and latch outputs get 10 ps
# to keep each edge's captures apart.
SCAN_CELLS := $(BUILD)/scan_sim/cells
SCAN_KIT_VERILOG := $(sort $(wildcard $(KIT_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
SCAN_CELL_MODELS := $(foreach vt,R L SL,$(SCAN_CELLS)/asap7_$(vt).v) $(SCAN_CELLS)/physical.v

# Fill, decap and tap cells stand in the top's netlist without ports.
SCAN_PHYSICAL_CELLS := $(foreach vt,R L SL,$(foreach cell,DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL, \
  $(cell)_ASAP7_75t_$(vt)))

$(SCAN_CELLS)/physical.v: mk/scan.mk
	@mkdir -p $(@D)
	printf 'module %s;\nendmodule\n' $(SCAN_PHYSICAL_CELLS) > $@

$(SCAN_CELLS)/asap7_%.v: $(SCAN_KIT_VERILOG) mk/scan.mk
	@mkdir -p $(@D)
	cat $(SCAN_KIT_VERILOG) \
	  | awk -v vt=$* '/^module ICGx1_ASAP7_75t_R / && vt == "R" { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	    -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' > $@.new
	mv $@.new $@

# wrapper and file lists
$(SCAN_BUILD)/%/harness.sv: scripts/scan_harness.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(firstword $(SCAN_NETLISTS_$*)) || { echo "no netlist $(firstword $(SCAN_NETLISTS_$*))"; exit 1; }
	tclsh $< $(firstword $(SCAN_NETLISTS_$*)) $(SCAN_MODULE_$*) $@

# $(call scan_filelist,LEVEL,TESTBENCH)
scan_filelist = printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MODELS_$(1)) $(SCAN_NETLISTS_$(1)) \
  $(SCAN_BUILD)/$(1)/harness.sv $(2)

# $(call scan_run,LEVEL,TESTBENCH,TOP,REPORT,PLUSARGS,VERDICT)
# A missing input, a crash or a time-out leaves a FAIL line as the report's
# last line, so the report never ends on an earlier PASS.
define scan_run
@mkdir -p $(SCAN_BUILD)/$(1)
@rm -f $(4)
@for input in $(SCAN_NETLISTS_$(1)) $(5); do \
  if [ ! -f $$input ]; then echo "$(6) FAIL missing $$input" | tee $(4); exit 1; fi; \
done
$(MAKE) --no-print-directory $(SCAN_CELL_MODELS) $(SCAN_BUILD)/$(1)/harness.sv
@$(call scan_filelist,$(1),$(2)) > $(SCAN_BUILD)/$(1)/$(3).f
@start=$$(date +%s); \
timeout $(SCAN_TIMEOUT_S) $(call simulate_netlist,$(SCAN_BUILD)/$(1)/$(3).f,$(3),+report=$(4) $(7)) \
  > $(SCAN_BUILD)/$(1)/$(3).log 2>&1; status=$$?; \
took=$$(( $$(date +%s) - start )); \
echo "$(1) $(3) took $$took s, exit $$status" | tee $(SCAN_BUILD)/$(1)/$(3).time; \
last=$$(tail -n 1 $(4) 2>/dev/null); \
if [ $$status = 124 ]; then echo "$(6) FAIL time-out after $(SCAN_TIMEOUT_S) s" >> $(4); \
elif [ $$status != 0 ]; then echo "$(6) FAIL simulator exit $$status" >> $(4); \
elif [ "$${last%% *}" != "$(6)" ]; then echo "$(6) FAIL no verdict" >> $(4); fi; \
tail -n 1 $(4); \
[ "$$(tail -n 1 $(4))" = "$(6) PASS" ]
endef

.PHONY: scan-shift scan-shift-tile scan-shift-top xcheck-netlist xcheck-netlist-tile xcheck-netlist-top \
  scan-shift-negative xcheck-netlist-negative scan-dev-inputs

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile scan-shift-top: scan-shift-%:
	$(call scan_run,$*,tb/scan_shift_tb.sv,scan_shift_tb,$(SCAN_BUILD)/$*/scan_shift.rpt,$(SCAN_CHAINS_$*),SCAN,\
	  +chains=$(SCAN_CHAINS_$*) +seed=$(SCAN_SEED))

xcheck-netlist: xcheck-netlist-tile xcheck-netlist-top

xcheck-netlist-tile xcheck-netlist-top: xcheck-netlist-%:
	$(call scan_run,$*,tb/scan_xcheck_tb.sv,scan_xcheck_tb,$(SCAN_BUILD)/$*/xcheck_netlist.rpt,,XCHECK,\
	  $(SCAN_XCHECK_ARGS_$*))

# negative tests
# Each bad input must fail: the tile netlist with the last link of chain 0
# cut, and the tile's chain list with chain 1 three flops too long.
SCAN_NEGATIVE := $(SCAN_BUILD)/negative

$(SCAN_NEGATIVE)/smem_tile_cut.v: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) scripts/scan_break.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_break.tcl $< $@ cut $$(awk -F'\t' 'NR == 2 { print $$5 }' $(SCAN_TILE_CHAINS))

$(SCAN_NEGATIVE)/scan_chains_long.tsv: $(SCAN_TILE_CHAINS)
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 == 1 { $$3 += 3 } { print }' $< > $@

scan-shift-negative: $(SCAN_NEGATIVE)/smem_tile_cut.v $(SCAN_NEGATIVE)/scan_chains_long.tsv
	@failed=0; \
	for case in cut long; do \
	  if [ $$case = cut ]; then args="SCAN_TILE_NETLIST=$(SCAN_NEGATIVE)/smem_tile_cut.v"; \
	  else args="SCAN_TILE_CHAINS=$(SCAN_NEGATIVE)/scan_chains_long.tsv"; fi; \
	  $(MAKE) --no-print-directory scan-shift-tile SCAN_BUILD=$(SCAN_NEGATIVE)/$$case $$args > /dev/null 2>&1; \
	  verdict=$$(tail -n 1 $(SCAN_NEGATIVE)/$$case/tile/scan_shift.rpt 2>/dev/null); \
	  case "$$verdict" in \
	    "SCAN FAIL "*) echo "$$case: failed as it must: $$verdict";; \
	    *) echo "$$case: not caught: $${verdict:-no report}"; failed=1;; \
	  esac; \
	done; \
	exit $$failed

# The tile netlist with its reset input tied high must fail the X check.
$(SCAN_NEGATIVE)/smem_tile_no_reset.v: $(SCAN_TILE_NETLIST)
	@mkdir -p $(@D)
	sed "s/\.\([A-Z0-9]*\)(rst_core_n)/.\1(1'b1)/" $< > $@
	@! cmp -s $< $@ || { echo "no pin of $< is driven by rst_core_n"; exit 1; }

xcheck-netlist-negative: $(SCAN_NEGATIVE)/smem_tile_no_reset.v
	@$(MAKE) --no-print-directory xcheck-netlist-tile SCAN_BUILD=$(SCAN_NEGATIVE)/no_reset SCAN_TILE_NETLIST=$< \
	  > /dev/null 2>&1; \
	verdict=$$(tail -n 1 $(SCAN_NEGATIVE)/no_reset/tile/xcheck_netlist.rpt 2>/dev/null); \
	case "$$verdict" in \
	  "XCHECK FAIL "*) echo "no_reset: failed as it must: $$verdict";; \
	  *) echo "no_reset: not caught: $${verdict:-no report}"; exit 1;; \
	esac

# development inputs
# A copy of the tile's netlist and placement log, which other runs rewrite,
# with a chain list drawn from the log's stitch lines. The log does not name
# the first flop.
SCAN_DEV := $(SCAN_BUILD)/dev

scan-dev-inputs:
	@mkdir -p $(SCAN_DEV)
	cp $(BUILD)/smem_tile/final.v $(SCAN_DEV)/smem_tile.v
	cp $(BUILD)/smem_tile/logs/4_place.log $(SCAN_DEV)/4_place.log
	{ printf 'port\tclock\tflops\tfirst\tlast\n'; \
	  awk '/^scan: chain [0-9]+ has/ { last = $$NF; gsub(/\\/, "", last); \
	    printf "%s\tclk_core\t%s\t-\t%s\n", $$3, $$5, last }' $(SCAN_DEV)/4_place.log; } > $(SCAN_DEV)/scan_chains.tsv
