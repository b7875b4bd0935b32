# FUNCTIONAL ECO, REVISION 800B
# The RTL and bench patches of eco/800b apply to a copy; gatesyn synthesizes the copy with the frozen netlist's
# script, and a laypnr stage takes the new registers and changed terms into the routed 800 MHz layout.
B8          ?= $(BUILD)/eco800b
B8_SRC      := $(B8)/src
B8_RTL      := $(B8_SRC)/rtl/tob_pkg.sv $(filter-out $(B8_SRC)/rtl/tob_pkg.sv,$(patsubst rtl/%,$(B8_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
B8_LAYOUT   := $(B8)/layout
B8_TARGETS  := 'u_regport.seq_written*' 'u_gate.seq_pending*' 'u_gate.release_count*' 'u_gate.u_releases_clock_gate.u_icg'

.PHONY: eco-800b eco-800b-src lint-800b bench-800b faults-800b eco-report-800b clock-check-800b scan-check-800b \
        xcheck-800b eq-previous-800b chain-cut-check-800b

# PATCHED COPY
# A patch that does not apply cleanly, or applies with an offset to the wrong place, stops the build.
$(B8_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*) eco/800b/rtl.patch eco/800b/tb.patch
	rm -rf $(B8_SRC) && mkdir -p $(B8_SRC)
	cp -r rtl tb $(B8_SRC)/
	cd $(B8_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800b/rtl.patch
	cd $(B8_SRC) && patch -p1 --batch --forward --no-backup-if-mismatch < $(CURDIR)/eco/800b/tb.patch
	! find $(B8_SRC) -name '*.rej' | grep .
	touch $@
eco-800b-src: $(B8_SRC)/applied

lint-800b: $(B8_SRC)/applied
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(TOP) scripts/lint_waivers.vlt $(MODELS) $(B8_RTL)
	yosys -q -p "read_verilog -lib $(MODELS); read_slang $(B8_RTL) --top $(TOP); hierarchy -check -top $(TOP); check -assert"

# Every run of the patched bench on the patched RTL, in Verilator.
bench-800b: $(B8_SRC)/applied
	BENCH_DESIGN=designs/$(TOP)_800b.json BENCH_BUILD=$(B8)/bench tools/run_bench.sh verilator

# SYNTHESIS OF THE PATCHED RTL
$(B8)/synth/$(TOP).v: $(B8_SRC)/applied tools/synth.tcl constraints/func.sdc
	mkdir -p $(B8)/synth
	SYNTH_THREADS=$(THREADS) $(GATESYN) --run-record $(B8)/synth/run.json tools/synth.tcl $(B8)/synth $(B8_RTL) \
	  > $(B8)/synth/synth.log 2>&1 || { tail -40 $(B8)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|^cells|^area' $(B8)/synth/synth.log

$(eval $(call eq_previous,eq-previous-800b,$(B8)/synth/$(TOP).v,previous_800b))

$(B8)/cones.tcl: $(B8)/synth/$(TOP).v scripts/eco_cones.py scripts/scan_chains.py
	python3 scripts/eco_cones.py $< $(foreach target,$(B8_TARGETS),--target $(target)) --out $@

# LAYOUT
$(B8_LAYOUT)/eco_800b.odb: $(ECO_BUILD)/final/layout.odb $(B8)/cones.tcl flow/eco_800b.tcl scripts/trim_pin_tips.py \
                           $(FLOW_COMMON)
	mkdir -p $(B8_LAYOUT)
	CLK_PERIOD_PS=1250 FLOW_DB=$(ECO_BUILD)/final/layout.odb ECO_SPEF=$(ECO_BUILD)/final/$(TOP).spef \
	  ECO_OUT=$(B8_LAYOUT) ECO_CONES=$(B8)/cones.tcl FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
	  $(LAYPNR) -exit flow/eco_800b.tcl > $(B8_LAYOUT)/eco.log 2>&1 || { tail -40 $(B8_LAYOUT)/eco.log; exit 1; }
	grep '^eco-800b:' $(B8_LAYOUT)/eco.log | grep -v 'clocked from'
$(B8_LAYOUT)/$(TOP).def $(B8_LAYOUT)/$(TOP).v $(B8_LAYOUT)/$(TOP).spef: $(B8_LAYOUT)/eco_800b.odb ;

$(B8_LAYOUT)/$(TOP).gds: $(B8_LAYOUT)/$(TOP).def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$< -rd out=$@ > $(B8_LAYOUT)/gds.log 2>&1 || { tail -20 $(B8_LAYOUT)/gds.log; exit 1; }

# EQUIVALENCE
# Register by register with the patched netlist (the new registers keep its names), and against the patched
# RTL through the same reference and job as the released grades.
define eq_800b_synth
$(EQ_ROOT)/eco800b_synth/pass: $(B8_LAYOUT)/$(TOP).v $(B8)/synth/$(TOP).v
	rm -rf $(EQ_ROOT)/eco800b_synth && mkdir -p $(EQ_ROOT)/eco800b_synth/in
	python3 tools/cut_scan_out.py $(B8)/synth/$(TOP).v $(EQ_ROOT)/eco800b_synth/in/patched.v
	python3 tools/cut_scan_out.py $(B8_LAYOUT)/$(TOP).v $(EQ_ROOT)/eco800b_synth/in/eco.v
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
	  "report_json: report.json" > $(EQ_ROOT)/eco800b_synth/job.yaml
	$(call eq_run,eco800b_synth,0)
	touch $$@
endef
$(eval $(eq_800b_synth))

$(EQ_ROOT)/ref800b/ref.v: $(B8_SRC)/applied tools/eq_open_values.txt
	rm -rf $(EQ_ROOT)/ref800b && mkdir -p $(EQ_ROOT)/ref800b
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/ref800b/findings.txt -o $(EQ_ROOT)/ref800b/ref.v.tmp $(B8_RTL) \
	  > $(EQ_ROOT)/ref800b/ref.log 2>&1 || { tail -20 $(EQ_ROOT)/ref800b/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' $(EQ_ROOT)/ref800b/findings.txt \
	  | sed -E 's/^warning ([^:]+):[0-9]+: this read of ([^ ]+) can pass the end.*/read past the end: \1 \2/' \
	  | sed -E 's|$(B8_SRC)/||' | sort > $(EQ_ROOT)/ref800b/open_values.txt
	diff tools/eq_open_values.txt $(EQ_ROOT)/ref800b/open_values.txt \
	  || { echo "eq: the patched reference's open values differ from tools/eq_open_values.txt"; exit 1; }
	mv $(EQ_ROOT)/ref800b/ref.v.tmp.boxes $(EQ_ROOT)/ref800b/ref.v.boxes
	mv $(EQ_ROOT)/ref800b/ref.v.tmp $(EQ_ROOT)/ref800b/ref.v

define eq_800b_rtl
$(EQ_ROOT)/eco800b_rtl/pass: $(B8_LAYOUT)/$(TOP).v $(EQ_ROOT)/ref800b/ref.v $(B8)/synth/$(TOP).v
	rm -rf $(EQ_ROOT)/eco800b_rtl && mkdir -p $(EQ_ROOT)/eco800b_rtl/in
	cp $(EQ_ROOT)/ref800b/ref.v $(EQ_ROOT)/ref800b/ref.v.boxes $(EQ_ROOT)/eco800b_rtl/in/
	python3 tools/cut_scan_out.py $(B8_LAYOUT)/$(TOP).v $(EQ_ROOT)/eco800b_rtl/in/net.v
	cp -r $$$$(realpath $(B8))/synth/stages $(EQ_ROOT)/eco800b_rtl/in/stages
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
	  "report_json: report.json" > $(EQ_ROOT)/eco800b_rtl/job.yaml
	$(call eq_run,eco800b_rtl,0)
	touch $$@
endef
$(eval $(eq_800b_rtl))

# STAGE
eco-800b: $(B8_LAYOUT)/$(TOP).gds $(EQ_ROOT)/eco800b_synth/pass $(EQ_ROOT)/eco800b_rtl/pass eco-report-800b

# The change's footprint against the routed 800 MHz layout, within 1% of its cells, with its spares as they
# are there, and the spares against the 770 MHz layout.
eco-report-800b:
	python3 scripts/eco_report.py --touch-limit 1.0 --by-master $(ECO_BUILD)/final/$(TOP).def $(B8_LAYOUT)/$(TOP).def
	python3 scripts/spare_report.py $(B8_LAYOUT)/$(TOP).def --reference $(FINAL_DEF)

# OWN CHECKS OF THE ECO LAYOUT
clock-check-800b:
	CLOCK_DESIGN=$(B8_LAYOUT)/$(TOP).def CLOCK_SPEF=$(B8_LAYOUT)/$(TOP).spef $(LAYPNR) -exit scripts/clock_report.tcl

# The chain cut at a synchronizer's first stage, forced on the 800b database in memory, must end that chain on
# the flop ahead of the synchronizer. The script only reads the database.
chain-cut-check-800b:
	mkdir -p $(BUILD)/chain_cut_800b
	CHAIN_DB=$(B8_LAYOUT)/eco_800b.odb $(LAYOUT_ENV) $(LAYPNR) -exit scripts/chain_cut_check.tcl \
	  > $(BUILD)/chain_cut_800b/check.log 2>&1 || { tail -20 $(BUILD)/chain_cut_800b/check.log; exit 1; }
	grep -E '^chain_cut_check:|rewired' $(BUILD)/chain_cut_800b/check.log

# Chains 0 to 6 are of one length, the last at most six shorter.
CLK_CHAIN_LENGTHS = awk '$$1 < 7 { count[$$1] = $$2 } \
  END { for (chain = 1; chain < 6; chain++) if (count[chain] != count[0]) unequal = 1; \
        if (count[0] == 0 || count[6] > count[0] || count[0] - count[6] > 6) unequal = 1; \
        if (unequal) { print "scan-check-800b: clk chains of unequal length"; exit 1 } \
        print "scan-check-800b: clk chains of " count[0] ", the last " count[6] }'

scan-check-800b:
	tools/scan_check.sh $(B8_LAYOUT)/$(TOP).v $(BUILD)/scan_check_800b
	$(CLK_CHAIN_LENGTHS) $(BUILD)/scan_check_800b/chains.txt

# The four-state reset check runs on the patched RTL and on the ECO netlist, the latter with the cell models
# that the scan check writes and without the scan outputs, which end real chains there.
xcheck-800b: $(B8_SRC)/applied scan-check-800b
	XCHECK_OUT=$(BUILD)/xcheck_800b/rtl tools/xcheck.sh $(abspath $(B8_RTL))
	XCHECK_PLUSARGS=+netlist XCHECK_OUT=$(BUILD)/xcheck_800b/netlist tools/xcheck.sh \
	  $(abspath $(B8_SRC)/rtl/tob_pkg.sv $(BUILD)/scan_check_800b/cells.v $(wildcard tb/ICG*.v) \
	  $(BUILD)/scan_check_800b/netlist.v)

# HAND-OFF VIEWS
$(eval $(call rev_views,800b,$(B8_LAYOUT)/eco_800b.odb,$(B8_LAYOUT)/$(TOP).def,$(B8_LAYOUT)/$(TOP).spef,$(B8_LAYOUT)/$(TOP).v,$(B8_LAYOUT)/$(TOP).gds,1250))
