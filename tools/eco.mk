# ECO ROUNDS
# Each faster grade is made by timing ECO rounds (laypnr) on the routed layout of the grade before it: 800 MHz
# on the 770 MHz layout, 850 MHz on the 800 MHz one. Every round's budget of changed cells counts from the
# frozen 770 MHz layout, and every round is proved equal to its netlist and to the RTL.
ECO_FROZEN_DEF     ?= $(FINAL_DEF)
ECO_FROZEN_NETLIST ?= $(FINAL_NETLIST)
ECO_MAX_ROUNDS     ?= 4
ECO_ROUNDS         := $(shell seq 1 $(ECO_MAX_ROUNDS))

ifndef eq_run
$(error tools/eco.mk uses the equivalence jobs of tools/eq.mk, which must be included first)
endif

.PHONY: eco eco-850 eco-report eco-report-850 eco-report-fault eco-rounds clock-check-850 leakage-report-850 path-classes

# START
# Round 0 is the layout that the grade starts from, linked in so that round N always reads round N-1.
# eco_start: folder, database, SPEF, DEF
define eco_start
$(1)/eco_0/eco_0.odb: $(2) $(3) $(4)
	mkdir -p $(1)/eco_0
	ln -sfn $$(realpath $(3)) $(1)/eco_0/$(TOP).spef
	ln -sfn $$(realpath $(4)) $(1)/eco_0/$(TOP).def
	ln -sfn $$(realpath $(4:.def=.v)) $(1)/eco_0/$(TOP).v
	ln -sfn $$(realpath $(2)) $$@
endef

# ROUND
# eco_round: folder, round, previous round, clk period in ps, equivalence folder prefix
define eco_round
$(1)/eco_$(2)/eco_$(2).odb: $(1)/eco_$(3)/eco_$(3).odb flow/eco.tcl scripts/eco_report.py $(FLOW_COMMON)
	mkdir -p $(1)/eco_$(2)
	budget=$$$$(python3 scripts/eco_report.py --remaining $(ECO_FROZEN_DEF) $(1)/eco_$(3)/$(TOP).def) \
	  && CLK_PERIOD_PS=$(4) ECO_ROUND=$(2) ECO_TOUCH_BUDGET=$$$$budget FLOW_BUILD=$(1) \
	  FLOW_THREADS=$(THREADS) $(LAYPNR) -exit flow/eco.tcl > $(1)/eco_$(2)/eco.log 2>&1 || { tail -40 $(1)/eco_$(2)/eco.log; exit 1; }
	grep '^eco:' $(1)/eco_$(2)/eco.log
	python3 scripts/eco_report.py $(ECO_FROZEN_DEF) $(1)/eco_$(2)/$(TOP).def > $(1)/eco_$(2)/changes.txt \
	  || { cat $(1)/eco_$(2)/changes.txt; exit 1; }
	cat $(1)/eco_$(2)/changes.txt

$(1)/eco_$(2)/$(TOP).v $(1)/eco_$(2)/$(TOP).def: $(1)/eco_$(2)/eco_$(2).odb ;

$(eval $(call eco_eq_frozen,$(5)_$(2)_frozen,$(1)/eco_$(2)/$(TOP).v))
$(eval $(call eq_stage,$(5)_$(2)_rtl,$(1)/eco_$(2)/$(TOP).v,$(1)/eco_$(2)/$(TOP).v))
$(1)/eco_$(2)/proved: $(EQ_ROOT)/$(5)_$(2)_frozen/pass $(EQ_ROOT)/$(5)_$(2)_rtl/pass
	touch $$@
endef

# EQUIVALENCE WITH THE FROZEN NETLIST
# Register by register with scan in place.
# eco_eq_frozen: folder, netlist
define eco_eq_frozen
$(EQ_ROOT)/$(1)/pass: $(2) $(ECO_FROZEN_NETLIST)
	rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in
	cp $(ECO_FROZEN_NETLIST) $(EQ_ROOT)/$(1)/in/frozen.v
	cp $(2) $(EQ_ROOT)/$(1)/in/eco.v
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
	  "report_json: report.json" > $(EQ_ROOT)/$(1)/job.yaml
	$(call eq_run,$(1),0)
	touch $$@
endef

# GRADE
# Rounds run until setup and hold are met or no budget is left; the last one becomes the grade's layout, which
# is then proved, streamed to GDS and reported.
# eco_grade: target, folder, start database, start SPEF, start DEF, clk period in ps, equivalence prefix
define eco_grade
$(call eco_start,$(2),$(3),$(4),$(5))
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(2),$(round),$(shell echo $$(($(round) - 1))),$(6),$(7))))

