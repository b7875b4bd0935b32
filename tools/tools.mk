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

.PHONY: synth floorplan place-ci place cts route finish gds views picture eq-synth eq-place eq clock-check vt-check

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
FINAL_DEF    := $(BUILD)/route/final.def
CLOCK_STAGE ?= finish
CLOCK_INPUT = $(if $(filter cts,$(CLOCK_STAGE)),CLOCK_DESIGN=$(BUILD)/cts/cts.odb,CLOCK_DESIGN=$(FINAL_DEF) CLOCK_SPEF=$(BUILD)/finish/$(TOP).spef)
clock-check:
	$(CLOCK_INPUT) $(LAYPNR) -exit scripts/clock_report.tcl
vt-check:
	python3 scripts/slvt_share.py $(FINAL_DEF)

# GDS MERGE
# KLayout streams the final DEF with the cells' layouts; the fakeram macros have no layout in the kit.
$(BUILD)/final/$(TOP).gds: $(BUILD)/finish/finish.odb flow/merge_gds.py
	mkdir -p $(BUILD)/final
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(FINAL_DEF) -rd out=$@ > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
gds: $(BUILD)/final/$(TOP).gds

# VIEWS
# One session a corner, so each Liberty view holds only its own corner's delays. The finish stage writes the
# routed netlist, SPEF, SDC and LEF beside the database.
# The views are timed without the SDC's input drivers, which the timing model would count into every arc.
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/finish/finish.odb flow/views.tcl constraints/func.sdc
	mkdir -p $(BUILD)/views
	grep -v '^set_driving_cell' constraints/func.sdc > $(BUILD)/views/func_$*.sdc
	$(LAYOUT_ENV) FLOW_SDC=$(BUILD)/views/func_$*.sdc VIEW_CORNER=$* $(LAYPNR) -exit flow/views.tcl \
	  > $(BUILD)/views/$*.log 2>&1 || { tail -20 $(BUILD)/views/$*.log; exit 1; }
views: $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/views/$(TOP)_fast.lib $(BUILD)/final/$(TOP).gds
	cp $(BUILD)/finish/$(TOP).v $(BUILD)/finish/$(TOP).spef $(BUILD)/finish/$(TOP).lef $(BUILD)/views/
	cp constraints/func.sdc constraints/shift.sdc $(BUILD)/views/

# LAYOUT PICTURE
# OpenROAD draws the routed DEF; the layout tool has no drawing of its own.
OPENROAD     ?= openroad
doc/layout.png: $(BUILD)/finish/finish.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/finish/picture.log 2>&1 || { tail -20 $(BUILD)/finish/picture.log; exit 1; }
picture: doc/layout.png

# EQUIVALENCE
include tools/eq.mk

# SCAN SHIFT CHECK
include tools/scan.mk

# 800 MHZ ECO ROUNDS
include tools/eco.mk
