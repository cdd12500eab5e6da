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
	signoff run signoff/smem_tile.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/smem_tile.function

ci-tile: tile-ci

ci-top: $(BUILD)/titania_smem/1_synth.v
	signoff run signoff/titania_smem.toml --early $< --out $(BUILD)/signoff/titania_smem.early

# sign-off of every level from a clean checkout
# Both layouts to GDS with their ECOs and views, the project's own checks of
# what the command does not measure, then the whole sign-off of the tile
# and of the top, whose reports join the views, and the top's IR drop with
# the tiles' loads at their pins, which reads the reports of both runs.
# Every step runs even when one before it fails; the target fails if any
# did. Outside CI; the top's run needs most of the machine's memory.
SIGNOFF_JOBS ?= 12
# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := tile-check-final top-check-final tile-check-final-negative top-check-final-negative \
  top-placement-budgets top-placement-budgets-negative \
  scan-shift xcheck-netlist scan-shift-negative xcheck-netlist-negative xcheck xcheck-negative \
  top-flat-timing top-skew top-pll-region top-path-classes \
  top-congestion top-congestion-negative top-cell-classes top-cell-classes-negative

.PHONY: signoff own-checks
own-checks:
	$(MAKE) -k $(OWN_CHECKS) FLAT_STAGE=eco

signoff: views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/smem_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/titania_smem.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) views-reports || status=1; \
	$(MAKE) top-ir || status=1; \
	$(MAKE) top-ir-negative || status=1; \
	exit $$status
