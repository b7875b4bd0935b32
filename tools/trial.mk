# FLOORPLAN TRIAL OF THE 16-LEVEL DERIVATIVE
# Square core (S): the derivative's own placement. Wide core (W): the same area at the 1.2 aspect limit, with the
# ladder row's west end 32.72 um from the core's west edge, placed by laypnr from the same netlist in a copy of
# the layout scripts (scripts/trial_copy.py). scripts/floorplan_trial.tcl reports both after placement.
TRIAL_BUILD  := $(BUILD)/l16_trial
TRIAL_LEVELS := 16
TRIAL_WIDE   := 269.46 224.64
TRIAL_STAGES := floorplan macros pins pdn scan place

.PHONY: floorplan-trial-l16

floorplan-trial-l16:
	$(MAKE) --no-print-directory BUILD=$(BUILD)/l16 DESIGN=designs/$(TOP)_l16.json place
	rm -rf $(TRIAL_BUILD) && mkdir -p $(TRIAL_BUILD)/S $(TRIAL_BUILD)/W/build/synth
	python3 scripts/trial_copy.py $(TRIAL_BUILD)/W/src --levels $(TRIAL_LEVELS) --core $(TRIAL_WIDE) --row-west 32.72
	ln -s $(realpath $(BUILD))/l16/synth/$(TOP).v $(TRIAL_BUILD)/W/build/synth/$(TOP).v
	cd $(TRIAL_BUILD)/W/src && for stage in $(TRIAL_STAGES); do \
	  mkdir -p ../build/$$stage; \
	  FLOW_BUILD=../build FLOW_THREADS=$(THREADS) $(LAYPNR) -exit flow/$$stage.tcl > ../build/$$stage/$$stage.log 2>&1 \
	    || { tail -40 ../build/$$stage/$$stage.log; exit 1; }; \
	done
	FLOW_BUILD=$(BUILD)/l16 FLOW_THREADS=$(THREADS) TRIAL_OUT=$(TRIAL_BUILD)/S TRIAL_LEVELS=$(TRIAL_LEVELS) \
	  $(LAYPNR) -exit scripts/floorplan_trial.tcl > $(TRIAL_BUILD)/S/report.log 2>&1 \
	  || { tail -20 $(TRIAL_BUILD)/S/report.log; exit 1; }
	cd $(TRIAL_BUILD)/W/src && FLOW_BUILD=../build FLOW_THREADS=$(THREADS) TRIAL_OUT=../report \
	  TRIAL_LEVELS=$(TRIAL_LEVELS) $(LAYPNR) -exit $(CURDIR)/scripts/floorplan_trial.tcl > ../report.log 2>&1 \
	  || { tail -20 ../report.log; exit 1; }
	for option in S W; do \
	  log=$$( [ $$option = S ] && echo $(BUILD)/l16/place/place.log || echo $(TRIAL_BUILD)/W/build/place/place.log ); \
	  echo "== $$option"; grep -E '^macros: ladder row' $${log%/place/place.log}/macros/macros.log; \
	  grep -E '^Final HPWL' $$log | tail -1; grep '^trial:' $(TRIAL_BUILD)/$$option/report.log; \
	done
