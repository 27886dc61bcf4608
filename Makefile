BUILD_DIR ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= rtl/wbs_pkg.sv $(filter-out rtl/wbs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the partition's own sources, as its design description lists them
CHANNEL_RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/wbs_channel.json'))['files']))")
CHANNEL_SDC ?= constraints/wbs_channel.func.sdc
TOP_SDC ?= constraints/wbs_top.func.sdc
TOP_MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

CHANNEL_DIR := $(BUILD_DIR)/wbs_channel
TOP_DIR := $(BUILD_DIR)/wbs_top

include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
include flow/wbs_channel/backend.mk
include flow/wbs_top/wbs_top.mk
include tests/cases.mk
include tools/cases.mk

.PHONY: synth-channel synth-top floorplan-channel place-channel ci-flow equivalence-channel \
        early-channel early-top check-floorplan FORCE
.DELETE_ON_ERROR:

synth-channel: $(CHANNEL_DIR)/synth/wbs_channel.v
synth-top: $(TOP_DIR)/synth/wbs_top.v
floorplan-channel: $(CHANNEL_DIR)/floorplan.odb
place-channel: $(CHANNEL_DIR)/place.odb $(CHANNEL_DIR)/place.png
ci-flow: $(CHANNEL_DIR)/place.odb

# stage hashes: a stage reruns when the content of its inputs changes, not their dates
%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) && echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# synthesis
$(CHANNEL_DIR)/synth.hash: $(CHANNEL_RTL_FILES) $(CHANNEL_SDC) tools/synth.tcl
$(CHANNEL_DIR)/synth.hash: SETTINGS = $(SLOW_LIBS)
$(CHANNEL_DIR)/synth/wbs_channel.v: RTL_FILES = $(CHANNEL_RTL_FILES)
$(CHANNEL_DIR)/synth/wbs_channel.v: $(CHANNEL_DIR)/synth.hash
	$(call synthesize,wbs_channel,$(CHANNEL_SDC),$(@D),,)

$(TOP_DIR)/synth.hash: $(RTL_FILES) $(TOP_SDC) tools/synth.tcl
$(TOP_DIR)/synth.hash: SETTINGS = $(SLOW_LIBS) $(TOP_MACRO_LIBS) wbs_channel
$(TOP_DIR)/synth/wbs_top.v: $(TOP_DIR)/synth.hash
	$(call synthesize,wbs_top,$(TOP_SDC),$(@D),wbs_channel,$(TOP_MACRO_LIBS))

# partition layout
CHANNEL_FLOW := flow/common/lef.tcl flow/common/kit.tcl flow/common/stage.tcl flow/common/tool.tcl $(LAYOUT_HOOKS) \
  flow/wbs_channel/setup.tcl

$(CHANNEL_DIR)/floorplan.hash: $(CHANNEL_DIR)/synth/wbs_channel.v $(CHANNEL_FLOW) \
  flow/common/scan.tcl flow/wbs_channel/floorplan.tcl
$(CHANNEL_DIR)/floorplan.odb: $(CHANNEL_DIR)/floorplan.hash
	$(call layout,flow/wbs_channel/floorplan.tcl,$(@D),$(@D)/floorplan.log,NETLIST=$(CHANNEL_DIR)/synth/wbs_channel.v)

$(CHANNEL_DIR)/pdn.hash: $(CHANNEL_DIR)/floorplan.odb $(CHANNEL_FLOW) flow/wbs_channel/pdn.tcl
$(CHANNEL_DIR)/pdn.odb: $(CHANNEL_DIR)/pdn.hash
	$(call layout,flow/wbs_channel/pdn.tcl,$(@D),$(@D)/pdn.log)

$(CHANNEL_DIR)/place.hash: $(CHANNEL_DIR)/pdn.odb $(CHANNEL_FLOW) $(CHANNEL_SDC) \
  flow/common/rc.tcl flow/common/checks.tcl flow/common/timing.tcl flow/wbs_channel/place.tcl
$(CHANNEL_DIR)/place.odb: $(CHANNEL_DIR)/place.hash
	$(call layout,flow/wbs_channel/place.tcl,$(@D),$(@D)/place.log,SDC_FILE=$(CHANNEL_SDC))
	@grep -h -e '^worst' -e '^tns' $(@D)/place.timing.rpt

