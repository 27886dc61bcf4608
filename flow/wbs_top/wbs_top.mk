CHANNEL_VIEWS ?= $(TOP_DIR)/abstract
CHANNEL_LEF ?= $(CHANNEL_VIEWS)/wbs_channel.lef
CHANNEL_LIB ?= $(CHANNEL_VIEWS)/wbs_channel.ss.lib
TOP_VIEWS = PARTITION_LEF=$(CHANNEL_LEF) PARTITION_LIB=$(CHANNEL_LIB)
TOP_FLOW := flow/common/lef.tcl flow/common/kit.tcl flow/common/stage.tcl flow/wbs_top/setup.tcl

.PHONY: floorplan-top place-top channel-views

floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png $(TOP_DIR)/congestion.png
channel-views: $(CHANNEL_LEF) $(CHANNEL_LIB)

# partition abstract and slow-corner timing view at the placement stage
$(CHANNEL_VIEWS)/views.hash: $(CHANNEL_DIR)/place.odb $(CHANNEL_SDC) flow/wbs_top/abstract.tcl \
  flow/common/rc.tcl flow/wbs_channel/setup.tcl
$(CHANNEL_VIEWS)/views.hash: SETTINGS = SS
$(CHANNEL_LEF) $(CHANNEL_LIB) &: $(CHANNEL_VIEWS)/views.hash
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

# the top is drawn finer than the partition, so its pictures are also scaled down
runs/wbs_top_place.png: $(TOP_DIR)/place.png
	convert $< -resize 1200x -colors 16 -define png:compression-level=9 $@

runs/wbs_top_congestion.png: $(TOP_DIR)/congestion.png
	convert $< -resize 1200x -colors 16 -define png:compression-level=9 $@

pictures: runs/wbs_top_congestion.png
