# the routed partition's views; CHANNEL_LEF and CHANNEL_LIB may name the placement-stage abstract instead
CHANNEL_VIEWS ?= $(TOP_DIR)/abstract
CHANNEL_LEF ?= $(CHANNEL_VIEW_DIR)/wbs_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEW_DIR)/wbs_channel_SS.lib
TOP_VIEWS = PARTITION_LEF=$(CHANNEL_LEF) PARTITION_LIB=$(CHANNEL_LIB)
# The top's stages repeat exactly only at one thread count.
TOP_THREADS ?= 7
$(TOP_DIR)/%: private THREADS = $(TOP_THREADS)

TOP_FLOW := flow/common/lef.tcl flow/common/kit.tcl flow/common/stage.tcl flow/common/tool.tcl $(LAYOUT_HOOKS) \
  flow/wbs_top/setup.tcl

.PHONY: floorplan-top place-top channel-views

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png $(TOP_DIR)/congestion.png
channel-views: $(CHANNEL_VIEWS)/wbs_channel.lef $(CHANNEL_VIEWS)/wbs_channel.ss.lib

# partition abstract and slow-corner timing view at the placement stage
$(CHANNEL_VIEWS)/views.hash: $(CHANNEL_DIR)/place.odb $(CHANNEL_SDC) flow/wbs_top/abstract.tcl \
  flow/common/rc.tcl flow/wbs_channel/setup.tcl
$(CHANNEL_VIEWS)/views.hash: SETTINGS = SS
$(CHANNEL_VIEWS)/wbs_channel.lef $(CHANNEL_VIEWS)/wbs_channel.ss.lib &: $(CHANNEL_VIEWS)/views.hash
	$(call layout,flow/wbs_top/abstract.tcl,$(CHANNEL_VIEWS),$(CHANNEL_VIEWS)/views.log,CORNER=SS PARTITION_DB=$(CHANNEL_DIR)/place.odb PARTITION_SDC=$(CHANNEL_SDC))

# top layout
$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth/wbs_top.v $(CHANNEL_LEF) $(CHANNEL_LIB) $(TOP_FLOW) \
  flow/common/scan.tcl flow/wbs_top/floorplan.tcl
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(call layout,flow/wbs_top/floorplan.tcl,$(@D),$(@D)/floorplan.log,NETLIST=$(TOP_DIR)/synth/wbs_top.v $(TOP_VIEWS))
	@cat $(@D)/floorplan.rpt

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.odb $(TOP_FLOW) flow/wbs_top/pdn.tcl
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash
	$(call layout,flow/wbs_top/pdn.tcl,$(@D),$(@D)/pdn.log,$(TOP_VIEWS))

$(TOP_DIR)/place.hash: $(TOP_DIR)/pdn.odb $(TOP_FLOW) $(TOP_SDC) flow/common/rc.tcl flow/common/checks.tcl \
  flow/common/timing.tcl flow/wbs_top/checks.tcl flow/wbs_top/place.tcl
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash
	$(call layout,flow/wbs_top/place.tcl,$(@D),$(@D)/place.log,SDC_FILE=$(TOP_SDC) $(TOP_VIEWS))
	@grep -h -e '^worst' -e '^tns' -e '^clock' $(@D)/place.timing.rpt
	@cat $(@D)/place.congestion.rpt

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/wbs_top/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) DEF_FILE=$(TOP_DIR)/place.def IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/wbs_top/picture.tcl > $(TOP_DIR)/place.picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/place.picture.log; exit 1; }

$(TOP_DIR)/congestion.png: $(TOP_DIR)/place.odb flow/wbs_top/congestion_map.py
	@env DEF_FILE=$(TOP_DIR)/place.def GUIDE_FILE=$(TOP_DIR)/place.guide IMAGE_FILE=$@ \
	  MACRO_LEFS="$(CHANNEL_LEF) $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef)" \
	  python3 flow/wbs_top/congestion_map.py

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/wbs_top/picture.tcl
	@env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_VIEWS) DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -exit -no_init flow/wbs_top/picture.tcl > $(TOP_DIR)/final.picture.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/final.picture.log; exit 1; }

