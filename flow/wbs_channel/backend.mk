CHANNEL_SHIFT_SDC ?= constraints/wbs_channel.shift.sdc
CHANNEL_MODES := SDC_FILE=$(CHANNEL_SDC) SHIFT_SDC_FILE=$(CHANNEL_SHIFT_SDC)
CHANNEL_TIMING := $(CHANNEL_FLOW) $(CHANNEL_SDC) $(CHANNEL_SHIFT_SDC) flow/common/scenes.tcl \
  flow/common/rc.tcl flow/common/hold.tcl
CHANNEL_VIEW_DIR := $(CHANNEL_DIR)/views
CHANNEL_CORNERS := SS TT FF

.PHONY: scan-channel cts-channel hold-channel grt-channel route-channel gds-channel views-channel \
        clock-report-channel hold-share-channel backend-channel

scan-channel: $(CHANNEL_DIR)/scan.odb
cts-channel: $(CHANNEL_DIR)/cts.odb
hold-channel: $(CHANNEL_DIR)/hold.odb
grt-channel: $(CHANNEL_DIR)/grt.odb
route-channel: $(CHANNEL_DIR)/final.def
gds-channel: $(CHANNEL_DIR)/final.gds
views-channel: $(CHANNEL_VIEW_DIR)/wbs_channel.lef $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_VIEW_DIR)/wbs_channel_$(corner).lib)
backend-channel: gds-channel views-channel clock-report-channel hold-share-channel scan-shift-channel

# scan chains and the scan enable tree, on the first global placement
$(CHANNEL_DIR)/scan.hash: $(CHANNEL_DIR)/place.odb $(CHANNEL_FLOW) $(CHANNEL_SDC) flow/common/rc.tcl \
  flow/common/checks.tcl flow/common/scan_chains.tcl flow/wbs_channel/scan.tcl
$(CHANNEL_DIR)/scan.odb: $(CHANNEL_DIR)/scan.hash
	$(call layout,flow/wbs_channel/scan.tcl,$(@D),$(@D)/scan.log,SDC_FILE=$(CHANNEL_SDC))
	@head -n 1 $(@D)/scan_chains.txt

# clock trees
$(CHANNEL_DIR)/cts.hash: $(CHANNEL_DIR)/scan.odb $(CHANNEL_TIMING) flow/common/timing.tcl flow/wbs_channel/cts.tcl
$(CHANNEL_DIR)/cts.odb: $(CHANNEL_DIR)/cts.hash
	$(call layout,flow/wbs_channel/cts.tcl,$(@D),$(@D)/cts.log,$(CHANNEL_MODES))
	@cat $(@D)/cts.scenes.rpt

# hold in both modes at every corner
$(CHANNEL_DIR)/hold.hash: $(CHANNEL_DIR)/cts.odb $(CHANNEL_TIMING) flow/wbs_channel/hold.tcl
$(CHANNEL_DIR)/hold.odb: $(CHANNEL_DIR)/hold.hash
	$(call layout,flow/wbs_channel/hold.tcl,$(@D),$(@D)/hold.log,$(CHANNEL_MODES))
	@cat $(@D)/hold.scenes.rpt

# global route and repair on its estimates
$(CHANNEL_DIR)/grt.hash: $(CHANNEL_DIR)/hold.odb $(CHANNEL_TIMING) flow/common/timing.tcl flow/wbs_channel/grt.tcl
$(CHANNEL_DIR)/grt.odb: $(CHANNEL_DIR)/grt.hash
	$(call layout,flow/wbs_channel/grt.tcl,$(@D),$(@D)/grt.log,$(CHANNEL_MODES))
	@cat $(@D)/grt.scenes.rpt

# detailed route, fill and the final database
$(CHANNEL_DIR)/route.hash: $(CHANNEL_DIR)/grt.odb $(CHANNEL_TIMING) flow/wbs_channel/route.tcl
$(CHANNEL_DIR)/final.def: $(CHANNEL_DIR)/route.hash
	$(call layout,flow/wbs_channel/route.tcl,$(@D),$(@D)/route.log,$(CHANNEL_MODES))
	@grep -h '^route:' $(@D)/route.log

# GDS from the kit's cells
$(CHANNEL_DIR)/gds.hash: $(CHANNEL_DIR)/final.def flow/common/gds.py
$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/gds.hash
	@env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(CHANNEL_DIR)/final.def GDS_FILE=$@ \
	  klayout -zz -r flow/common/gds.py > $(CHANNEL_DIR)/gds.log 2>&1 || { tail -n 20 $(CHANNEL_DIR)/gds.log; exit 1; }
	@tail -n 1 $(CHANNEL_DIR)/gds.log

# timing views, one corner a session
CHANNEL_VIEW_HASHES := $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_VIEW_DIR)/$(corner).hash)
$(CHANNEL_VIEW_HASHES): $(CHANNEL_VIEW_DIR)/%.hash: $(CHANNEL_DIR)/final.def $(CHANNEL_SDC) \
  flow/wbs_channel/setup.tcl flow/common/rc.tcl flow/wbs_channel/views.tcl
$(CHANNEL_VIEW_DIR)/wbs_channel_%.lib: $(CHANNEL_VIEW_DIR)/%.hash
	$(call layout,flow/wbs_channel/views.tcl,$(@D),$(@D)/$*.log,CORNER=$* SDC_FILE=$(CHANNEL_SDC) DB_FILE=$(CHANNEL_DIR)/final.odb)
$(CHANNEL_VIEW_DIR)/wbs_channel.lef: $(CHANNEL_VIEW_DIR)/wbs_channel_SS.lib

# own checks of the routed partition
clock-report-channel: $(addprefix clock-report-channel-,$(CHANNEL_CORNERS))
clock-report-channel-%: $(CHANNEL_DIR)/final.def
	$(call layout,scripts/clock_report.tcl,$(CHANNEL_DIR),$(CHANNEL_DIR)/clock_report_$*.log,SDC_FILE=$(CHANNEL_SDC) CORNER=$* DEF_FILE=$<)
	@cat $(CHANNEL_DIR)/clock_report_$*.rpt

hold-share-channel: $(CHANNEL_DIR)/final.def
	$(call layout,scripts/hold_share.tcl,$(CHANNEL_DIR),$(CHANNEL_DIR)/hold_share.log,DEF_FILE=$< HOLD_RECORD=$(CHANNEL_DIR)/final.cells)
	@cat $(CHANNEL_DIR)/hold_share.rpt

# scan shift simulation of the routed netlist
include tools/gatesim.mk
