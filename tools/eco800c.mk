# METAL-ONLY ECO, REVISION 800C
# The RTL and bench patches of eco/800c apply on top of 800b's to a copy; gatesyn synthesizes the copy with the
# frozen netlist's script, and that netlist is the one the layout is proved against.
B9          ?= $(BUILD)/eco800c
B9_SRC      := $(B9)/src
B9_RTL      := $(B9_SRC)/rtl/tob_pkg.sv $(filter-out $(B9_SRC)/rtl/tob_pkg.sv,$(patsubst rtl/%,$(B9_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco-800c-src lint-800c bench-800c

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