# the top is drawn finer than the partition, so its pictures are also scaled down
runs/wbs_top_route.png: $(TOP_DIR)/final.png
	convert $< -resize 1200x -colors 16 -define png:compression-level=9 $@

runs/wbs_top_place.png: $(TOP_DIR)/place.png
	convert $< -resize 1200x -colors 16 -define png:compression-level=9 $@

runs/wbs_top_congestion.png: $(TOP_DIR)/congestion.png
	convert $< -resize 1200x -colors 16 -define png:compression-level=9 $@

pictures: runs/wbs_top_congestion.png runs/wbs_top_route.png

# back end
TOP_SHIFT_SDC ?= constraints/wbs_top.shift.sdc
TOP_CORNERS := SS TT FF
TOP_CORNER_LIBS := $(foreach corner,$(TOP_CORNERS),$(CHANNEL_VIEW_DIR)/wbs_channel_$(corner).lib)
TOP_CORNER_VIEWS = $(TOP_VIEWS) $(foreach corner,$(TOP_CORNERS),PARTITION_LIB_$(corner)=$(CHANNEL_VIEW_DIR)/wbs_channel_$(corner).lib)
TOP_MODES = SDC_FILE=$(TOP_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) $(TOP_CORNER_VIEWS)
TOP_TIMING := $(TOP_FLOW) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CORNER_LIBS) flow/common/scenes.tcl \
  flow/wbs_top/scenes.tcl flow/common/rc.tcl flow/common/hold.tcl
TOP_VIEW_DIR := $(TOP_DIR)/views

.PHONY: scan-top cts-top hold-top grt-top route-top gds-top views-top backend-top

scan-top: $(TOP_DIR)/scan.odb
cts-top: $(TOP_DIR)/cts.odb
hold-top: $(TOP_DIR)/hold.odb
grt-top: $(TOP_DIR)/grt.odb
route-top: $(TOP_DIR)/final.def
gds-top: $(TOP_DIR)/final.gds
views-top: $(TOP_VIEW_DIR)/wbs_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/wbs_top_$(corner).lib)
backend-top: gds-top views-top

# scan chains through the partitions and the scan enable tree, on the first global placement
$(TOP_DIR)/scan.hash: $(TOP_DIR)/place.odb $(TOP_FLOW) $(TOP_SDC) flow/common/rc.tcl flow/common/checks.tcl \
  flow/common/scan_chains.tcl flow/wbs_top/scan.tcl
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.hash
	$(call layout,flow/wbs_top/scan.tcl,$(@D),$(@D)/scan.log,SDC_FILE=$(TOP_SDC) $(TOP_VIEWS))
	@head -n 1 $(@D)/scan_chains.txt

# cache_clk trunk and H-tree, the register trees below it, and setup repair
$(TOP_DIR)/cts.hash: $(TOP_DIR)/scan.odb $(TOP_TIMING) flow/common/timing.tcl flow/wbs_top/clock_tree.tcl \
  flow/wbs_top/cts.tcl
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.hash
	$(call layout,flow/wbs_top/cts.tcl,$(@D),$(@D)/cts.log,$(TOP_MODES))
	@cat $(@D)/cts.insertion.rpt $(@D)/cts.scenes.rpt

# hold in both modes at every corner
$(TOP_DIR)/hold.hash: $(TOP_DIR)/cts.odb $(TOP_TIMING) flow/wbs_top/hold.tcl
$(TOP_DIR)/hold.odb: $(TOP_DIR)/hold.hash
	$(call layout,flow/wbs_top/hold.tcl,$(@D),$(@D)/hold.log,$(TOP_MODES))
	@cat $(@D)/hold.scenes.rpt

# global route and repair on its estimates
$(TOP_DIR)/grt.hash: $(TOP_DIR)/hold.odb $(TOP_TIMING) flow/common/timing.tcl flow/wbs_top/grt.tcl
$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.hash
	$(call layout,flow/wbs_top/grt.tcl,$(@D),$(@D)/grt.log,$(TOP_MODES))
	@cat $(@D)/grt.scenes.rpt

