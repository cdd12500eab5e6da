# Top-level testbench runs and the power-up X check

BENCH_BUILD := $(BUILD)/bench
# packages ahead of the modules that import them
BENCH_RTL_ALL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_RTL ?= $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL)) \
  $(sort $(wildcard sim/*.sv)) views/pll/cluster_pll.sv
BENCH_SOURCES := model/smem_model_pkg.sv tb/bench_pkg.sv tb/bench_if.sv tb/ahb_master.sv \
  tb/bench_program.sv tb/mac_sequencer.sv tb/axi_read_memory.sv
BENCH_RUNS := workload conflicts semaphores multicast errors ahb_map reset_core reset_noc reset_fab reset_ref \
  multicast_order scan_clock
BENCH_PERIOD_NS := 10
BENCH_TIMEOUT_S := 900
XCHECK_ORDERS := 0 1 2 3 4

# A run passes when the simulator exits 0, its last BENCH line is BENCH PASS
# and no BENCH FAIL appears.
# $(call bench_verdict,LOG,STATUS)
define bench_verdict
status=$(2); \
last=$$(grep '^BENCH ' $(1) | tail -n 1); \
if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1); then \
  echo "PASS $(1)"; \
else \
  echo "FAIL $(1) (exit $$status, last: $${last:-none})"; grep -m 5 'ERROR' $(1); exit 1; \
fi
endef

$(BENCH_BUILD)/bench.f: $(BENCH_SOURCES) tb/titania_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) tb/titania_tb.sv > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(BENCH_BUILD)/xcheck.f: $(BENCH_SOURCES) tb/xcheck_tb.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) tb/xcheck_tb.sv > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

.PHONY: bench bench-verilated xcheck FORCE
FORCE:

bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(BENCH_BUILD)/bench.f
	@mkdir -p $(BENCH_BUILD)/runs
	@start=$$(date +%s); \
	timeout $(BENCH_TIMEOUT_S) $(call simulate,$<,titania_tb,+test=$* +period_ns=$(BENCH_PERIOD_NS)) \
	  > $(BENCH_BUILD)/runs/$*.log 2>&1; status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s"; \
	grep '^FIGURE' $(BENCH_BUILD)/runs/$*.log; \
	$(call bench_verdict,$(BENCH_BUILD)/runs/$*.log,$$status)

# The two-state build that sign-off runs, every run in turn, with the time
# that the 40-second budget holds
bench-verilated: $(BENCH_BUILD)/bench.f
	@mkdir -p $(BENCH_BUILD)/verilated
	$(call verilate,$<,titania_tb,$(BENCH_BUILD)/verilated/obj) > $(BENCH_BUILD)/verilated/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/verilated/build.log; exit 1; }
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/verilated/$$run.log; start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT_S) $(BENCH_BUILD)/verilated/obj/Vtitania_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; status=$$?; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$(( total + took )); \
	  printf '%-12s %6d ms  ' $$run $$took; \
	  ( $(call bench_verdict,$$log,$$status) ) || failed=1; \
	done; \
	echo "all runs $$total ms"; \
	exit $$failed

xcheck: $(BENCH_BUILD)/xcheck.f
	@mkdir -p $(BENCH_BUILD)/xcheck
	@failed=0; \
	for order in $(XCHECK_ORDERS); do \
	  log=$(BENCH_BUILD)/xcheck/order$$order.log; \
	  timeout $(BENCH_TIMEOUT_S) $(call simulate,$<,xcheck_tb,+order=$$order) > $$log 2>&1; status=$$?; \
	  ( $(call bench_verdict,$$log,$$status) ) || failed=1; \
	done; \
	exit $$failed

# The AXI master with its arvalid register reset to X must fail the check.
XCHECK_NEGATIVE := $(BENCH_BUILD)/xcheck_negative
XCHECK_MUTANT := $(XCHECK_NEGATIVE)/spine_axi.sv

$(XCHECK_MUTANT): rtl/top/spine_axi.sv
	@mkdir -p $(@D)
	sed -e "0,/axi_arvalid <= 1'b0;/s//axi_arvalid <= 1'bx;/" $< > $@
	@! cmp -s $< $@ || { echo "no reset of axi_arvalid in $<"; exit 1; }

.PHONY: xcheck-negative
xcheck-negative: $(XCHECK_MUTANT)
	@if $(MAKE) --no-print-directory xcheck BENCH_BUILD=$(XCHECK_NEGATIVE) XCHECK_ORDERS=0 \
	    BENCH_RTL="$(subst rtl/top/spine_axi.sv,$(XCHECK_MUTANT),$(BENCH_RTL))" > $(XCHECK_NEGATIVE)/xcheck.log 2>&1; then \
	  echo "arvalid_x: not caught"; exit 1; \
	else \
	  echo "arvalid_x: failed as it must: $$(grep -m 1 '^FAIL' $(XCHECK_NEGATIVE)/xcheck.log)"; \
	fi