$(1):
	@for round in $(ECO_ROUNDS); do \
	  $$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(2)/eco_$$$$round/proved || exit 1; \
	  ln -sfn eco_$$$$round $(2)/final; \
	  ln -sfn eco_$$$$round.odb $(2)/eco_$$$$round/layout.odb; \
	  grep -Eq '^eco: round [0-9]+ setup [0-9.]+ ps tns [-0-9.]+ ps hold [0-9.]+ ps' $(2)/eco_$$$$round/eco.log && break; \
	  test "$$$$(python3 scripts/eco_report.py --remaining $(ECO_FROZEN_DEF) $(2)/eco_$$$$round/$(TOP).def)" -gt 0 || break; \
	done
	$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) $(2)/final/$(TOP).gds $(1:eco%=eco-report%)

$(2)/final/$(TOP).gds: $(2)/final/$(TOP).def flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) \
	  -rd def_file=$(2)/final/$(TOP).def -rd out=$$@ > $(2)/final/gds.log 2>&1 || { tail -20 $(2)/final/gds.log; exit 1; }

$(1:eco%=eco-report%):
	python3 scripts/eco_report.py $(ECO_FROZEN_DEF) $(2)/final/$(TOP).def
endef

ECO_BUILD    ?= $(BUILD)/eco
ECO850_BUILD ?= $(BUILD)/eco850
$(eval $(call eco_grade,eco,$(ECO_BUILD),$(FINAL_ODB),$(FINAL_SPEF),$(FINAL_DEF),1250,eco))
$(eval $(call eco_grade,eco-850,$(ECO850_BUILD),$(ECO_BUILD)/final/layout.odb,$(ECO_BUILD)/final/$(TOP).spef,$(ECO_BUILD)/final/$(TOP).def,1176,eco850))

# The report has to refuse a layout that changed too many cells, one over the SLVT share, and one whose spares
# moved, changed master or were rewired without being named as used (exit 1).
eco-report-fault:
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/too_many.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/slvt.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/eco_report/frozen.def tests/cases/eco_report/within.def
	python3 scripts/eco_report.py tests/cases/spare_report/good.def tests/cases/spare_report/moved.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/spare_report/good.def tests/cases/spare_report/swapped.def; test $$? = 1
	python3 scripts/eco_report.py tests/cases/spare_report/good.def tests/cases/spare_report/untied.def; test $$? = 1
	python3 scripts/eco_report.py --used-spares spare_00_00_ao22 tests/cases/spare_report/good.def \
	  tests/cases/spare_report/untied.def

# HAND-OFF VIEWS
$(eval $(call rev_views,800,$(ECO_BUILD)/final/layout.odb,$(ECO_BUILD)/final/$(TOP).def,$(ECO_BUILD)/final/$(TOP).spef,$(ECO_BUILD)/final/$(TOP).v,$(ECO_BUILD)/final/$(TOP).gds,1250))
$(eval $(call rev_views,850,$(ECO850_BUILD)/final/layout.odb,$(ECO850_BUILD)/final/$(TOP).def,$(ECO850_BUILD)/final/$(TOP).spef,$(ECO850_BUILD)/final/$(TOP).v,$(ECO850_BUILD)/final/$(TOP).gds,1176))

# ROUND REPORTS
# Every round of both grades against the frozen layout: cells added, moved and resized, and the SLVT share.
eco-rounds:
	@status=0; for def in $(sort $(wildcard $(ECO_BUILD)/eco_[1-9]*/$(TOP).def $(ECO850_BUILD)/eco_[1-9]*/$(TOP).def)); do \
	  echo "== $$def"; python3 scripts/eco_report.py $(ECO_FROZEN_DEF) $$def || status=1; \
	done; test -n "$(wildcard $(ECO850_BUILD)/eco_1/$(TOP).def)" || { echo "eco-rounds: no 850 MHz round"; status=1; }; exit $$status

# CLOCK TREE OF THE 850 MHZ GRADE
# The rounds keep the tree, so its report should match the 770 MHz one.
clock-check-850:
	CLOCK_DESIGN=$(ECO850_BUILD)/final/$(TOP).def CLOCK_SPEF=$(ECO850_BUILD)/final/$(TOP).spef $(LAYPNR) -exit scripts/clock_report.tcl

# LEAKAGE OF THE 850 MHZ GRADE
leakage-report-850:
	LEAKAGE_DEF=$(ECO850_BUILD)/final/$(TOP).def $(OPENROAD) -no_init -exit scripts/leakage_report.tcl

# FAILING PATHS BY CLASS
# make path-classes CLASS_DB=... CLASS_SPEF=... CLASS_CORNER=slow|fast CLK_PERIOD_PS=... CLASS_OUT=...
path-classes:
	test -n "$(CLASS_DB)" -a -n "$(CLASS_SPEF)" -a -n "$(CLASS_CORNER)" -a -n "$(CLK_PERIOD_PS)" -a -n "$(CLASS_OUT)"
	CLK_PERIOD_PS=$(CLK_PERIOD_PS) CLASS_CORNER=$(CLASS_CORNER) FLOW_DB=$(CLASS_DB) CLASS_SPEF=$(CLASS_SPEF) \
	  CLASS_OUT=$(CLASS_OUT) FLOW_THREADS=$(THREADS) $(LAYPNR) -exit scripts/path_classes.tcl
