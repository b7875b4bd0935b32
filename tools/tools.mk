# Synthesis (gatesyn), place and route (laypnr) and equivalence (eqcheck) recipes, included by the Makefile.
# The layout's stages are flow/*.tcl; laypnr runs them as OpenROAD scripts.

TOP          ?= snipefly_tob
BUILD        ?= build
RTL_DIR      ?= rtl
THREADS      ?= 4
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
EQCHECK      ?= eqcheck
KLAYOUT      ?= klayout
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES    := $(RTL_DIR)/tob_pkg.sv $(filter-out $(RTL_DIR)/tob_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES    := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON  := flow/load.tcl flow/settings.tcl $(SDC_FILES)
LAYOUT_ENV   := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS)

# Libraries that the equivalence check reads (slow corner, both Vt flavours); macros stay boxes.
EQ_LIBS      := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: synth floorplan place-ci place cts route finish gds views eq-synth eq-place eq clock-check vt-check

# SYNTHESIS
$(BUILD)/synth/$(TOP).v: tools/synth.tcl $(RTL_FILES) constraints/func.sdc
	mkdir -p $(BUILD)/synth
	SYNTH_THREADS=$(THREADS) $(GATESYN) --run-record $(BUILD)/synth/run.json tools/synth.tcl $(BUILD)/synth $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area|^worst slack' $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(TOP).v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes build/STAGE/STAGE.odb and a DEF.
define layout_stage
$(BUILD)/$(1)/$(1).odb: flow/$(1).tcl $(2) $(FLOW_COMMON)
	mkdir -p $(BUILD)/$(1)
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,macros,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pins,$(BUILD)/macros/macros.odb))
$(eval $(call layout_stage,pdn,$(BUILD)/pins/pins.odb))
$(eval $(call layout_stage,scan,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb))
$(eval $(call layout_stage,cts,$(BUILD)/place/place.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts/cts.odb))
$(eval $(call layout_stage,finish,$(BUILD)/route/route.odb))

floorplan: $(BUILD)/pdn/pdn.odb

# Global placement alone, with its checks, for CI.
$(BUILD)/place/3_gpl.def: flow/place.tcl $(BUILD)/scan/scan.odb $(FLOW_COMMON)
	mkdir -p $(BUILD)/place
	$(LAYOUT_ENV) FLOW_STOP_AFTER=global $(LAYPNR) -exit flow/place.tcl > $(BUILD)/place/3_gpl.log 2>&1 \
	  || { grep -E '^place:|Error' $(BUILD)/place/3_gpl.log | tail -60; exit 1; }
	grep '^place:' $(BUILD)/place/3_gpl.log

place-ci: $(BUILD)/place/3_gpl.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eq-place
place: $(BUILD)/place/place.odb
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
finish: $(BUILD)/finish/finish.odb

# CLOCK AND VT CHECKS
# The clock tree is measured on the routed design with its SPEF, or on the tree stage's database (CLOCK_STAGE=cts).
CLOCK_STAGE ?= finish
CLOCK_INPUT = $(if $(filter cts,$(CLOCK_STAGE)),CLOCK_DESIGN=$(BUILD)/cts/cts.odb,CLOCK_DESIGN=$(BUILD)/finish/$(TOP).def CLOCK_SPEF=$(BUILD)/finish/$(TOP).spef)
clock-check:
	$(CLOCK_INPUT) $(LAYPNR) -exit scripts/clock_report.tcl
vt-check:
	python3 scripts/slvt_share.py $(BUILD)/finish/$(TOP).def

# GDS MERGE
# KLayout streams the final DEF with the cells' layouts; the fakeram macros have no layout in the kit.
$(BUILD)/finish/$(TOP).gds: $(BUILD)/finish/finish.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(BUILD)/finish/$(TOP).def -rd out=$@ > $(BUILD)/finish/gds.log 2>&1 || { tail -20 $(BUILD)/finish/gds.log; exit 1; }
gds: $(BUILD)/finish/$(TOP).gds

# VIEWS
# One session a corner, so each Liberty view holds only its own corner's delays.
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/finish/finish.odb flow/views.tcl
	mkdir -p $(BUILD)/views
	$(LAYOUT_ENV) VIEW_CORNER=$* $(LAYPNR) -exit flow/views.tcl > $(BUILD)/views/$*.log 2>&1 || { tail -20 $(BUILD)/views/$*.log; exit 1; }
views: $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/views/$(TOP)_fast.lib $(BUILD)/finish/$(TOP).gds

# EQUIVALENCE
# The reference is the RTL without its scan outputs, and each netlist is compared with scan_en held at 0 and
# scan_out cut off a copy. Job folders are resolved past the build link, with the inputs one folder below.
EQ_ROOT = $(realpath $(BUILD))/eq

define eq_job
$(EQ_ROOT)/$(1)/pass: $(2) $(RTL_FILES)
	rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out -o $(EQ_ROOT)/$(1)/in/ref.v $(RTL_FILES) > $(EQ_ROOT)/$(1)/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/$(1)/ref.log; exit 1; }
	python3 tools/cut_scan_out.py $(2) $(EQ_ROOT)/$(1)/in/net.v
	cp -r $(realpath $(BUILD))/synth/stages $(EQ_ROOT)/$(1)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk, cfg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(EQ_ROOT)/$(1)/eqcheck.log
	touch $$@
endef

space := $(subst ,, )
comma := ,
$(eval $(call eq_job,synth,$(BUILD)/synth/$(TOP).v))
$(eval $(call eq_job,place,$(BUILD)/place/3_gpl.v))

eq-synth: $(EQ_ROOT)/synth/pass
eq-place: $(EQ_ROOT)/place/pass
eq: eq-synth eq-place
