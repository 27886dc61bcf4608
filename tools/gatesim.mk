GATESIM_THREADS ?= 4
GATESIM_TIMEOUT ?= 900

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
	  && tail -n 1 $(CHANNEL_DIR)/scan_sim/shift.log | grep -qx 'BENCH PASS' \
	  || { grep -m 10 -i -e 'error' $(CHANNEL_DIR)/scan_sim/shift.log; tail -n 2 $(CHANNEL_DIR)/scan_sim/shift.log; exit 1; }
	@grep '^scan shift' $(CHANNEL_DIR)/scan_sim/shift.log
