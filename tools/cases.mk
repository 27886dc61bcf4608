SIM_CASES_DIR := $(BUILD_DIR)/cases/sim
SIM_CASES := xcheck_ch_first_no_reset bench_reset_cache_lkp_ready_no_reset scan_shift_channel_scan_in_tied \
  scan_shift_top_chain_short equivalence_channel_output_inverter
SIM_CASE_TARGETS := $(addprefix case-,$(SIM_CASES))
SIM_CASE = $(@:case-%=%)
SIM_CASE_DIR = $(SIM_CASES_DIR)/$(SIM_CASE)
# The top's bench shifts every chain to its end whatever it finds, so its failing
# run lasts as long as a passing one, 3.5 minutes at 4 threads.
SIM_CASE_TOP_TIMEOUT ?= 1800

.PHONY: cases-sim $(SIM_CASE_TARGETS)

cases-sim:
	@failed=""; \
	for name in $(SIM_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases-sim: not failed as expected:$$failed"; exit 1; fi; \
	echo "cases-sim: all $(words $(SIM_CASES)) cases failed as expected"

# $(call sim_case_inputs,FILES)
define sim_case_inputs
	@rm -rf $(SIM_CASE_DIR)/copy && mkdir -p $(SIM_CASE_DIR)/copy
	@for input in $(1); do \
	  [ -r $$input ] || { echo "case $(SIM_CASE): cannot read $$input"; exit 1; }; \
	done
endef

# the RTL copy, patched without fuzz
define sim_case_rtl
	$(call sim_case_inputs,$(RTL_FILES) tests/cases/$(SIM_CASE).patch)
	@cp -r rtl $(SIM_CASE_DIR)/copy/
	@patch -p1 -F 0 --no-backup-if-mismatch -d $(SIM_CASE_DIR)/copy < tests/cases/$(SIM_CASE).patch \
	  > $(SIM_CASE_DIR)/damage.log 2>&1 \
	  || { cat $(SIM_CASE_DIR)/damage.log; echo "case $(SIM_CASE): the patch does not apply"; exit 1; }
endef

# $(call sim_case_list,LIST,FILES): a file list with the RTL taken from the patched copy
sim_case_list = printf '%s\n' $(abspath $(patsubst rtl/%,$(SIM_CASE_DIR)/copy/rtl/%,$(RTL_FILES)) \
  $(MACRO_MODELS) $(CELL_MODELS) $(2)) > $(SIM_CASE_DIR)/$(1)

# $(call sim_case_run,TIMEOUT,ARGUMENTS)
# A case passes when the simulator ran to the bench's $finish or $fatal, exited 1
# and printed a line matching each of SIM_CASE_EXPECT (extended regular expressions).
# A pass, a time-out, a refused source or a crash fails the case.
define sim_case_run
	@rm -f $(SIM_CASE_DIR)/run.status $(SIM_CASE_DIR)/run.log
	@timeout $(1) $(SIMULATOR) sim $(2) --threads $(SIM_THREADS) --cache $(SIM_CASE_DIR)/cache \
	  --status $(SIM_CASE_DIR)/run.status --status-ended > $(SIM_CASE_DIR)/run.log 2>&1; \
	status=$$?; \
	ended=$$(sed -n 2p $(SIM_CASE_DIR)/run.status 2>/dev/null | cut -d ' ' -f 1); \
	if [ $$status -eq 124 ]; then \
	  echo "case $(SIM_CASE): time-out after $(1) s"; exit 1; \
	elif [ $$status -eq 0 ]; then \
	  echo "case $(SIM_CASE): the check passed its bad input"; exit 1; \
	elif [ $$status -ne 1 ] || { [ "$$ended" != finish ] && [ "$$ended" != fatal ]; }; then \
	  tail -n 20 $(SIM_CASE_DIR)/run.log; \
	  echo "case $(SIM_CASE): the simulation did not run to its end (exit status $$status, status '$$(cat $(SIM_CASE_DIR)/run.status 2>/dev/null | tr '\n' ' ')')"; \
	  exit 1; \
	fi; \
	for pattern in $(SIM_CASE_EXPECT); do \
	  line=$$(grep -m 1 -E -e "$$pattern" $(SIM_CASE_DIR)/run.log); \
	  if [ -z "$$line" ]; then \
	    tail -n 20 $(SIM_CASE_DIR)/run.log; \
	    echo "case $(SIM_CASE): the check failed without a line like '$$pattern'"; exit 1; \
	  fi; \
	  echo "case $(SIM_CASE): failed as expected: $$line"; \
	done
endef

# reset check, RTL with ch_first of the link left without reset
case-xcheck_ch_first_no_reset: SIM_CASE_EXPECT = '^BENCH FAIL unknown control output ' \
  '^BENCH FAIL [0-9]+ cycles with an unknown control output$$'
case-xcheck_ch_first_no_reset:
	$(sim_case_rtl)
	@$(call sim_case_list,xcheck.f,tb/wbs_reset_xcheck_tb.sv)
	$(call sim_case_run,$(SIM_TIMEOUT),-f $(SIM_CASE_DIR)/xcheck.f --top wbs_reset_xcheck_tb)

# bench run reset_cache, RTL with lkp_ready left without reset
# The reset check passes this copy, since lkp_ready loads !accept, a known 1, in reset.
# Its result is printed for the record only.
case-bench_reset_cache_lkp_ready_no_reset: SIM_CASE_EXPECT = '^BENCH FAIL ready 001 during cache reset '
case-bench_reset_cache_lkp_ready_no_reset:
	$(sim_case_rtl)
	@$(call sim_case_list,xcheck.f,tb/wbs_reset_xcheck_tb.sv)
	@$(call sim_case_list,bench.f,$(BENCH_FILES))
	@log=$(SIM_CASE_DIR)/xcheck.log; \
	if timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -f $(SIM_CASE_DIR)/xcheck.f --top wbs_reset_xcheck_tb \
	     --threads $(SIM_THREADS) --cache $(SIM_CASE_DIR)/cache > $$log 2>&1 \
	   && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	  echo "case $(SIM_CASE): xcheck passes this copy"; \
	else \
	  echo "case $(SIM_CASE): xcheck does not pass this copy: $$(grep -m 1 -e 'BENCH FAIL' -e 'ERROR' $$log || tail -n 1 $$log)"; \
	fi
	$(call sim_case_run,$(SIM_TIMEOUT),-f $(SIM_CASE_DIR)/bench.f --top $(BENCH_TOP) \
	  +test=reset_cache +period_ns=$(CACHE_PERIOD_NS))

# partition scan shift, routed netlist with scan_in[6] tied to 0
case-scan_shift_channel_scan_in_tied: SIM_CASE_EXPECT = '^BENCH FAIL$$' \
  'chain 6 cycle [0-9]+: scan_out 1, expected 0'
case-scan_shift_channel_scan_in_tied:
	$(call sim_case_inputs,$(CHANNEL_DIR)/final.v $(CHANNEL_DIR)/scan_chains.txt)
	@python3 tests/cases/$(SIM_CASE).py $(CHANNEL_DIR)/final.v $(SIM_CASE_DIR)/copy/wbs_channel.v \
	  || { echo "case $(SIM_CASE): the damaged netlist could not be made"; exit 1; }
	@env PLATFORM_DIR=$(PLATFORM_DIR) timeout $(GATESIM_TIMEOUT) python3 scripts/scan_models.py \
	  $(SIM_CASE_DIR)/copy/wbs_channel.v wbs_channel $(SIM_CASE_DIR)/copy \
	  || { echo "case $(SIM_CASE): no cell models"; exit 1; }
	$(call sim_case_run,$(GATESIM_TIMEOUT),$(addprefix $(SIM_CASE_DIR)/copy/,cells.v wbs_channel.v) \
	  tb/wbs_channel_scan_tb.sv -I $(SIM_CASE_DIR)/copy --top wbs_channel_scan_tb \
	  +chains=$(CHANNEL_DIR)/scan_chains.txt)

# top scan shift, chain record with chain 0 one top flop short
case-scan_shift_top_chain_short: SIM_CASE_EXPECT = '^BENCH FAIL$$' \
  'chain 0 cycle [0-9]+: scan_out [01], expected [01]' 'bits compared, [1-9][0-9]* errors$$'
case-scan_shift_top_chain_short:
	$(call sim_case_inputs,$(TOP_DIR)/final.v $(CHANNEL_DIR)/final.v $(TOP_DIR)/scan_chains.txt \
	  $(CHANNEL_DIR)/scan_chains.txt)
	@python3 tests/cases/$(SIM_CASE).py $(TOP_DIR)/scan_chains.txt $(SIM_CASE_DIR)/copy/scan_chains.txt \
	  || { echo "case $(SIM_CASE): the damaged chain record could not be made"; exit 1; }
	@cat $(TOP_DIR)/final.v $(CHANNEL_DIR)/final.v > $(SIM_CASE_DIR)/copy/netlists.v
	@env PLATFORM_DIR=$(PLATFORM_DIR) timeout $(GATESIM_TIMEOUT) python3 scripts/scan_models.py \
	  $(SIM_CASE_DIR)/copy/netlists.v wbs_top $(SIM_CASE_DIR)/copy \
	  || { echo "case $(SIM_CASE): no cell models"; exit 1; }
	$(call sim_case_run,$(SIM_CASE_TOP_TIMEOUT),$(addprefix $(SIM_CASE_DIR)/copy/,cells.v netlists.v) \
	  sim/fakeregfile_64x64.sv tb/wbs_top_scan_tb.sv -I $(SIM_CASE_DIR)/copy --top wbs_top_scan_tb \
	  +chains=$(SIM_CASE_DIR)/copy/scan_chains.txt +partition_chains=$(CHANNEL_DIR)/scan_chains.txt)

# partition equivalence, placed netlist with the inverter on ch_addr[5] made a buffer
# The case passes only on the checker's own verdict of a difference, so that a
# time-out or an undecided proof fails it.
case-equivalence_channel_output_inverter:
	$(call sim_case_inputs,$(CHANNEL_DIR)/place.v)
	@python3 tests/cases/$(SIM_CASE).py $(CHANNEL_DIR)/place.v $(SIM_CASE_DIR)/copy/place.v \
	  || { echo "case $(SIM_CASE): the damaged netlist could not be made"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-case \
	  CASE_NETLIST=$(SIM_CASE_DIR)/copy/place.v CASE_WORK=$(SIM_CASE_DIR)/proof > $(SIM_CASE_DIR)/run.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -h -m 1 'Verdict' $(SIM_CASE_DIR)/proof/verdict.txt 2>/dev/null); \
	if [ $$status -eq 0 ]; then \
	  echo "case $(SIM_CASE): the check passed its bad input"; exit 1; \
	elif ! echo "$$verdict" | grep -q 'Verdict: NOT-EQUIVALENT'; then \
	  tail -n 20 $(SIM_CASE_DIR)/run.log; echo "case $(SIM_CASE): no verdict of a difference"; exit 1; \
	fi; \
	echo "case $(SIM_CASE): failed as expected: $$(echo "$$verdict" | sed 's/.*Verdict: //' | cut -c 1-100)"

.PHONY: equivalence-case
equivalence-case: RTL_FILES = $(CHANNEL_RTL_FILES)
equivalence-case:
	$(call prove,wbs_channel,$(CASE_NETLIST),$(CHANNEL_DIR)/synth/stages,$(CASE_WORK),cache_clk ch_clk,cache_rst_n ch_rst_n)
