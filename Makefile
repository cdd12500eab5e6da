# Titania-SMEM build. Every result under build/ is made from committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make test      CI: function checks with coverage, tile flow to placement with equivalence, early sign-off"
	@echo "make model     protocol models (outside CI)"
	@echo "make views     the hand-off views under build/views"
	@echo "make signoff   every level from RTL to GDS, then sign-off"

# continuous integration
# Function checks at both levels, the tile through placement with its stop
# checks, equivalence and floorplan check, and early sign-off at both levels:
# the tile on its placed DEF, the top on its synthesized netlist. The top
# reads the tile's views, which exist only after the tile has been placed, so
# it runs in a make of its own.
# Coverage joined the function checks at RTL freeze.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: test ci-function ci-tile ci-top
test:
	$(MAKE) ci-function
	$(MAKE) ci-tile
	$(MAKE) tile-views
	$(MAKE) ci-top

ci-function:
	signoff run signoff/titania_smem.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/titania_smem.function
	signoff run signoff/smem_tile.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/smem_tile.function

ci-tile: tile-ci

ci-top: $(BUILD)/titania_smem/1_synth.v
	signoff run signoff/titania_smem.toml --early $< --out $(BUILD)/signoff/titania_smem.early

# hand-off views
# What chip integration takes, gathered under build/views/LEVEL/ from the
# final layouts: GDS, abstract, Liberty at each corner, netlist, SPEF, SDC
# and port budgets per mode, and the scan chain list.
VIEWS := $(BUILD)/views

.PHONY: views
views:
	$(MAKE) tile-final tile-views
	$(MAKE) top-final top-views budgets
	mkdir -p $(VIEWS)/smem_tile $(VIEWS)/titania_smem $(VIEWS)/cluster_pll
	cp $(BUILD)/smem_tile/final.gds $(VIEWS)/smem_tile/smem_tile.gds
	cp $(BUILD)/smem_tile/final.v $(VIEWS)/smem_tile/smem_tile.v
	cp $(BUILD)/smem_tile/final.spef $(VIEWS)/smem_tile/smem_tile.spef
	cp $(BUILD)/smem_tile/views/smem_tile.lef $(BUILD)/smem_tile/views/smem_tile_*.lib $(VIEWS)/smem_tile/
	cp $(BUILD)/smem_tile/budgets/smem_tile_*.csv $(BUILD)/smem_tile/scan_chains.tsv $(VIEWS)/smem_tile/
	for mode in func shift; do cp constraints/smem_tile/$$mode.sdc $(VIEWS)/smem_tile/smem_tile_$$mode.sdc; done
	cp $(BUILD)/titania_smem/8_final.gds $(VIEWS)/titania_smem/titania_smem.gds
	cp $(BUILD)/titania_smem/7_eco.v $(VIEWS)/titania_smem/titania_smem.v
	cp $(BUILD)/titania_smem/7_eco.spef $(VIEWS)/titania_smem/titania_smem.spef
	cp $(BUILD)/titania_smem/views/titania_smem.lef $(BUILD)/titania_smem/views/titania_smem_*.lib $(VIEWS)/titania_smem/
	cp $(BUILD)/titania_smem/budgets/titania_smem_*.csv $(BUILD)/titania_smem/scan_chains.tsv $(VIEWS)/titania_smem/
	for mode in func shift; do cp constraints/titania_smem/$$mode.sdc $(VIEWS)/titania_smem/titania_smem_$$mode.sdc; done
	cp views/pll/cluster_pll.lef views/pll/cluster_pll_*.lib views/pll/cluster_pll.sv $(VIEWS)/cluster_pll/

# sign-off of every level from a clean checkout
# Both layouts to GDS with their ECOs and views, the project's own checks
# (scan shift and X checks of the routed netlists, flat timing, clock skew
# and the PLL region), then the whole sign-off of the tile and of the top,
# and the top's IR drop with the tiles' loads at their pins, which reads
# the reports of both runs.
# Outside CI; the top's run needs most of the machine's memory.
.PHONY: signoff
signoff: views
	$(MAKE) -k scan-shift xcheck-netlist scan-shift-negative xcheck-netlist-negative \
	  top-flat-timing top-skew top-pll-region FLAT_STAGE=eco
	signoff run signoff/smem_tile.toml
	signoff run signoff/titania_smem.toml
	$(MAKE) top-ir
	$(MAKE) top-ir-negative
