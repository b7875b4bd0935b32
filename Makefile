SHELL    := /bin/bash
TOP      := snipefly_tob
BUILD    ?= build
THREADS  ?= 4
CONFIG   := signoff/$(TOP).toml
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS   := $(wildcard models/*.v)

.PHONY: all lint bench model synth floorplan place cts route final views signoff early check ci xcheck lock own-checks configs \
        ci-bench ci-early floorplan-check design-files faults-800b unchanged-800b spare-report spare-report-grades \
        spare-report-fault

all: check

# CONTENT STAMPS
# Every recipe below and in tools/tools.mk compares dates. Before make reads them, each input file whose
# sha256 is unchanged gets its recorded date back and a changed one is dated now, so stages redo on content.
STAMPED := design.json $(CONFIG) $(wildcard rtl/*.sv constraints/*.sdc flow/* tools/* models/* scripts/* tb/* tests/cases/* \
             eco/*/*.patch eco/*/faults/*.patch)
STAMPED := $(filter-out %.pyc,$(STAMPED))
$(shell mkdir -p $(BUILD) && python3 scripts/content_dates.py $(BUILD)/content.json $(STAMPED))

# FLOW RECIPES
# synth, floorplan, place, place-ci, cts, route, finish, gds, views and the equivalence targets.
-include tools/tools.mk

# MODEL
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk does not exist yet" >&2; exit 1
endif

final: recover gds

# LINT
design-files:
	@listed=$$(printf '%s\n' $(RTL) | sort); present=$$(ls rtl/*.sv | sort); \
	if [ "$$listed" != "$$present" ]; then \
	  echo "design.json and rtl/*.sv differ:"; diff <(echo "$$listed") <(echo "$$present"); exit 1; fi

lint: design-files
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(TOP) scripts/lint_waivers.vlt $(MODELS) $(RTL)
	yosys -q -l $(BUILD)/lint/yosys.log -p "read_verilog -lib $(MODELS); read_slang $(RTL) --top $(TOP); hierarchy -check -top $(TOP); check -assert"

# SIMULATION
BENCH_RUNNER ?= tools/run_bench.sh

bench:
	@test -x $(BENCH_RUNNER) || { echo "bench: $(BENCH_RUNNER) does not exist yet" >&2; exit 1; }
	$(BENCH_RUNNER)

xcheck:
	XCHECK_OUT=$(BUILD)/xcheck tools/xcheck.sh

# SIGN-OFF
lock:
	signoff lock

# The whole sign-off: the three grades and revision 800b through the command, then the project's own checks of
# what it doesn't measure.
GRADES := 800 850 800b

signoff: final views picture eco views-800 eco-850 views-850 eco-800b views-800b
	signoff run $(CONFIG) -j $(THREADS) --record --out $(BUILD)/signoff/$(TOP)
	$(foreach grade,$(GRADES),signoff run signoff/$(TOP)_$(grade).toml -j $(THREADS) --record --out $(BUILD)/signoff/$(TOP)_$(grade) &&) true
	$(MAKE) own-checks

own-checks: floorplan-check clock-check clock-check-850 vt-check scan-check xcheck eco-rounds leakage-report leakage-report-850 \
            eco-report-800b unchanged-800b clock-check-800b scan-check-800b xcheck-800b faults-800b \
            spare-report spare-report-grades spare-report-fault eco-report-fault

# SPARE CELLS
# The 770 MHz layout on its own; any other layout (SPARE_DEF) against it, with the spares that a metal-only ECO
# used in SPARE_USED.
SPARE_DEF  ?= $(FINAL_DEF)
SPARE_USED ?=

spare-report:
	python3 scripts/spare_report.py $(SPARE_DEF) $(if $(filter-out $(FINAL_DEF),$(SPARE_DEF)),--reference $(FINAL_DEF)) \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

spare-report-grades:
	python3 scripts/spare_report.py $(ECO_BUILD)/final/$(TOP).def --reference $(FINAL_DEF)
	python3 scripts/spare_report.py $(ECO850_BUILD)/final/$(TOP).def --reference $(FINAL_DEF)

# The report has to refuse a moved spare, a spare of another master, an unused spare off its tie net, a spare on
# a scan chain and a cell too far from every cluster (exit 1).
spare-report-fault:
	python3 scripts/spare_report.py tests/cases/spare_report/good.def --reference tests/cases/spare_report/good.def
	@for case in moved swapped untied chained far; do \
	  python3 scripts/spare_report.py tests/cases/spare_report/$$case.def --reference tests/cases/spare_report/good.def \
	    > $(BUILD)/spare_report_$$case.txt; status=$$?; grep '^FAIL' $(BUILD)/spare_report_$$case.txt; \
	  test $$status = 1 || { echo "spare-report-fault: $$case gave exit $$status, not 1"; exit 1; }; \
	done

# UNCHANGED BY REVISION 800B
# Outline, pins, macros and power grid of the ECO layout against the routed 800 MHz layout.
unchanged-800b:
	python3 scripts/check_unchanged.py $(BUILD)/eco/final/$(TOP).def $(BUILD)/eco800b/layout/$(TOP).def

# FAULTS OF REVISION 800B
# The patched bench must pass on the patched RTL and fail on the unpatched RTL and on each planted fault.
faults-800b:
	FAULT_OUT=$(BUILD)/faults_800b scripts/run_faults_800b.sh

configs:
	python3 scripts/make_grade_configs.py
	git diff --exit-code $(foreach grade,$(GRADES),signoff/$(TOP)_$(grade).toml designs/$(TOP)_$(grade).json)

early: $(BUILD)/place/3_gpl.def
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/place/3_gpl.def

FLOORPLAN_DEF ?= $(BUILD)/pdn/pdn.def
PLACED_DEF    ?= $(BUILD)/place/3_gpl.def

floorplan-check:
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) $(PLACED_DEF) --settings flow/settings.tcl

check: lint lock xcheck

# CONTINUOUS INTEGRATION
# Each step passes or fails on its own, and a step whose target does not exist fails.
CI_STEPS := lint lock configs ci-bench xcheck lint-800b bench-800b place-ci ci-early eq-place floorplan-check
CI_RESULTS := $(BUILD)/ci/results

ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench

ci-early:
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

ci:
	@mkdir -p $(dir $(CI_RESULTS)) && rm -f $(CI_RESULTS)
	@for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$step" | tee -a $(CI_RESULTS); \
	done
	@! grep -q '^FAIL' $(CI_RESULTS)
