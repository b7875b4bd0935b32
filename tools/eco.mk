# ECO ROUNDS
# The 800 MHz stepping is made by timing ECO rounds (laypnr) on the routed 770 MHz layout.
ECO_BUILD         ?= $(BUILD)/eco
ECO_START         ?= $(FINAL_ODB)
ECO_START_SPEF    ?= $(FINAL_SPEF)
ECO_FROZEN_DEF    ?= $(FINAL_DEF)
ECO_FROZEN_NETLIST ?= $(FINAL_NETLIST)
ECO_PERIOD_PS     ?= 1250
ECO_MAX_ROUNDS    ?= 4
ECO_ROUNDS        := $(shell seq 1 $(ECO_MAX_ROUNDS))
ECO_FINAL          = $(ECO_BUILD)/final

ifndef eq_run
$(error tools/eco.mk uses the equivalence jobs of tools/eq.mk, which must be included first)
endif

.PHONY: eco eco-eq eco-eq-frozen eco-eq-rtl eco-gds eco-report eco-report-fault $(addprefix eco-,$(ECO_ROUNDS))

# FROZEN START
# Round 0 is the frozen layout itself, linked in so that round N always reads round N-1.
$(ECO_BUILD)/eco_0/eco_0.odb: $(ECO_START) $(ECO_START_SPEF) $(ECO_FROZEN_DEF)
	mkdir -p $(ECO_BUILD)/eco_0
	ln -sfn $(realpath $(ECO_START_SPEF)) $(ECO_BUILD)/eco_0/$(TOP).spef
	ln -sfn $(realpath $(ECO_FROZEN_DEF)) $(ECO_BUILD)/eco_0/$(TOP).def
	ln -sfn $(realpath $(ECO_START)) $@

# ROUND
# Each round may change what is left of the budget of 4% of the frozen cells, counted over all rounds.
# eco_round: round, previous round
define eco_round
$(ECO_BUILD)/eco_$(1)/eco_$(1).odb: $(ECO_BUILD)/eco_$(2)/eco_$(2).odb flow/eco.tcl scripts/eco_report.py $(FLOW_COMMON)
	mkdir -p $(ECO_BUILD)/eco_$(1)
	budget=$$$$(python3 scripts/eco_report.py --remaining $(ECO_FROZEN_DEF) $(ECO_BUILD)/eco_$(2)/$(TOP).def) \
	  && CLK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_ROUND=$(1) ECO_TOUCH_BUDGET=$$$$budget FLOW_BUILD=$(ECO_BUILD) \
	  FLOW_THREADS=$(THREADS) $(LAYPNR) -exit flow/eco.tcl > $(ECO_BUILD)/eco_$(1)/eco.log 2>&1 || { tail -40 $(ECO_BUILD)/eco_$(1)/eco.log; exit 1; }
	grep '^eco:' $(ECO_BUILD)/eco_$(1)/eco.log
	python3 scripts/eco_report.py $(ECO_FROZEN_DEF) $(ECO_BUILD)/eco_$(1)/$(TOP).def > $(ECO_BUILD)/eco_$(1)/changes.txt \
	  || { cat $(ECO_BUILD)/eco_$(1)/changes.txt; exit 1; }
	cat $(ECO_BUILD)/eco_$(1)/changes.txt

eco-$(1): $(ECO_BUILD)/eco_$(1)/eco_$(1).odb
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(shell echo $$(($(round) - 1))))))

# Rounds run until setup and hold are met or no budget is left; the last one becomes the final layout.
eco:
	@for round in $(ECO_ROUNDS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-$$round || exit 1; \
	  ln -sfn eco_$$round $(ECO_FINAL); \
	  ln -sfn eco_$$round.odb $(ECO_BUILD)/eco_$$round/layout.odb; \
	  grep -Eq '^eco: round [0-9]+ setup [0-9.]+ ps tns [-0-9.]+ ps hold [0-9.]+ ps' $(ECO_BUILD)/eco_$$round/eco.log && break; \
	  test "$$(python3 scripts/eco_report.py --remaining $(ECO_FROZEN_DEF) $(ECO_BUILD)/eco_$$round/$(TOP).def)" -gt 0 || break; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-eq eco-gds eco-report

# EQUIVALENCE
# The final netlist against the frozen one, register by register with scan in place, and against the RTL
# as the other netlists are.
define eco_eq_frozen
$(EQ_ROOT)/eco_frozen/pass: $(ECO_FINAL)/$(TOP).v $(ECO_FROZEN_NETLIST)
	rm -rf $(EQ_ROOT)/eco_frozen && mkdir -p $(EQ_ROOT)/eco_frozen/in
	cp $(ECO_FROZEN_NETLIST) $(EQ_ROOT)/eco_frozen/in/frozen.v
	cp $(ECO_FINAL)/$(TOP).v $(EQ_ROOT)/eco_frozen/in/eco.v
	printf '%s\n' \
	  "input_paths: ['in/frozen.v', 'in/eco.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQ_LIB_LIST)]" \
	  "registers: paired" \
	  "clock: [clk, cfg_clk]" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: report.json" > $(EQ_ROOT)/eco_frozen/job.yaml
	$(call eq_run,eco_frozen,0)
	touch $$@
endef

$(eval $(call eco_eq_frozen))
$(eval $(call eq_stage,eco_rtl,$(ECO_FINAL)/$(TOP).v,$(ECO_FINAL)/$(TOP).v))

eco-eq-frozen: $(EQ_ROOT)/eco_frozen/pass
eco-eq-rtl: $(EQ_ROOT)/eco_rtl/pass
eco-eq: eco-eq-frozen eco-eq-rtl

# GDS MERGE
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(ECO_FINAL)/$(TOP).def -rd out=$@ > $(ECO_FINAL)/gds.log 2>&1 || { tail -20 $(ECO_FINAL)/gds.log; exit 1; }
eco-gds: $(ECO_FINAL)/$(TOP).gds

# CHANGE REPORT
eco-report:
	python3 scripts/eco_report.py $(ECO_FROZEN_DEF) $(ECO_FINAL)/$(TOP).def

# The report has to refuse a layout that changed too many cells and one over the SLVT share (exit 1).
eco-report-fault:
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/too_many.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/slvt.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/within.def

# HAND-OFF VIEWS
$(eval $(call rev_views,800,$(ECO_FINAL)/layout.odb,$(ECO_FINAL)/$(TOP).def,$(ECO_FINAL)/$(TOP).spef,$(ECO_FINAL)/$(TOP).v,$(ECO_FINAL)/$(TOP).gds,1250))