# detailed route and fill
$(TOP_DIR)/route.hash: $(TOP_DIR)/grt.odb $(TOP_TIMING) flow/wbs_top/wiring.tcl flow/wbs_top/route.tcl
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.hash
	$(call layout,flow/wbs_top/route.tcl,$(@D),$(@D)/route.log,$(TOP_MODES))
	@grep -h '^route:' $(@D)/route.log

# repair on extracted parasitics, one corner a session, routed again each time
ECO_STAGES := eco1 eco2 eco3 eco4 eco5
ECO_CORNER_eco1 := SS
ECO_CORNER_eco2 := TT
ECO_CORNER_eco3 := FF
ECO_CORNER_eco4 := SS
# After the slow corner's last setup repair, two intake inputs missed hold
# at FF by up to 17.6 ps at sign-off (run r23), where the fast corner's round
# before it had left +28.1 ps on this timer, so the fast corner has the last round.
ECO_CORNER_eco5 := FF
ECO_FROM_eco1 := route
ECO_FROM_eco2 := eco1
ECO_FROM_eco3 := eco2
ECO_FROM_eco4 := eco3
ECO_FROM_eco5 := eco4
# the last fast-corner round keeps its hold cells off the pins that the slow
# corner's round before it left short of setup slack
ECO_SETUP_eco5 := eco4
# the clock gates of late port registers are sized on the first repair only
ECO_GATES_eco1 := 1
$(TOP_DIR)/eco1.hash: private SETTINGS = GATE_SIZING=1
$(TOP_DIR)/eco1.hash: $(TOP_DIR)/route.odb
$(TOP_DIR)/eco2.hash: $(TOP_DIR)/eco1.odb
$(TOP_DIR)/eco3.hash: $(TOP_DIR)/eco2.odb
$(TOP_DIR)/eco4.hash: $(TOP_DIR)/eco3.odb
$(TOP_DIR)/eco5.hash: private SETTINGS = SETUP_PINS=eco4
$(TOP_DIR)/eco5.hash: $(TOP_DIR)/eco4.odb
$(foreach stage,$(ECO_STAGES),$(TOP_DIR)/$(stage).hash): $(TOP_TIMING) flow/wbs_top/wiring.tcl flow/wbs_top/eco.tcl \
  flow/common/hold_branches.tcl flow/wbs_top/clock_tree.tcl flow/wbs_top/gate_sizing.tcl
$(foreach stage,$(ECO_STAGES),$(TOP_DIR)/$(stage).odb): $(TOP_DIR)/%.odb: $(TOP_DIR)/%.hash
	$(call layout,flow/wbs_top/eco.tcl,$(@D),$(@D)/$*.log,STAGE=$* CORNER=$(ECO_CORNER_$*) FROM_STAGE=$(ECO_FROM_$*) GATE_SIZING=$(or $(ECO_GATES_$*),0) SETUP_PINS=$(if $(ECO_SETUP_$*),$(@D)/$(ECO_SETUP_$*).setup_pins) $(TOP_MODES))
	@grep -h -e '^eco:' -e '^route:' $(@D)/$*.log
	@cat $(@D)/$*.before.rpt $(@D)/$*.scenes.rpt

# final database, netlist and hold record
$(TOP_DIR)/final.hash: $(TOP_DIR)/eco5.odb flow/wbs_top/final.tcl
$(TOP_DIR)/final.def: $(TOP_DIR)/final.hash
	$(call layout,flow/wbs_top/final.tcl,$(@D),$(@D)/final.log,FROM_STAGE=eco5 $(TOP_VIEWS))

# GDS from the kit's cells and the partitions' own GDS; the buffer macros have none
$(TOP_DIR)/gds.hash: $(TOP_DIR)/final.def $(CHANNEL_DIR)/final.gds flow/wbs_top/gds.py
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.hash
	@env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(TOP_DIR)/final.def GDS_FILE=$@ MACRO_GDS=$(CHANNEL_DIR)/final.gds EMPTY_MACROS=fakeregfile_ \
	  MACRO_LEFS="$(CHANNEL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	  klayout -zz -r flow/wbs_top/gds.py > $(TOP_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/gds.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/gds.log

