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
OPENROAD     ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Defines of the design description (NAME=VALUE), and a file that changes only with them.
DEFINES       ?=
DEFINES_STAMP ?=

RTL_FILES    := $(RTL_DIR)/tob_pkg.sv $(filter-out $(RTL_DIR)/tob_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC_FILES    := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON  := flow/load.tcl flow/settings.tcl $(SDC_FILES)
LAYOUT_ENV   := FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS)

# Libraries that the equivalence check reads (slow corner, every Vt flavour); macros stay boxes.
EQ_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: synth floorplan place-ci place cts route finish recover gds views views-770 views-800 picture eq-synth eq-place eq \
        clock-check vt-check leakage-report

# SYNTHESIS
$(BUILD)/synth/$(TOP).v: tools/synth.tcl $(RTL_FILES) constraints/func.sdc $(DEFINES_STAMP)
	mkdir -p $(BUILD)/synth
	SYNTH_THREADS=$(THREADS) SYNTH_DEFINES='$(DEFINES)' $(GATESYN) --run-record $(BUILD)/synth/run.json \
	  tools/synth.tcl $(BUILD)/synth $(RTL_FILES) \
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
$(eval $(call layout_stage,place,$(BUILD)/scan/scan.odb flow/spares.tcl))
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

# LEAKAGE RECOVERY
# Vt swaps by slack on the routed layout (flow/recover.tcl). The recovered layout is the 770 MHz deliverable.
$(eval $(call layout_stage,recover,$(BUILD)/finish/finish.odb))
recover: $(BUILD)/recover/recover.odb
	grep '^recover:' $(BUILD)/recover/recover.log

# THE 770 MHZ LAYOUT
FINAL_ODB     := $(BUILD)/recover/recover.odb
FINAL_DEF     := $(BUILD)/recover/$(TOP).def
FINAL_SPEF    := $(BUILD)/recover/$(TOP).spef
FINAL_NETLIST := $(BUILD)/recover/$(TOP).v

# CLOCK, VT AND LEAKAGE CHECKS
# The clock tree is measured on the routed design with its SPEF, or on the tree stage's database (CLOCK_STAGE=cts).
CLOCK_STAGE ?= final
CLOCK_INPUT = $(if $(filter cts,$(CLOCK_STAGE)),CLOCK_DESIGN=$(BUILD)/cts/cts.odb,CLOCK_DESIGN=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF))
clock-check:
	$(CLOCK_INPUT) $(LAYPNR) -exit scripts/clock_report.tcl
vt-check:
	python3 scripts/slvt_share.py $(FINAL_DEF)
LEAKAGE_INPUT ?= $(FINAL_DEF)
leakage-report:
	LEAKAGE_DEF=$(LEAKAGE_INPUT) $(OPENROAD) -no_init -exit scripts/leakage_report.tcl

# GDS MERGE
# KLayout streams the final DEF with the cells' layouts; the fakeram macros have no layout in the kit.
$(BUILD)/final/$(TOP).gds: $(FINAL_ODB) flow/merge_gds.py
	mkdir -p $(BUILD)/final
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(FINAL_DEF) -rd out=$@ > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
gds: $(BUILD)/final/$(TOP).gds

# HAND-OFF VIEWS
# Each revision gets GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF, the SDC of both modes and the pin
# order, in build/views/REVISION. Liberty is written one session a corner, so each view holds only its own
# corner's delays, and from an SDC without input drivers, which the timing model would count into every arc.
# rev_views: revision, database, DEF, SPEF, netlist, GDS, clk period in ps
define rev_views
$(BUILD)/views/$(1)/$(TOP)_%.lib: $(2) flow/views.tcl constraints/func.sdc constraints/shift.sdc
	mkdir -p $(BUILD)/views/$(1)
	grep -v '^set_driving_cell' constraints/func.sdc > $(BUILD)/views/$(1)/timing_$$*.sdc
	$(LAYOUT_ENV) FLOW_DB=$(2) FLOW_SPEF=$(4) FLOW_SDC=$(BUILD)/views/$(1)/timing_$$*.sdc CLK_PERIOD_PS=$(7) \
	  VIEW_CORNER=$$* VIEW_DIR=$(BUILD)/views/$(1) $(LAYPNR) -exit flow/views.tcl \
	  > $(BUILD)/views/$(1)/$$*.log 2>&1 || { tail -20 $(BUILD)/views/$(1)/$$*.log; exit 1; }
views-$(1): $(BUILD)/views/$(1)/$(TOP)_slow.lib $(BUILD)/views/$(1)/$(TOP)_typical.lib \
            $(BUILD)/views/$(1)/$(TOP)_fast.lib $(6) scripts/pin_order.py
	cp $(3) $(5) $(6) $(BUILD)/views/$(1)/
	cp $(4) $(BUILD)/views/$(1)/$(TOP).spef
	python3 scripts/pin_order.py $(3) > $(BUILD)/views/$(1)/pin_order.csv
endef

$(eval $(call rev_views,770,$(FINAL_ODB),$(FINAL_DEF),$(FINAL_SPEF),$(FINAL_NETLIST),$(BUILD)/final/$(TOP).gds,1298))
views: views-770

# LAYOUT PICTURES
# The floorplan picture is drawn from the placed cells of the final DEF; OpenROAD draws the routed one.
doc/layout.png: $(FINAL_ODB) scripts/floorplan_picture.py
	python3 scripts/floorplan_picture.py $(FINAL_DEF) $@
doc/layout_routed.png: $(FINAL_ODB) flow/picture.tcl
	mkdir -p $(BUILD)/final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(BUILD)/final/picture.log 2>&1 || { tail -20 $(BUILD)/final/picture.log; exit 1; }
picture: doc/layout.png doc/layout_routed.png

# EQUIVALENCE
include tools/eq.mk

# SCAN SHIFT CHECK
include tools/scan.mk

# 800 MHZ ECO ROUNDS
include tools/eco.mk

# FUNCTIONAL ECO OF REVISION 800B
include tools/eco800b.mk

# METAL-ONLY ECO OF REVISION 800C
include tools/eco800c.mk

# FLOORPLAN TRIAL OF THE 16-LEVEL DERIVATIVE
include tools/trial.mk
