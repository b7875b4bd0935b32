# EQUIVALENCE
# The reference is the RTL without its scan outputs. Each netlist is compared in a folder of its own, resolved
# past the build link, with copies of its inputs one folder below, scan_en held at 0 and scan_out cut off a copy.
EQ_ROOT     = $(realpath $(BUILD))/eq
EQ_BUDGET  ?= 300
EQ_FAULT_AT ?= u_regport.reg_rdata[5]

eq_space := $(subst ,, )
eq_comma := ,
EQ_LIB_LIST = $(subst $(eq_space),$(eq_comma) ,$(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),'$(lib)'))

.PHONY: eq eq-synth eq-place eq-route eq-fault eq-previous

# REFERENCE
# golden_x: dont_care is safe only while the reference's x come from the reads past the end that
# tools/eq_open_values.txt lists, so any other x, z or undriven net stops the check.
$(EQ_ROOT)/ref/ref.v: $(RTL_FILES) tools/eq_open_values.txt $(DEFINES_STAMP)
	rm -rf $(EQ_ROOT)/ref && mkdir -p $(EQ_ROOT)/ref
	$(GATESYN) ref --top $(TOP) $(foreach define,$(DEFINES),-D $(define)) \
	  $(foreach lib,$(EQ_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_ROOT)/ref/findings.txt -o $(EQ_ROOT)/ref/ref.v.tmp $(RTL_FILES) > $(EQ_ROOT)/ref/ref.log 2>&1 \
	  || { tail -20 $(EQ_ROOT)/ref/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case) |can pass the end' $(EQ_ROOT)/ref/findings.txt \
	  | sed -E 's/^warning ([^:]+):[0-9]+: this read of ([^ ]+) can pass the end.*/read past the end: \1 \2/' \
	  | sort > $(EQ_ROOT)/ref/open_values.txt
	diff tools/eq_open_values.txt $(EQ_ROOT)/ref/open_values.txt \
	  || { echo "eq: the reference's open values differ from tools/eq_open_values.txt"; exit 1; }
	mv $(EQ_ROOT)/ref/ref.v.tmp.boxes $(EQ_ROOT)/ref/ref.v.boxes
	mv $(EQ_ROOT)/ref/ref.v.tmp $(EQ_ROOT)/ref/ref.v

# JOB
# Registers are free under mode replace, so the twins that set_keep_registers leaves (u_ingress.s2 and
# lad_ev_row) need no pairing. The synthesis stages guide the search, which had no answer after nearly
# 5 minutes without them.
# eq_job: folder, netlist
define eq_job
	rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in
	cp $(EQ_ROOT)/ref/ref.v $(EQ_ROOT)/ref/ref.v.boxes $(EQ_ROOT)/$(1)/in/
	python3 tools/cut_scan_out.py $(2) $(EQ_ROOT)/$(1)/in/net.v
	cp -r $(realpath $(BUILD))/synth/stages $(EQ_ROOT)/$(1)/in/stages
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
	  "report_json: report.json" > $(EQ_ROOT)/$(1)/job.yaml
endef

# eq_run: folder, exit code that passes
define eq_run
	cd $(EQ_ROOT)/$(1) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$$$? > exit_code; }
	grep -E 'Verdict|diagnosis' $(EQ_ROOT)/$(1)/eqcheck.log | cut -c 1-400 | tail -12
	test "$$$$(cat $(EQ_ROOT)/$(1)/exit_code)" = $(2) \
	  || { echo "eq: $(1) ended with exit code $$$$(cat $(EQ_ROOT)/$(1)/exit_code), not $(2)"; exit 1; }
endef

define eq_stage
$(EQ_ROOT)/$(1)/pass: $(2) $(BUILD)/synth/$(TOP).v $(EQ_ROOT)/ref/ref.v tools/cut_scan_out.py
	$(call eq_job,$(1),$(3))
	$(call eq_run,$(1),0)
	touch $$@
endef

$(eval $(call eq_stage,synth,$(BUILD)/synth/$(TOP).v,$(BUILD)/synth/$(TOP).v))
$(eval $(call eq_stage,place,$(BUILD)/place/3_gpl.def,$(BUILD)/place/3_gpl.v))
$(eval $(call eq_stage,route,$(FINAL_ODB),$(FINAL_NETLIST)))

eq-synth: $(EQ_ROOT)/synth/pass
eq-place: $(EQ_ROOT)/place/pass
eq-route: $(EQ_ROOT)/route/pass
eq: eq-synth eq-place

# FAULT
# The synthesized netlist with the gate before one register's data pin turned into its complement has to be
# found unequal (exit 1), which shows that the job above can fail.
define eq_fault
eq-fault: $(BUILD)/synth/$(TOP).v $(EQ_ROOT)/ref/ref.v tools/cut_scan_out.py tools/swap_gate.py
	$(call eq_job,fault,$(BUILD)/synth/$(TOP).v)
	python3 tools/swap_gate.py $(EQ_ROOT)/fault/in/net.v $(EQ_ROOT)/fault/in/net.v '$(EQ_FAULT_AT)'
	$(call eq_run,fault,1)
endef

$(eval $(call eq_fault))

# AGAINST AN EARLIER SYNTHESIS
# make eq-previous PREVIOUS_NETLIST=... proves this synthesis equal to an earlier one register by register, for
# an RTL change that must not change function (the revision cells of release 1.5 against release 1.4).
# eq-previous-800b and eq-previous-800c do the same for the syntheses of the patched revisions.
# eq_previous: target, netlist, folder
define eq_previous
$(1): $(2)
	test -f "$(PREVIOUS_NETLIST)" || { echo "$(1): PREVIOUS_NETLIST names no file"; exit 1; }
	rm -rf $(EQ_ROOT)/$(3) && mkdir -p $(EQ_ROOT)/$(3)/in
	cp $(PREVIOUS_NETLIST) $(EQ_ROOT)/$(3)/in/previous.v
	cp $(2) $(EQ_ROOT)/$(3)/in/current.v
	printf '%s\n' \
	  "input_paths: ['in/previous.v', 'in/current.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(EQ_LIB_LIST)]" \
	  "registers: paired" \
	  "clock: [clk, cfg_clk]" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQ_BUDGET)" \
	  "report_json: report.json" > $(EQ_ROOT)/$(3)/job.yaml
	$(call eq_run,$(3),0)
endef

$(eval $(call eq_previous,eq-previous,$(BUILD)/synth/$(TOP).v,previous))
