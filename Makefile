SHELL    := /bin/bash
TOP      := snipefly_tob
BUILD    ?= build
THREADS  ?= 4
CONFIG   := signoff/$(TOP).toml
DESIGN   ?= design.json
ifeq ($(wildcard $(DESIGN)),)
$(error the design description $(DESIGN) does not exist)
endif
RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
DEFINES  := $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines", {}); \
              print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(DESIGN))
MODELS   := $(wildcard models/*.v)

.PHONY: all lint bench model synth floorplan place cts route final views signoff early check ci xcheck lock own-checks configs \
        release-layouts release-layouts-l16 signoff-770 signoff-layouts-block signoff-layouts-l16 signoff-lane-runs signoff-lane-checks \
        ci-bench ci-bench-l16 synth-l16 ci-early floorplan-check floorplan-check-fault design-files faults-800b faults-800c \
        unchanged-800 unchanged-850 unchanged-800b unchanged-fault spare-report spare-report-grades spare-report-fault

all: check

# CONTENT STAMPS
# Every recipe below and in tools/tools.mk compares dates. Before make reads them, each input file whose
# sha256 is unchanged gets its recorded date back and a changed one is dated now, so stages redo on content.
STAMPED := $(sort design.json $(DESIGN)) $(CONFIG) $(wildcard rtl/*.sv constraints/*.sdc flow/* tools/* models/* scripts/* tb/* tests/cases/* \
             eco/*/*.patch eco/*/faults/*.patch)
STAMPED := $(filter-out %.pyc,$(STAMPED))
$(shell mkdir -p $(BUILD) && python3 scripts/content_dates.py $(BUILD)/content.json $(STAMPED))

# The defines of the design description go into a file that changes only when they do, so that a build
# folder made with other defines synthesizes again.
DEFINES_STAMP := $(BUILD)/defines.txt
$(shell echo '$(DEFINES)' | cmp -s - $(DEFINES_STAMP) || echo '$(DEFINES)' > $(DEFINES_STAMP))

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
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(addprefix -D,$(DEFINES)) --top-module $(TOP) scripts/lint_waivers.vlt \
	  $(MODELS) $(RTL)
	yosys -q -l $(BUILD)/lint/yosys.log -p "read_verilog -lib $(MODELS); \
	  read_slang $(foreach define,$(DEFINES),-D $(define)) $(RTL) --top $(TOP); hierarchy -check -top $(TOP); check -assert"

# SIMULATION
BENCH_RUNNER ?= tools/run_bench.sh

bench:
	@test -x $(BENCH_RUNNER) || { echo "bench: $(BENCH_RUNNER) does not exist yet" >&2; exit 1; }
	BENCH_DESIGN=$(DESIGN) BENCH_BUILD=$(BUILD)/bench $(BENCH_RUNNER)

xcheck:
	XCHECK_DESIGN=$(DESIGN) XCHECK_OUT=$(BUILD)/xcheck tools/xcheck.sh

# SIGN-OFF
lock:
	signoff lock

# THE WHOLE SIGN-OFF
# Seven sign-off runs: the block's three grades and revisions 800b and 800c, and the derivative at 770 and
# 800 MHz. A sign-off run holds up to about 12 GB in its own process and 4 to 8 GB in its timing processes, and
# two runs side by side came within 2 GB of the machine's 47 GB and were once killed for memory. Both products'
# layouts are therefore built side by side first, and the seven runs then go one at a time in one lane, while
# the project's own checks run in a second lane beside them. A sampler logs the memory in use, and the run ends
# with its time and peak.
GRADES          := 800 850 800b 800c
SIGNOFF_THREADS ?= 8
CHECK_THREADS   ?= 3
SIGNOFF_RUNS    := 770 800 850 800b 800c l16 l16_800

signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED)
	@python3 scripts/memory_log.py $(BUILD)/signoff/memory.csv & logger=$$!; began=$$(date +%s); \
	$(MAKE) -j 2 signoff-layouts-block signoff-layouts-l16 && $(MAKE) -j 2 signoff-lane-runs signoff-lane-checks; \
	status=$$?; \
	kill $$logger; wait $$logger 2> /dev/null; \
	echo "signoff: exit $$status after $$(( ($$(date +%s) - began) / 60 )) min"; \
	python3 scripts/memory_log.py $(BUILD)/signoff/memory.csv --summary; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi; \
	exit $$status

release-layouts: final views picture eco views-800 eco-850 views-850 eco-800b views-800b eco-800c views-800c
release-layouts-l16: final-l16 views-l16 eco-l16 views-l16-800 picture-l16

signoff-770:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(TOP)
signoff-%:
	signoff run signoff/$(TOP)_$*.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$(TOP)_$*

# Each lane's steps run one at a time (-j 1), since a stage's report target follows its layout only by order
# and not by a prerequisite. A failed step is listed and the lane goes on, so that one failure leaves the other
# runs' verdicts. A failed layout build is listed too, and its runs then fail on their own.
SIGNOFF_FAILED := $(BUILD)/signoff/failed
lane_step = $(MAKE) -j 1 $(1) || echo "$(1)" >> $(SIGNOFF_FAILED)

signoff-layouts-block:
	$(call lane_step,release-layouts)
signoff-layouts-l16:
	$(call lane_step,release-layouts-l16)
signoff-lane-runs:
	for run in $(SIGNOFF_RUNS); do $(call lane_step,signoff-$$run); done
signoff-lane-checks:
	$(call lane_step,THREADS=$(CHECK_THREADS) own-checks)
	$(call lane_step,THREADS=$(CHECK_THREADS) own-checks-l16)

own-checks: floorplan-check floorplan-check-fault clock-check clock-check-850 vt-check scan-check xcheck eco-rounds leakage-report leakage-report-850 \
            unchanged-800 unchanged-850 unchanged-fault \
            eco-report-800b unchanged-800b clock-check-800b scan-check-800b chain-cut-check-800b xcheck-800b \
            faults-800b spare-report spare-report-grades spare-report-fault eco-report-fault \
            eco-report-800c clock-check-800c scan-check-800c xcheck-800c check-faults-800c faults-800c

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
	python3 scripts/spare_report.py $(B8_LAYOUT)/$(TOP).def --reference $(FINAL_DEF)

# The report has to refuse a moved spare, a spare of another master, an unused spare off its tie net, a spare on
# a scan chain and a cell too far from every cluster (exit 1).
spare-report-fault:
	python3 scripts/spare_report.py tests/cases/spare_report/good.def --reference tests/cases/spare_report/good.def
	@for case in moved swapped untied chained far; do \
	  python3 scripts/spare_report.py tests/cases/spare_report/$$case.def --reference tests/cases/spare_report/good.def \
	    > $(BUILD)/spare_report_$$case.txt; status=$$?; grep '^FAIL' $(BUILD)/spare_report_$$case.txt; \
	  test $$status = 1 || { echo "spare-report-fault: $$case gave exit $$status, not 1"; exit 1; }; \
	done

# UNCHANGED LAYOUT
# Outline, pins, macros and special nets of each grade against the 770 MHz layout that its [frozen] table starts
# from, and of revision 800b against the routed 800 MHz layout.
unchanged-800:
	python3 scripts/check_unchanged.py $(FINAL_DEF) $(ECO_BUILD)/final/$(TOP).def

unchanged-850:
	python3 scripts/check_unchanged.py $(FINAL_DEF) $(ECO850_BUILD)/final/$(TOP).def

unchanged-800b:
	python3 scripts/check_unchanged.py $(BUILD)/eco/final/$(TOP).def $(BUILD)/eco800b/layout/$(TOP).def

# The comparison has to pass a copy with its grid segments in another order, and refuse a macro moved by 1.08 um
# and an M8 strap of VDD moved by as much (exit 1).
UNCHANGED_CASES := tests/cases/unchanged

unchanged-fault:
	python3 scripts/check_unchanged.py $(UNCHANGED_CASES)/good.def $(UNCHANGED_CASES)/good.def
	python3 scripts/check_unchanged.py $(UNCHANGED_CASES)/good.def $(UNCHANGED_CASES)/reordered.def
	@for case in moved strap; do \
	  python3 scripts/check_unchanged.py $(UNCHANGED_CASES)/good.def $(UNCHANGED_CASES)/$$case.def \
	    > $(BUILD)/unchanged_$$case.txt; status=$$?; grep '^FAIL' $(BUILD)/unchanged_$$case.txt; \
	  test $$status = 1 || { echo "unchanged-fault: $$case gave exit $$status, not 1"; exit 1; }; \
	done
	@grep -q '^FAIL macro u_state.u_mem.u_macro is .* ( 14160 32400 ) S, not .* ( 14160 31320 ) S$$' \
	  $(BUILD)/unchanged_moved.txt || { echo "unchanged-fault: the moved macro was not named"; exit 1; }
	@grep -q '^FAIL special net VDD lost ROUTED M8 1600 + SHAPE STRIPE ( 2160 43460 ) ( 57840 43460 )$$' \
	  $(BUILD)/unchanged_strap.txt || { echo "unchanged-fault: the moved strap was not named"; exit 1; }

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
	git diff --exit-code $(foreach grade,$(GRADES) $(L16_CONFIGS),signoff/$(TOP)_$(grade).toml designs/$(TOP)_$(grade).json)

early: $(BUILD)/place/3_gpl.def
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/place/3_gpl.def

FLOORPLAN_DEF ?= $(BUILD)/pdn/pdn.def
PLACED_DEF    ?= $(BUILD)/place/3_gpl.def

floorplan-check:
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) $(PLACED_DEF) --settings flow/settings.tcl --design $(DESIGN)

# The block's layout, held to the 16-level derivative's description, must fail on its ladder macros (exit 1).
floorplan-check-fault:
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF) $(PLACED_DEF) --settings flow/settings.tcl \
	  --design tests/cases/floorplan/levels_16.json > $(BUILD)/floorplan_check_fault.txt; status=$$?; \
	  grep '^FAIL' $(BUILD)/floorplan_check_fault.txt; \
	  test $$status = 1 || { echo "floorplan-check-fault: exit $$status, not 1"; exit 1; }; \
	  grep -q '^FAIL 6 ladder macros, not 8 for LEVELS 16$$' $(BUILD)/floorplan_check_fault.txt \
	    || { echo "floorplan-check-fault: the ladder macros were not found short"; exit 1; }

check: lint lock xcheck

# CONTINUOUS INTEGRATION
# Each step passes or fails on its own, and a step whose target does not exist fails. Each group of CI_SIDE (steps
# joined by +) runs in a lane of its own, one step after another, beside one lane of all other steps in the order
# of CI_STEPS. Each step writes build/ci/STEP.log, printed whole when the step ends and followed by its verdict and
# wall time (PASS lint 5 s), which build/ci/results keeps; a step that leaves no line fails. Threads are pinned
# for each step (THREADS, and the bench runner's build jobs and runs side by side): 4 for ci-bench, whose mutants
# keep about 3 busy, 3 for the derivative's bench and for its step faults, 4 for ci-early, whose two audits wait
# for each other below 4, and CI_THREADS for the others: 12 cores at the start, fewer as the lanes end.
CI_STEPS := lint lock configs ci-bench ci-bench-l16 step-faults-l16 xcheck lint-800b bench-800b lint-800c bench-800c place-ci ci-early \
            eq-place floorplan-check floorplan-check-fault unchanged-fault synth-l16
CI_RESULTS := $(BUILD)/ci/results
CI_SIDE := ci-bench ci-bench-l16+lint-800c+bench-800c step-faults-l16+lint-800b+bench-800b
CI_THREADS := 2
CI_THREADS_ci-bench := 4
CI_THREADS_ci-bench-l16 := 3
CI_THREADS_step-faults-l16 := 3
CI_THREADS_ci-early := 4
ci_space := $(subst ,, )
ci_comma := ,
ci_lane = $(subst $(ci_space),$(ci_comma),$(foreach step,$(1),$(step):$(or $(CI_THREADS_$(step)),$(CI_THREADS))))
CI_LANES = $(foreach group,$(CI_SIDE),$(call ci_lane,$(subst +, ,$(group)))) \
           $(call ci_lane,$(filter-out $(subst +, ,$(CI_SIDE)),$(CI_STEPS)))

ci-bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_bench

ci-early:
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early

# The derivative's lock, design and bench; its mutants and coverage run in its sign-off alone, since they would
# double CI's time.
ci-bench-l16:
	signoff run signoff/$(TOP)_l16.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_bench_l16

# The derivative's synthesis has LEVELS/2 ladder macros, and the block's netlist held to it fails.
synth-l16: $(BUILD)/synth/$(TOP).v
	$(L16_MAKE) synth
	python3 scripts/macro_count.py $(BUILD)/l16/synth/$(TOP).v --design designs/$(TOP)_l16.json
	python3 scripts/macro_count.py $(BUILD)/synth/$(TOP).v --design designs/$(TOP)_l16.json \
	  > $(BUILD)/macro_count_fault.txt; status=$$?; grep '^FAIL' $(BUILD)/macro_count_fault.txt; \
	  test $$status = 1 || { echo "synth-l16: the block's netlist gave exit $$status, not 1"; exit 1; }

ci:
	@mkdir -p $(dir $(CI_RESULTS)) && rm -f $(CI_RESULTS) $(dir $(CI_RESULTS))*.log && touch $(CI_RESULTS)
	@began=$$(date +%s); \
	lane() { \
	  local item step threads start result; \
	  for item in $$1; do \
	    step=$${item%:*}; threads=$${item##*:}; start=$$(date +%s); \
	    if BENCH_BUILD_JOBS=$$threads BENCH_JOBS=$$threads $(MAKE) --no-print-directory THREADS=$$threads $$step \
	         > $(dir $(CI_RESULTS))$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    { flock 9 || true; \
	      echo "=== $$step (threads $$threads)"; cat $(dir $(CI_RESULTS))$$step.log; \
	      echo "$$result $$step $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS); \
	    } 9> $(dir $(CI_RESULTS)).print; \
	  done; \
	}; \
	for steps in $(CI_LANES); do IFS=, lane "$$steps" & done; wait; \
	echo "=== step times"; \
	for step in $(CI_STEPS); do \
	  line=$$(awk -v step=$$step '$$2 == step' $(CI_RESULTS)); \
	  [ -n "$$line" ] || { line="FAIL $$step left no result"; echo "$$line" >> $(CI_RESULTS); }; \
	  echo "  $$line"; \
	done; \
	echo "ci: $$(( $$(date +%s) - began )) s in all"
	@! grep -q '^FAIL' $(CI_RESULTS)

# 16-LEVEL DERIVATIVE
# The same RTL at the LEVELS of its design description, built in $(BUILD)/l16 by the recipes above. Its 800 MHz
# grade is one timing ECO round on its routed 770 MHz layout, with the block's rules (tools/eco.mk).
L16_BUILD   := $(BUILD)/l16
L16_DESIGN  := designs/$(TOP)_l16.json
L16_CONFIGS := l16 l16_800
L16_MAKE     = $(MAKE) --no-print-directory BUILD=$(L16_BUILD) DESIGN=$(L16_DESIGN)

.PHONY: final-l16 eco-l16 views-l16 views-l16-800 picture-l16 own-checks-l16 floorplan-check-l16 clock-check-l16 \
        clock-check-l16-800 vt-check-l16 spare-report-l16 eco-report-l16 scan-check-l16 xcheck-l16 step-faults-l16 \
        step-faults-l16-fault unchanged-l16-800

final-l16:
	$(L16_MAKE) final

eco-l16:
	$(L16_MAKE) ECO_MAX_ROUNDS=1 eco

views-l16:
	$(L16_MAKE) views-770

views-l16-800:
	$(L16_MAKE) views-800

picture-l16:
	python3 scripts/floorplan_picture.py $(L16_BUILD)/recover/$(TOP).def doc/layout_l16.png

# CHECKS OF THE DERIVATIVE
own-checks-l16: floorplan-check-l16 clock-check-l16 clock-check-l16-800 vt-check-l16 spare-report-l16 eco-report-l16 \
                scan-check-l16 xcheck-l16 step-faults-l16 step-faults-l16-fault unchanged-l16-800

# BENCH STEPS AGAINST PLANTED FAULTS
# Each fault in tests/faults_l16 must fail the run and the step that its table names, at 16 levels, and the clean
# RTL must pass those runs. The second target holds the check to a fault that the named run misses.
step-faults-l16:
	python3 scripts/run_step_faults.py --design $(L16_DESIGN) --cases tests/faults_l16/cases.txt \
	  --faults tests/faults_l16 --out $(BUILD)/step_faults_l16 --jobs $(THREADS)

step-faults-l16-fault:
	python3 scripts/run_step_faults.py --design $(L16_DESIGN) --cases tests/cases/step_faults/missed.txt \
	  --faults tests/faults_l16 --out $(BUILD)/step_faults_l16_fault --jobs $(THREADS) \
	  > $(BUILD)/step_faults_l16_fault.txt; status=$$?; cat $(BUILD)/step_faults_l16_fault.txt; \
	  test $$status = 1 || { echo "step-faults-l16-fault: exit $$status, not 1"; exit 1; }; \
	  grep -q '^FAIL clear_all_literal +test=ladder: BENCH PASS$$' $(BUILD)/step_faults_l16_fault.txt \
	    || { echo "step-faults-l16-fault: the missed fault was not reported"; exit 1; }

floorplan-check-l16:
	python3 scripts/check_floorplan.py $(L16_BUILD)/pdn/pdn.def $(L16_BUILD)/place/3_gpl.def --settings flow/settings.tcl \
	  --design $(L16_DESIGN)

clock-check-l16:
	$(L16_MAKE) clock-check

# The round keeps the tree, so its report should match the 770 MHz one.
clock-check-l16-800:
	$(L16_MAKE) clock-check FINAL_DEF=$(L16_BUILD)/eco/final/$(TOP).def FINAL_SPEF=$(L16_BUILD)/eco/final/$(TOP).spef

vt-check-l16:
	$(L16_MAKE) vt-check

# Outline, pins, macros and special nets of the 800 MHz round against the 770 MHz layout.
unchanged-l16-800:
	python3 scripts/check_unchanged.py $(L16_BUILD)/recover/$(TOP).def $(L16_BUILD)/eco/final/$(TOP).def

# The 770 MHz layout on its own, and the 800 MHz layout against it.
spare-report-l16:
	$(L16_MAKE) spare-report
	$(L16_MAKE) spare-report SPARE_DEF=$(L16_BUILD)/eco/final/$(TOP).def

eco-report-l16:
	$(L16_MAKE) eco-report

# Both netlists: the 770 MHz layout's and the 800 MHz round's, whose chains must still shift after resizing.
scan-check-l16:
	$(L16_MAKE) scan-check
	$(L16_MAKE) scan-check SCAN_NETLIST=$(L16_BUILD)/eco/final/$(TOP).v SCAN_CHECK_DIR=$(L16_BUILD)/scan_check_800

# Four-state reset of the RTL at its LEVELS and of both netlists, with their chains.
xcheck-l16: scan-check-l16
	$(L16_MAKE) xcheck
	for layout in scan_check scan_check_800; do \
	  XCHECK_DESIGN=$(L16_DESIGN) XCHECK_PLUSARGS=+netlist XCHECK_OUT=$(L16_BUILD)/xcheck_$$layout tools/xcheck.sh \
	    $(abspath rtl/tob_pkg.sv) $(abspath $(L16_BUILD))/$$layout/cells.v $(abspath $(wildcard tb/ICG*.v)) \
	    $(abspath $(L16_BUILD))/$$layout/netlist.v || exit 1; \
	done
