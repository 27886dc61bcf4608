SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
# the layout tool's own options on the flow's portable commands
LAYOUT_HOOKS := tools/layout.tcl
EQUIVALENCE_TOOL := eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

SYNTHESIS_TIMEOUT ?= 1800
LAYOUT_TIMEOUT ?= 3600
EQUIVALENCE_TIMEOUT ?= 1800

KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach group,INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                 AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib, \
               $(foreach vt,RVT LVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt),$(group))))

# $(call synthesize,TOP,SDC,OUT_DIR,BLACKBOXES,MACRO_LIBS)
define synthesize
	@mkdir -p $(3)
	@echo "synthesis of $(1)"
	@env TOP=$(1) SDC_FILE=$(2) OUT_DIR=$(3) BLACKBOXES="$(4)" MACRO_LIBS="$(5)" \
	  RTL_FILES="$(RTL_FILES)" LIBERTY="$(SLOW_LIBS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(SYNTHESIS_TIMEOUT) $(SYNTHESIS_TOOL) tools/synth.tcl > $(3)/synth.log 2>&1 \
	  || { tail -n 30 $(3)/synth.log; exit 1; }
	@grep -h -e '^cells' -e '^registers' -e '^area' -e '^worst' $(3)/results.rpt
endef

# $(call layout,SCRIPT,LAYOUT_DIR,LOG,SETTINGS)
define layout
	@mkdir -p $(2)
	@echo "layout: $(1)"
	@env LAYOUT_DIR=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(4) \
	  timeout $(LAYOUT_TIMEOUT) $(LAYOUT_TOOL) -exit $(1) > $(3) 2>&1 \
	  || { tail -n 30 $(3); exit 1; }
endef

# $(call prove,TOP,NETLIST,STAGES_DIR,WORK_DIR,CLOCKS,RESETS)
# The checker refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real work folder with its inputs one level down.
define prove
	@rm -rf $(4) && mkdir -p $(4)/in
	@echo "equivalence of $(2) with the RTL"
	@$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(4)/in/reference.v $(RTL_FILES) > $(4)/reference.log 2>&1 || { tail -n 20 $(4)/reference.log; exit 1; }
	@python3 tools/drop_ports.py $(2) $(4)/in/netlist.v scan_out
	@cp -r $(3) $(4)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(5)))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "reset: {$(subst |, ,$(subst $(space),$(comma)$(space),$(patsubst %,%:|0,$(6))))}"; \
	   echo "reset_cycles: 4"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIVALENCE_TIMEOUT)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	@cd $$(realpath $(4)) && timeout $$(($(EQUIVALENCE_TIMEOUT) + 300)) $(EQUIVALENCE_TOOL) --config job.yaml > verdict.txt 2>&1 \
	  || { tail -n 20 verdict.txt; exit 1; }
	@grep -h 'Verdict' $(4)/verdict.txt
endef