%.png: %.odb flow/common/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$*.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $*.picture.log 2>&1 || { tail -n 20 $*.picture.log; exit 1; }

# checks
equivalence-channel: RTL_FILES = $(CHANNEL_RTL_FILES)
equivalence-channel: $(CHANNEL_DIR)/place.odb
	$(call prove,wbs_channel,$(CHANNEL_DIR)/place.v,$(CHANNEL_DIR)/synth/stages,$(CHANNEL_DIR)/equivalence,cache_clk ch_clk,cache_rst_n ch_rst_n)

check-floorplan: $(CHANNEL_DIR)/place.odb
	@for stage in floorplan place; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(CHANNEL_DIR)/$$stage.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(CHANNEL_DIR)/check_$$stage.log 2>&1; \
	  status=$$?; grep -h -e '^MISS' -e '^check_floorplan' -e 'Error' $(CHANNEL_DIR)/check_$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# bad inputs of the own checks, each of which must fail its check
check-cases: cases-layout cases-sim
.PHONY: check-cases

early-channel: $(CHANNEL_DIR)/place.odb
	signoff run signoff/wbs_channel.toml --early $(CHANNEL_DIR)/place.def

early-top: $(TOP_DIR)/synth/wbs_top.v
	signoff run signoff/wbs_top.toml --early $<

# small pictures for the run records, reduced to a few colours
runs/%_place.png: $(BUILD_DIR)/%/place.png
	convert $< -colors 16 -define png:compression-level=9 $@

pictures: runs/wbs_channel_place.png runs/wbs_top_place.png
.PHONY: pictures

# sign-off of both levels from a clean build, then the own checks
# Every step runs even where an earlier one fails, and the target fails if any did.
# A partition's run must stand under build/signoff, where the top's level check reads it.
SIGNOFF_JOBS ?= 4
# --record writes the top's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
.PHONY: signoff handoff

# A level counts only with the verdict SIGNOFF PASS; the command also exits 0 on SIGNOFF OPEN.
signoff:
	@failed=""; \
	verdict() { grep -q '^SIGNOFF PASS' $$1 || failed="$$failed not-passed-$$2"; }; \
	mkdir -p $(BUILD_DIR); \
	$(MAKE) --no-print-directory -k backend-channel || failed="$$failed backend-channel"; \
	signoff run signoff/wbs_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff_wbs_channel.out 2>&1 \
	  || failed="$$failed signoff-wbs_channel"; \
	cat $(BUILD_DIR)/signoff_wbs_channel.out; \
	verdict $(BUILD_DIR)/signoff_wbs_channel.out wbs_channel; \
	$(MAKE) --no-print-directory -k backend-top || failed="$$failed backend-top"; \
	signoff run signoff/wbs_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff_wbs_top.out 2>&1 \
	  || failed="$$failed signoff-wbs_top"; \
	cat $(BUILD_DIR)/signoff_wbs_top.out; \
	verdict $(BUILD_DIR)/signoff_wbs_top.out wbs_top; \
	$(MAKE) --no-print-directory -k checks-top xcheck || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels give SIGNOFF PASS and every own check passes"

# hand-off views of both levels: GDS, LEF, Liberty and SPEF per corner, netlist, constraints and the hold-buffer share
HANDOFF_DIR := $(BUILD_DIR)/handoff
handoff: gds-channel views-channel gds-top views-top hold-share-channel hold-share-top
	@rm -rf $(HANDOFF_DIR)
	@for level in wbs_channel wbs_top; do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp $(BUILD_DIR)/$$level/final.gds $(BUILD_DIR)/$$level/final.v $(BUILD_DIR)/$$level/views/$$level.lef \
	    $(HANDOFF_DIR)/$$level/; \
	  for corner in SS TT FF; do \
	    cp $(BUILD_DIR)/$$level/views/$${level}_$$corner.lib $(BUILD_DIR)/$$level/views/$${level}_$$corner.spef \
	      $(HANDOFF_DIR)/$$level/; \
	  done; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/$$level/; \
	  mv $(HANDOFF_DIR)/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  mv $(HANDOFF_DIR)/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	done
	@cp $(CHANNEL_DIR)/hold_share.rpt $(HANDOFF_DIR)/wbs_channel/
	@cp $(TOP_DIR)/checks/hold_share.rpt $(HANDOFF_DIR)/wbs_top/
	@ls $(HANDOFF_DIR)/*
