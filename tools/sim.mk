SIMULATOR := poppy
VERILATOR := verilator
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 300

SIM_DIR := $(BUILD_DIR)/sim
BENCH_TOP := wbs_tb
BENCH_FILES := tb/wbs_ref_model.sv tb/wbs_apb_master.sv tb/wbs_intake_port.sv \
               tb/wbs_link_controller.sv tb/wbs_lookup_port.sv tb/wbs_tb.sv
MACRO_MODELS := sim/fakeregfile_64x64.sv sim/fakeregfile_128x64.sv
CELL_MODELS := sim/ICGx1_ASAP7_75t_R.sv
BENCH_RUNS := workload lookup_races merge_issue reset_cache reset_channel reset_apb credits \
              bank_pending apb_regs random,seed=1 random,seed=2 random,seed=3
CACHE_PERIOD_NS := 1.111

SIM_SOURCES = $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

.PHONY: bench bench-verilator xcheck hold-margin

# $(call bench_runs,COMMAND,LOG_DIR)
# A run passes when the simulator exits 0 and the last line it printed is BENCH PASS.
# Lines starting with "- " are Verilator's own closing report.
define bench_runs
	@mkdir -p $(2)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(2)/$$(echo $$run | tr ',=' '__').log; \
	  if timeout $(SIM_TIMEOUT) $(1) $$args +period_ns=$(CACHE_PERIOD_NS) > $$log 2>&1 \
	     && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' -e '%Error' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

$(SIM_DIR)/poppy/bench.f: $(SIM_SOURCES) $(BENCH_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $^) > $@

bench: $(SIM_DIR)/poppy/bench.f
	$(call bench_runs,$(SIMULATOR) sim -f $< --top $(BENCH_TOP) --threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/poppy/cache,$(SIM_DIR)/poppy)

$(SIM_DIR)/verilator/$(BENCH_TOP): $(SIM_SOURCES) $(BENCH_FILES)
	@mkdir -p $(@D)
	@echo "building the bench"
	@timeout 1800 $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -j $(SIM_THREADS) --top-module $(BENCH_TOP) --Mdir $(@D)/obj -o ../$(BENCH_TOP) \
	  $(abspath $^) > $(@D)/build.log 2>&1 || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/$(BENCH_TOP)
	$(call bench_runs,$< +verilator+quiet,$(SIM_DIR)/verilator)

# four-state run: no control output of the block may be unknown once the resets have acted
$(SIM_DIR)/xcheck/xcheck.f: $(SIM_SOURCES) tb/wbs_reset_xcheck_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $^) > $@

xcheck: $(SIM_DIR)/xcheck/xcheck.f
	@timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $< --top wbs_reset_xcheck_tb \
	  > $(SIM_DIR)/xcheck/xcheck.log 2>&1 \
	  && tail -n 1 $(SIM_DIR)/xcheck/xcheck.log | grep -qx 'BENCH PASS' \
	  || { grep -i -m 5 -e 'BENCH FAIL' -e 'error' $(SIM_DIR)/xcheck/xcheck.log; \
	       tail -n 1 $(SIM_DIR)/xcheck/xcheck.log; exit 1; }
	@echo "xcheck: no unknown control output after reset"

# pending hold margin: every run with a probe bound into each scheduler, reporting how many
# cycles a hold left over from before a clear ends ahead of the first issue after the clear
HOLD_PROBE := tb/wbs_hold_probe.sv

hold-margin: $(SIM_DIR)/poppy/bench.f $(HOLD_PROBE)
	@mkdir -p $(SIM_DIR)/hold && rm -f $(SIM_DIR)/hold/margins.txt.new
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_DIR)/hold/$$(echo $$run | tr ',=' '__').log; \
	  if timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $< $(abspath $(HOLD_PROBE)) --top $(BENCH_TOP) \
	       --threads $(SIM_THREADS) --cache $(SIM_DIR)/hold/cache $$args +period_ns=$(CACHE_PERIOD_NS) \
	       > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then \
	    echo "pass $$run"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$run: $$(grep -m 1 -e 'BENCH FAIL' -e 'HOLD stale' -e 'rror' $$log || tail -n 1 $$log)"; \
	  fi; \
	  grep -h '^HOLD [^ ]* clears ' $$log | awk -v run=$$run '{ print run, $$2, $$4, $$6, $$8, $$10, $$12 }' \
	    >> $(SIM_DIR)/hold/margins.txt.new; \
	done; \
	mv $(SIM_DIR)/hold/margins.txt.new $(SIM_DIR)/hold/margins.txt; \
	awk '$$4 > 0 { stale += $$4; if ($$5 != "none" && (any == "" || $$5 + 0 < any)) any = $$5 + 0; \
	               if ($$6 != "none" && (bank == "" || $$6 + 0 < bank)) bank = $$6 + 0; harm += $$7 } \
	     END { printf "hold-margin: %d stale ends, at least %s cycles before the next issue, %s before the next issue to their bank, %d harmful\n", stale, any, bank, harm }' \
	  $(SIM_DIR)/hold/margins.txt; \
	test $$failed -eq 0
