MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_DEFINES ?=

MODEL_RUNS := wbs_messages_traffic wbs_messages_cache_reset wbs_messages_channel_reset \
  wbs_pipeline wbs_pipeline_issue

.PHONY: model
.SECONDARY:
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))

# runs and their switches
$(MODEL_DIR)/wbs_messages_traffic.m: MODEL_RUN_DEFINES = -DNO_RESETS -DLINE_BUDGET=3
$(MODEL_DIR)/wbs_messages_cache_reset.m: MODEL_RUN_DEFINES = -DONLY_CACHE_RESET -DLINE_BUDGET=2
$(MODEL_DIR)/wbs_messages_channel_reset.m: MODEL_RUN_DEFINES = -DONLY_CHANNEL_RESET -DLINE_BUDGET=2
$(MODEL_DIR)/wbs_pipeline.m: MODEL_RUN_DEFINES = -DLINE_BUDGET=2
$(MODEL_DIR)/wbs_pipeline_issue.m: MODEL_RUN_DEFINES = -DLINE_BUDGET=3 -DDESC_COUNT=3 -DADDR_COUNT=3 \
  -DNO_LOOKUPS -DNO_LIVENESS

$(MODEL_DIR)/wbs_messages_%.m: model/wbs_messages.m model/model.mk
	mkdir -p $(MODEL_DIR)
	cpp -P -x c $(MODEL_RUN_DEFINES) $(MODEL_DEFINES) $< > $@

$(MODEL_DIR)/wbs_pipeline.m $(MODEL_DIR)/wbs_pipeline_issue.m: model/wbs_pipeline.m model/model.mk
	mkdir -p $(MODEL_DIR)
	cpp -P -x c $(MODEL_RUN_DEFINES) $(MODEL_DEFINES) $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a run passes only when the checker finishes and reports no error, so a
# time-out or a crash fails it
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIME_LIMIT) $< > $@.tmp 2>&1; status=$$?; \
	grep -h -e 'states' -e 'No error found' -e 'failed' $@.tmp | tail -n 4; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  echo "model $* failed (exit $$status)"; exit 1; \
	fi
	mv $@.tmp $@
