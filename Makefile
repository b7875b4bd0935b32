SHELL    := /bin/bash
TOP      := snipefly_tob
BUILD    ?= build
THREADS  ?= 4
CONFIG   := signoff/$(TOP).toml
RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS   := $(wildcard models/*.v)

.PHONY: all lint bench model synth floorplan place cts route final views signoff early check ci xcheck lock own-checks configs \
        ci-bench ci-early floorplan-check design-files faults-800b faults-800c unchanged-800b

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
            eco-report-800b unchanged-800b clock-check-800b scan-check-800b xcheck-800b faults-800b

# UNCHANGED BY REVISION 800B
# Outline, pins, macros and power grid of the ECO layout against the routed 800 MHz layout.
unchanged-800b:
	python3 scripts/check_unchanged.py $(BUILD)/eco/final/$(TOP).def $(BUILD)/eco800b/layout/$(TOP).def

# FAULTS OF REVISIONS 800B AND 800C
# The patched bench must pass on the patched RTL and fail on the unpatched RTL and on each planted fault. The
# cases run side by side, one single-threaded process each.
FAULT_JOBS ?= $(THREADS)

faults-800b:
	FAULT_JOBS=$(FAULT_JOBS) FAULT_OUT=$(BUILD)/faults_800b scripts/run_faults.sh 800b

faults-800c:
	FAULT_JOBS=$(FAULT_JOBS) FAULT_OUT=$(BUILD)/faults_800c scripts/run_faults.sh 800c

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
