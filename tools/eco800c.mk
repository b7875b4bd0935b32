# METAL-ONLY ECO, REVISION 800C
# The RTL and bench patches of eco/800c apply on top of 800b's to a copy; gatesyn synthesizes the copy with the
# frozen netlist's script, and that netlist is the one the layout is proved against.
B9          ?= $(BUILD)/eco800c
B9_SRC      := $(B9)/src
B9_RTL      := $(B9_SRC)/rtl/tob_pkg.sv $(filter-out $(B9_SRC)/rtl/tob_pkg.sv,$(patsubst rtl/%,$(B9_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-800c-src lint-800c bench-800c eq-previous-800c

# PATCHED COPY
$(B9_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*) eco/800b/rtl.patch eco/800b/tb.patch $(wildcard eco/800c/*.patch)
	rm -rf $(B9_SRC) && mkdir -p $(B9_SRC)
	cp -r rtl tb $(B9_SRC)/
	cd $(B9_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800b/rtl.patch
	cd $(B9_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800b/tb.patch
	cd $(B9_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800c/rtl.patch
	if [ -f eco/800c/tb.patch ]; then \
	  cd $(B9_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800c/tb.patch; \
	else echo "eco-800c-src: eco/800c/tb.patch does not exist yet"; exit 1; fi
	! find $(B9_SRC) -name '*.rej' | grep .
	touch $@
eco-800c-src: $(B9_SRC)/applied

lint-800c: $(B9_SRC)/applied
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(TOP) scripts/lint_waivers.vlt $(MODELS) $(B9_RTL)
	yosys -q -p "read_verilog -lib $(MODELS); read_slang $(B9_RTL) --top $(TOP); hierarchy -check -top $(TOP); check -assert"

# Every run of the patched bench on the patched RTL, in Verilator.
bench-800c: $(B9_SRC)/applied
	BENCH_DESIGN=designs/$(TOP)_800c.json BENCH_BUILD=$(B9)/bench tools/run_bench.sh verilator

# SYNTHESIS OF THE PATCHED RTL
$(B9)/synth/$(TOP).v: $(B9_SRC)/applied tools/synth.tcl constraints/func.sdc
	mkdir -p $(B9)/synth
	SYNTH_THREADS=$(THREADS) $(GATESYN) --run-record $(B9)/synth/run.json tools/synth.tcl $(B9)/synth $(B9_RTL) \
	  > $(B9)/synth/synth.log 2>&1 || { tail -40 $(B9)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area' $(B9)/synth/synth.log

$(eval $(call eq_previous,eq-previous-800c,$(B9)/synth/$(TOP).v,previous_800c))

# LAYOUT
# laypnr changes connections alone on the routed 800b database, routes the changed nets in a session of its own
# with every other net held as fixed metal, and the new wiring is spliced into the 800b DEF, so that every other
# shape stays as it was. The database and SPEF are then made from the spliced DEF.
B9_LAYOUT   := $(B9)/layout
B9_HELD     := M5,M6,M7,M8,M9,Pad,V4,V5,V6,V7,V8,V9
B9_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
B9_REWIRED  := 'spare_*' 'u_regport.g_revision*' 'u_regport.core_rdata*'

.PHONY: eco-800c eco-report-800c clock-check-800c scan-check-800c xcheck-800c check-faults-800c

# The read-multiplexer nets of the STATUS[1] term, found by their function in the 800b netlist.
$(B9)/terms.tcl: $(B8_LAYOUT)/$(TOP).v scripts/status_terms.py scripts/scan_chains.py
	mkdir -p $(B9)
	python3 scripts/status_terms.py $< $(foreach lib,$(EQ_LIBS),--lib $(lib)) --out $@

$(B9_LAYOUT)/patched.def: $(B8_LAYOUT)/eco_800b.odb $(B9)/terms.tcl $(B9_SRC)/applied flow/eco_800c.tcl $(FLOW_COMMON)
	mkdir -p $(B9_LAYOUT)
	ECO_REVISION=0x$$(sed -n "s/.*logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f]*\);.*/\1/p" $(B9_SRC)/rtl/tob_pkg.sv) \
	  FLOW_DB=$(B8_LAYOUT)/eco_800b.odb ECO_OUT=$(B9_LAYOUT) ECO_TERMS=$(B9)/terms.tcl CLK_PERIOD_PS=1250 \
	  $(LAYOUT_ENV) $(LAYPNR) -exit flow/eco_800c.tcl > $(B9_LAYOUT)/eco.log 2>&1 \
	  || { tail -40 $(B9_LAYOUT)/eco.log; exit 1; }
	grep '^eco-800c:' $(B9_LAYOUT)/eco.log
$(B9_LAYOUT)/changed_nets.txt: $(B9_LAYOUT)/patched.def ;

# A routing pass that leaves a router violation stops the build.
$(B9_LAYOUT)/routed.patch.def: $(B9_LAYOUT)/patched.def flow/route_800c.tcl flow/settings.tcl
	rm -f $(B9_LAYOUT)/routed.*
	ROUTE_DEF=$< ROUTE_NETS=$(B9_LAYOUT)/changed_nets.txt ROUTE_OUT=$(B9_LAYOUT)/routed $(LAYOUT_ENV) \
	  $(LAYPNR) -exit flow/route_800c.tcl > $(B9_LAYOUT)/route.log 2>&1 || { tail -40 $(B9_LAYOUT)/route.log; exit 1; }
	grep '^route-800c:' $(B9_LAYOUT)/route.log
	for report in $(B9_LAYOUT)/routed.*drc.rpt; do \
	  test ! -s $$report || { echo "eco-800c: $$report lists router violations"; exit 1; }; done

$(B9_LAYOUT)/$(TOP).def: $(B9_LAYOUT)/routed.patch.def $(B8_LAYOUT)/$(TOP).def scripts/splice_routes.py scripts/def_routes.py
	python3 scripts/splice_routes.py $(B8_LAYOUT)/$(TOP).def $(B9_LAYOUT)/changed_nets.txt --routed $< \
	  $$(test ! -f $(B9_LAYOUT)/routed.again.def || echo --routed $(B9_LAYOUT)/routed.again.def) \
	  $(foreach lef,$(B9_LEFS),--lef $(lef)) --out $@

$(B9_LAYOUT)/eco_800c.odb: $(B9_LAYOUT)/$(TOP).def $(B9)/terms.tcl flow/extract_800c.tcl $(FLOW_COMMON)
	FLOW_DEF=$< ECO_OUT=$(B9_LAYOUT) ECO_TERMS=$(B9)/terms.tcl CLK_PERIOD_PS=1250 $(LAYOUT_ENV) \
	  $(LAYPNR) -exit flow/extract_800c.tcl > $(B9_LAYOUT)/extract.log 2>&1 \
	  || { tail -40 $(B9_LAYOUT)/extract.log; exit 1; }
	grep '^eco-800c:' $(B9_LAYOUT)/extract.log
$(B9_LAYOUT)/$(TOP).v $(B9_LAYOUT)/$(TOP).spef: $(B9_LAYOUT)/eco_800c.odb ;

$(B9_LAYOUT)/$(TOP).gds: $(B9_LAYOUT)/$(TOP).def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$< -rd out=$@ > $(B9_LAYOUT)/gds.log 2>&1 || { tail -20 $(B9_LAYOUT)/gds.log; exit 1; }

# EQUIVALENCE
# Register by register with the synthesis of the patched RTL, and against the patched RTL through the same
# reference and job as the released grades.
define eq_800c_synth
$(EQ_ROOT)/eco800c_synth/pass: $(B9_LAYOUT)/$(TOP).v $(B9)/synth/$(TOP).v
	rm -rf $(EQ_ROOT)/eco800c_synth && mkdir -p $(EQ_ROOT)/eco800c_synth/in
	python3 tools/cut_scan_out.py $(B9)/synth/$(TOP).v $(EQ_ROOT)/eco800c_synth/in/patched.v
	python3 tools/cut_scan_out.py $(B9_LAYOUT)/$(TOP).v $(EQ_ROOT)/eco800c_synth/in/eco.v
	printf '%s\n' \
	  "input_paths: ['in/patched.v', 'in/eco.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQ_LIB_LIST)]" \
	  "registers: paired" \
	  "clock: [clk, cfg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: report.json" > $(EQ_ROOT)/eco800c_synth/job.yaml
	$(call eq_run,eco800c_synth,0)
	touch $$@
endef
$(eval $(eq_800c_synth))

$(EQ_ROOT)/ref800c/ref.v: $(B9_SRC)/applied tools/eq_open_values.txt
	rm -rf $(EQ_ROOT)/ref800c && mkdir -p $(EQ_ROOT)/ref800c
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/ref800c/findings.txt -o $(EQ_ROOT)/ref800c/ref.v.tmp $(B9_RTL) \
	  > $(EQ_ROOT)/ref800c/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/ref800c/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' $(EQ_ROOT)/ref800c/findings.txt \
	  | sed -E 's/^warning ([^:]+):[0-9]+: this read of ([^ ]+) can pass the end.*/read past the end: \1 \2/' \
	  | sed -E 's|$(B9_SRC)/||' | sort > $(EQ_ROOT)/ref800c/open_values.txt
	diff tools/eq_open_values.txt $(EQ_ROOT)/ref800c/open_values.txt \
	  || { echo "eq: the patched reference's open values differ from tools/eq_open_values.txt"; exit 1; }
	mv $(EQ_ROOT)/ref800c/ref.v.tmp.boxes $(EQ_ROOT)/ref800c/ref.v.boxes
	mv $(EQ_ROOT)/ref800c/ref.v.tmp $(EQ_ROOT)/ref800c/ref.v

define eq_800c_rtl
$(EQ_ROOT)/eco800c_rtl/pass: $(B9_LAYOUT)/$(TOP).v $(EQ_ROOT)/ref800c/ref.v $(B9)/synth/$(TOP).v
	rm -rf $(EQ_ROOT)/eco800c_rtl && mkdir -p $(EQ_ROOT)/eco800c_rtl/in
	cp $(EQ_ROOT)/ref800c/ref.v $(EQ_ROOT)/ref800c/ref.v.boxes $(EQ_ROOT)/eco800c_rtl/in/
	python3 tools/cut_scan_out.py $(B9_LAYOUT)/$(TOP).v $(EQ_ROOT)/eco800c_rtl/in/net.v
	cp -r $$$$(realpath $(B9))/synth/stages $(EQ_ROOT)/eco800c_rtl/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQ_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk, cfg_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: report.json" > $(EQ_ROOT)/eco800c_rtl/job.yaml
	$(call eq_run,eco800c_rtl,0)
	touch $$@
endef
$(eval $(eq_800c_rtl))

# STAGE
eco-800c: $(B9_LAYOUT)/$(TOP).gds $(EQ_ROOT)/eco800c_synth/pass $(EQ_ROOT)/eco800c_rtl/pass eco-report-800c

# No cell may be added, removed, moved or resized, and no shape above M4 may change. The report names the cells
# rewired, with their distance to the nets they joined, the nets rerouted and the layers that changed. The
# spares stand as in the 770 MHz layout, and only those that the stage used are rewired.
eco-report-800c:
	python3 scripts/eco_report.py --touch-limit 0 --used-spares $$(paste -sd, $(B9_LAYOUT)/used_spares.txt) \
	  $(B8_LAYOUT)/$(TOP).def $(B9_LAYOUT)/$(TOP).def
	python3 scripts/spare_report.py $(B9_LAYOUT)/$(TOP).def --reference $(FINAL_DEF) \
	  --used $$(paste -sd, $(B9_LAYOUT)/used_spares.txt)
	python3 scripts/metal_eco_report.py $(B8_LAYOUT)/$(TOP).def $(B9_LAYOUT)/$(TOP).def \
	  $(foreach lef,$(B9_LEFS),--lef $(lef)) --held $(B9_HELD) --nets $(B9_LAYOUT)/changed_nets.txt \
	  $(foreach pattern,$(B9_REWIRED),--rewired $(pattern)) | tee $(B9_LAYOUT)/metal_eco_report.txt; \
	  exit $${PIPESTATUS[0]}

# OWN CHECKS OF THE ECO LAYOUT
clock-check-800c:
	CLOCK_DESIGN=$(B9_LAYOUT)/$(TOP).def CLOCK_SPEF=$(B9_LAYOUT)/$(TOP).spef $(LAYPNR) -exit scripts/clock_report.tcl

scan-check-800c:
	tools/scan_check.sh $(B9_LAYOUT)/$(TOP).v $(BUILD)/scan_check_800c

xcheck-800c: $(B9_SRC)/applied scan-check-800c
	XCHECK_OUT=$(BUILD)/xcheck_800c/rtl tools/xcheck.sh $(abspath $(B9_RTL))
	XCHECK_PLUSARGS=+netlist XCHECK_OUT=$(BUILD)/xcheck_800c/netlist tools/xcheck.sh \
	  $(abspath $(B9_SRC)/rtl/tob_pkg.sv $(BUILD)/scan_check_800c/cells.v $(wildcard tb/ICG*.v) \
	  $(BUILD)/scan_check_800c/netlist.v)

# HAND-OFF VIEWS
$(eval $(call rev_views,800c,$(B9_LAYOUT)/eco_800c.odb,$(B9_LAYOUT)/$(TOP).def,$(B9_LAYOUT)/$(TOP).spef,$(B9_LAYOUT)/$(TOP).v,$(B9_LAYOUT)/$(TOP).gds,1250))

# FAULTS OF THE OWN CHECKS
# The footprint report must refuse a moved cell, a resized spare, a removed filler and a changed M5 wire, the
# splice a changed net left off its list, and the term search a netlist that already has the term.
check-faults-800c: $(B9_LAYOUT)/$(TOP).def $(B9_LAYOUT)/$(TOP).v scripts/check_faults_800c.py
	python3 scripts/check_faults_800c.py $(B8_LAYOUT)/$(TOP).def $(B9_LAYOUT)/$(TOP).def \
	  --nets $(B9_LAYOUT)/changed_nets.txt --routed $(B9_LAYOUT)/routed.patch.def \
	  $$(test ! -f $(B9_LAYOUT)/routed.again.def || echo --routed $(B9_LAYOUT)/routed.again.def) \
	  --netlist $(B9_LAYOUT)/$(TOP).v $(foreach lef,$(B9_LEFS),--lef $(lef)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  --held $(B9_HELD) $(foreach pattern,$(B9_REWIRED),--rewired $(pattern)) --out $(B9)/check_faults
