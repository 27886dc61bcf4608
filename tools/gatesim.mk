GATESIM_THREADS ?= 4
GATESIM_TIMEOUT ?= 900
# the top's sixteen chains of about 3,000 flops took from 3.5 to 47 minutes at 4 threads, by machine
GATESIM_TOP_TIMEOUT ?= 5400

.PHONY: scan-shift-channel

# shift through every scan chain of the routed partition, on the kit's typical cell models
$(CHANNEL_DIR)/scan_sim/cells.v: $(CHANNEL_DIR)/final.def scripts/scan_models.py
	@env PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_models.py $(CHANNEL_DIR)/final.v wbs_channel $(@D)

scan-shift-channel: $(CHANNEL_DIR)/scan_sim/cells.v tb/wbs_channel_scan_tb.sv
	@echo "scan shift simulation of the routed partition"
	@timeout $(GATESIM_TIMEOUT) poppy sim $(CHANNEL_DIR)/scan_sim/cells.v $(CHANNEL_DIR)/final.v tb/wbs_channel_scan_tb.sv \
	  -I $(CHANNEL_DIR)/scan_sim --top wbs_channel_scan_tb --threads $(GATESIM_THREADS) \
	  --cache $(CHANNEL_DIR)/scan_sim/cache +chains=$(CHANNEL_DIR)/scan_chains.txt \
	  > $(CHANNEL_DIR)/scan_sim/shift.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(CHANNEL_DIR)/scan_sim/shift.log && ! grep -q 'BENCH FAIL' $(CHANNEL_DIR)/scan_sim/shift.log \
	  || { grep -m 10 -i -e 'error' $(CHANNEL_DIR)/scan_sim/shift.log; tail -n 2 $(CHANNEL_DIR)/scan_sim/shift.log; exit 1; }
	@grep '^scan shift' $(CHANNEL_DIR)/scan_sim/shift.log

.PHONY: scan-shift-top

# shift through every chain of the routed top, with the partitions as their own routed netlists
$(TOP_DIR)/scan_sim/netlists.v: $(TOP_DIR)/final.def $(CHANNEL_DIR)/final.v
	@mkdir -p $(@D)
	@cat $(TOP_DIR)/final.v $(CHANNEL_DIR)/final.v > $@

$(TOP_DIR)/scan_sim/cells.v: $(TOP_DIR)/scan_sim/netlists.v scripts/scan_models.py
	@env PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/scan_models.py $< wbs_top $(@D)

scan-shift-top: $(TOP_DIR)/scan_sim/cells.v tb/wbs_top_scan_tb.sv
	@echo "scan shift simulation of the routed top"
	@timeout $(GATESIM_TOP_TIMEOUT) poppy sim $(TOP_DIR)/scan_sim/cells.v $(TOP_DIR)/scan_sim/netlists.v \
	  sim/fakeregfile_64x64.sv tb/wbs_top_scan_tb.sv \
	  -I $(TOP_DIR)/scan_sim --top wbs_top_scan_tb --threads $(GATESIM_THREADS) \
	  --cache $(TOP_DIR)/scan_sim/cache +chains=$(TOP_DIR)/scan_chains.txt \
	  +partition_chains=$(CHANNEL_DIR)/scan_chains.txt \
	  > $(TOP_DIR)/scan_sim/shift.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(TOP_DIR)/scan_sim/shift.log && ! grep -q 'BENCH FAIL' $(TOP_DIR)/scan_sim/shift.log \
	  || { grep -m 10 -i -e 'error' $(TOP_DIR)/scan_sim/shift.log; tail -n 2 $(TOP_DIR)/scan_sim/shift.log; exit 1; }
	@grep '^scan shift' $(TOP_DIR)/scan_sim/shift.log
