LAYOUT_CASES_DIR := $(BUILD_DIR)/cases/layout
LAYOUT_CASE_TIMEOUT ?= 1800
LAYOUT_CASES := clock_report_renamed_ch_clk clock_report_top_weak_trunk_root hold_share_unrecorded_buffer \
  hold_share_delay_cells slvt_every_second floorplan_channel2_east flat_timing_scan_enable_unextracted \
  flat_timing_channel_input_slow check_floorplan_ch_valid_north
LAYOUT_CASE_TARGETS := $(addprefix case-,$(LAYOUT_CASES))

.PHONY: cases-layout $(LAYOUT_CASE_TARGETS)

# Each case runs in a make of its own, so that one that does not fail as
# expected leaves the others to run.
cases-layout:
	@failed=""; \
	for name in $(LAYOUT_CASES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) case-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "cases-layout: not failed as expected:$$failed"; exit 1; fi; \
	echo "cases-layout: all $(words $(LAYOUT_CASES)) cases failed as expected"

# $(call case_layout,CASE,SCRIPT,SETTINGS)
case_layout = env LAYOUT_DIR=$(LAYOUT_CASES_DIR)/$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  timeout $(LAYOUT_CASE_TIMEOUT) $(LAYOUT_TOOL) -exit $(2)

# A case holds a patch for a committed text input, or a script that the
# layout tool runs on a copy of a build result. The check must then end with
# exit status 1, its own failure, and its log or report must hold the
# expected line. A pass, a time-out, a crash or a missing line fails the case.
$(LAYOUT_CASE_TARGETS): case-%:
	@rm -rf $(LAYOUT_CASES_DIR)/$* && mkdir -p $(LAYOUT_CASES_DIR)/$*
	@for input in $(CASE_INPUTS); do \
	  [ -r $$input ] || { echo "case $*: cannot read $$input"; exit 1; }; \
	done
	@$(if $(CASE_PATCHED), \
	  patch -s -o - $(CASE_PATCHED) tests/cases/$*.patch > $(LAYOUT_CASES_DIR)/$*/$(notdir $(CASE_PATCHED)) \
	    2> $(LAYOUT_CASES_DIR)/$*/damage.log, \
	  $(call case_layout,$*,tests/cases/$*.tcl,$(CASE_DAMAGE)) > $(LAYOUT_CASES_DIR)/$*/damage.log 2>&1) \
	  || { tail -n 20 $(LAYOUT_CASES_DIR)/$*/damage.log; echo "case $*: the damaged copy could not be made"; exit 1; }
	@$(CASE_CHECK) > $(LAYOUT_CASES_DIR)/$*/check.log 2>&1; \
	status=$$?; \
	line=$$(grep -h -s -E -e '$(CASE_PATTERN)' $(LAYOUT_CASES_DIR)/$*/check.log $(LAYOUT_CASES_DIR)/$*/*.rpt | head -n 1); \
	if [ $$status -eq 0 ]; then \
	  echo "case $*: the check passed its bad input"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  tail -n 20 $(LAYOUT_CASES_DIR)/$*/check.log; echo "case $*: the check ended with status $$status"; exit 1; \
	elif [ -z "$$line" ]; then \
	  tail -n 20 $(LAYOUT_CASES_DIR)/$*/check.log; echo "case $*: the check failed without a line like '$(CASE_PATTERN)'"; exit 1; \
	fi; \
	echo "case $*: failed as expected: $$line"

# partition clock report
case-clock_report_renamed_ch_clk: CASE_INPUTS = $(CHANNEL_DIR)/final.def $(CHANNEL_SDC)
case-clock_report_renamed_ch_clk: CASE_PATCHED = $(CHANNEL_SDC)
case-clock_report_renamed_ch_clk: CASE_CHECK = $(call case_layout,$*,scripts/clock_report.tcl,CORNER=SS \
  SDC_FILE=$(LAYOUT_CASES_DIR)/$*/$(notdir $(CHANNEL_SDC)) DEF_FILE=$(CHANNEL_DIR)/final.def)
case-clock_report_renamed_ch_clk: CASE_PATTERN = ^MISS ch_clk is no clock of the constraints$$

# top clock report, with the parasitics of the undamaged top
case-clock_report_top_weak_trunk_root: CASE_INPUTS = $(TOP_DIR)/final.odb $(CHANNEL_DIR)/final.v \
  $(TOP_VIEW_DIR)/wbs_top_SS.spef $(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef
case-clock_report_top_weak_trunk_root: CASE_DAMAGE = DB_FILE=$(TOP_DIR)/final.odb
case-clock_report_top_weak_trunk_root: CASE_CHECK = $(call case_layout,$*,scripts/clock_report_top.tcl,CORNER=SS \
  TOP_NETLIST=$(LAYOUT_CASES_DIR)/$*/wbs_top.v PARTITION_NETLIST=$(CHANNEL_DIR)/final.v \
  TOP_SPEF=$(TOP_VIEW_DIR)/wbs_top_SS.spef PARTITION_SPEF=$(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef \
  FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC))
case-clock_report_top_weak_trunk_root: CASE_PATTERN = ^MISS cache_clk (skew|insertion)

# hold-buffer share
case-hold_share_unrecorded_buffer case-hold_share_delay_cells: CASE_INPUTS = $(CHANNEL_DIR)/final.odb \
  $(CHANNEL_DIR)/final.cells
case-hold_share_unrecorded_buffer case-hold_share_delay_cells: CASE_DAMAGE = DB_FILE=$(CHANNEL_DIR)/final.odb
case-hold_share_unrecorded_buffer case-hold_share_delay_cells: CASE_CHECK = $(call case_layout,$*, \
  scripts/hold_share.tcl,DEF_FILE=$(LAYOUT_CASES_DIR)/$*/wbs_channel.def HOLD_RECORD=$(CHANNEL_DIR)/final.cells)
case-hold_share_unrecorded_buffer: CASE_PATTERN = hold_share: hold99999 is not in $(CHANNEL_DIR)/final.cells$$
case-hold_share_delay_cells: CASE_PATTERN = ^hold_share: 3 corners over the limit$$

# SLVT share
case-slvt_every_second: CASE_INPUTS = $(CHANNEL_DIR)/final.odb
case-slvt_every_second: CASE_DAMAGE = DB_FILE=$(CHANNEL_DIR)/final.odb
case-slvt_every_second: CASE_CHECK = $(call case_layout,$*,scripts/slvt_share.tcl,LEVEL=wbs_channel \
  DEF_FILE=$(LAYOUT_CASES_DIR)/$*/wbs_channel.def)
case-slvt_every_second: CASE_PATTERN = ^slvt_share: wbs_channel, 1 misses$$

# top floorplan report
case-floorplan_channel2_east: CASE_INPUTS = $(TOP_DIR)/final.odb $(CHANNEL_LEF)
case-floorplan_channel2_east: CASE_DAMAGE = DB_FILE=$(TOP_DIR)/final.odb
case-floorplan_channel2_east: CASE_CHECK = $(call case_layout,$*,scripts/floorplan_report.tcl,LEVEL=wbs_top \
  DEF_FILE=$(LAYOUT_CASES_DIR)/$*/wbs_top.def PLAIN_CHANNELS=1 \
  MACRO_LEFS="$(CHANNEL_LEF) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef")
case-floorplan_channel2_east: CASE_PATTERN = ^MISS plain channel 14\.040 um between u_channel1 and u_channel2, over 12\.0$$

# flat timing, slow corner only
case-flat_timing_scan_enable_unextracted: CASE_INPUTS = $(TOP_DIR)/final.v $(CHANNEL_DIR)/final.v \
  $(TOP_VIEW_DIR)/wbs_top_SS.spef $(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef
case-flat_timing_scan_enable_unextracted: CASE_DAMAGE = SPEF_FILE=$(TOP_VIEW_DIR)/wbs_top_SS.spef
case-flat_timing_scan_enable_unextracted: CASE_CHECK = $(call case_layout,$*,scripts/flat_timing.tcl,CORNER=SS \
  TOP_NETLIST=$(TOP_DIR)/final.v PARTITION_NETLIST=$(CHANNEL_DIR)/final.v \
  TOP_SPEF=$(LAYOUT_CASES_DIR)/$*/wbs_top.spef PARTITION_SPEF=$(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef \
  FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC))
case-flat_timing_scan_enable_unextracted: CASE_PATTERN = flat: [0-9]+ loaded drivers in func without parasitics

# flat timing: a channel input whose top wire takes more than its budget leaves
case-flat_timing_channel_input_slow: CASE_INPUTS = $(TOP_DIR)/final.v $(CHANNEL_DIR)/final.v \
  $(TOP_VIEW_DIR)/wbs_top_SS.spef $(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef
case-flat_timing_channel_input_slow: CASE_DAMAGE = SPEF_FILE=$(TOP_VIEW_DIR)/wbs_top_SS.spef
case-flat_timing_channel_input_slow: CASE_CHECK = $(call case_layout,$*,scripts/flat_timing.tcl,CORNER=SS \
  TOP_NETLIST=$(TOP_DIR)/final.v PARTITION_NETLIST=$(CHANNEL_DIR)/final.v \
  TOP_SPEF=$(LAYOUT_CASES_DIR)/$*/wbs_top.spef PARTITION_SPEF=$(CHANNEL_VIEW_DIR)/wbs_channel_SS.spef \
  FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC))
case-flat_timing_channel_input_slow: CASE_PATTERN = ^func_SS +ch_clk0 +-[0-9]

# partition floorplan check, which runs in the open tool as in continuous integration
case-check_floorplan_ch_valid_north: CASE_INPUTS = $(CHANNEL_DIR)/floorplan.def
case-check_floorplan_ch_valid_north: CASE_DAMAGE = DEF_FILE=$(CHANNEL_DIR)/floorplan.def
case-check_floorplan_ch_valid_north: CASE_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) \
  DEF_FILE=$(LAYOUT_CASES_DIR)/$*/wbs_channel.def timeout $(LAYOUT_CASE_TIMEOUT) \
  openroad -exit -no_init scripts/check_floorplan.tcl
case-check_floorplan_ch_valid_north: CASE_PATTERN = ^MISS port ch_valid is on the north edge, not south$$