# hand-off views, one corner a session
TOP_VIEW_HASHES := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEW_DIR)/$(corner).hash)
$(TOP_VIEW_HASHES): $(TOP_VIEW_DIR)/%.hash: $(TOP_DIR)/final.def $(TOP_SDC) $(TOP_CORNER_LIBS) \
  flow/wbs_top/setup.tcl flow/common/rc.tcl flow/wbs_top/views.tcl
$(TOP_VIEW_DIR)/wbs_top_%.lib: $(TOP_VIEW_DIR)/%.hash
	$(call layout,flow/wbs_top/views.tcl,$(@D),$(@D)/$*.log,CORNER=$* SDC_FILE=$(TOP_SDC) DB_FILE=$(TOP_DIR)/final.odb $(TOP_CORNER_VIEWS))
$(TOP_VIEW_DIR)/wbs_top.lef: $(TOP_VIEW_DIR)/wbs_top_SS.lib

# own checks of the routed top
TOP_FLAT = TOP_NETLIST=$(TOP_DIR)/final.v PARTITION_NETLIST=$(CHANNEL_DIR)/final.v \
  TOP_SPEF=$(TOP_VIEW_DIR)/wbs_top_$*.spef PARTITION_SPEF=$(CHANNEL_VIEW_DIR)/wbs_channel_$*.spef \
  FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) CORNER=$*
TOP_CHECK_DIR := $(TOP_DIR)/checks

.PHONY: flat-timing-top clock-report-top floorplan-report-top slvt-share-top hold-share-top checks-top

flat-timing-top: $(addprefix flat-timing-top-,$(TOP_CORNERS))
flat-timing-top-%: views-top
	$(call layout,scripts/flat_timing.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/flat_timing_$*.log,$(TOP_FLAT))
	@cat $(TOP_CHECK_DIR)/flat_timing_$*.rpt

clock-report-top: $(addprefix clock-report-top-,$(TOP_CORNERS))
clock-report-top-%: views-top
	$(call layout,scripts/clock_report_top.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/clock_report_$*.log,$(TOP_FLAT))
	@cat $(TOP_CHECK_DIR)/clock_report_$*.rpt

floorplan-report-top: $(TOP_DIR)/final.def
	$(call layout,scripts/floorplan_report.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/floorplan_wbs_channel.log,LEVEL=wbs_channel DEF_FILE=$(CHANNEL_DIR)/final.def)
	@cat $(TOP_CHECK_DIR)/floorplan_wbs_channel.rpt
	$(call layout,scripts/floorplan_report.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/floorplan_wbs_top.log,LEVEL=wbs_top DEF_FILE=$< PLAIN_CHANNELS=1 MACRO_LEFS="$(CHANNEL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef")
	@cat $(TOP_CHECK_DIR)/floorplan_wbs_top.rpt

slvt-share-top: $(TOP_DIR)/final.def
	$(call layout,scripts/slvt_share.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/slvt_wbs_channel.log,LEVEL=wbs_channel DEF_FILE=$(CHANNEL_DIR)/final.def)
	@cat $(TOP_CHECK_DIR)/slvt_wbs_channel.rpt
	$(call layout,scripts/slvt_share.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/slvt_wbs_top.log,LEVEL=wbs_top DEF_FILE=$< MACRO_LEFS="$(CHANNEL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef")
	@cat $(TOP_CHECK_DIR)/slvt_wbs_top.rpt

hold-share-top: $(TOP_DIR)/final.def
	$(call layout,scripts/hold_share.tcl,$(TOP_CHECK_DIR),$(TOP_CHECK_DIR)/hold_share.log,SETUP_FILE=flow/wbs_top/setup.tcl DEF_FILE=$< HOLD_RECORD=$(TOP_DIR)/final.cells $(TOP_VIEWS))
	@cat $(TOP_CHECK_DIR)/hold_share.rpt

checks-top: flat-timing-top clock-report-top floorplan-report-top slvt-share-top hold-share-top scan-shift-top
