# Simulator command lines
#
# $(call simulate,FILELIST,TOP,PLUSARGS)  four-state, compiled and run in one call
# $(call simulate_netlist,FILELIST,TOP,PLUSARGS)
#                                         four-state run of a gate-level netlist at
#                                         zero delay, specify blocks off, THREADS threads
# $(call verilate,FILELIST,TOP,DIR)       two-state build with Verilator's options,
#                                         binary DIR/VTOP
# FILELIST is a file with one source a line.

SIM_SEED ?= 1

simulate = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) $(3)

simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) -nospecify \
  --threads $(THREADS) --build-threads $(THREADS) $(3)

verilate = $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
  --top-module $(2) -Mdir $(3) -f $(1)

SIMULATOR_VERSION := $(shell $(SIMULATOR) --version 2>/dev/null | head -n 1)
