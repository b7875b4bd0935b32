# Protocol models (rumur), run by hand with `make model`; not part of CI.

MODEL_DIR := $(CURDIR)/model
MODEL_WORK ?= $(CURDIR)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# variant name and the sed edits that derive it from a model file
MODEL_RUNS := messages_two messages_one pipeline pipeline_preload

messages_two_SRC := tob_messages.m
messages_two_SED := -e 's/^  NI: .*;/  NI: 2;/'
messages_one_SRC := tob_messages.m
messages_one_SED := -e 's/^  NI: [0-9]*;/  NI: 1;/' -e 's/^  NID: [0-9]*;/  NID: 2;/'
pipeline_SRC := tob_pipeline.m
pipeline_SED := -e 's/^  EMAX: [0-9]*;/  EMAX: 4;/'
pipeline_preload_SRC := tob_pipeline.m
pipeline_preload_SED := -e 's/^  EMAX: [0-9]*;/  EMAX: 3;/' -e 's/^  PRELOAD: false;/  PRELOAD: true;/'

# Mutants must fail: no cancel-copy patch in C3, no row bypass from the write-back register.
MODEL_MUTANTS := no_copy_patch no_bypass
no_copy_patch_SRC := tob_pipeline.m
no_copy_patch_SED := $(pipeline_preload_SED) -e 's/^        patch_copy(s3.copy, s3.idx, s5);/        s3.copy := s3.copy;/'
no_bypass_SRC := tob_pipeline.m
no_bypass_SED := $(pipeline_preload_SED) -e 's/^        if wb.used & wb.row = s4.row then rowin := wb.data; else rowin := s4.rowdata; endif;/        rowin := s4.rowdata;/'

.PHONY: model model-mutants

define model_build
$(MODEL_WORK)/$(1): $(MODEL_DIR)/$($(1)_SRC) $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_WORK)
	sed $($(1)_SED) $$< > $$@.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) $$@.m --output $$@.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef
$(foreach run,$(MODEL_RUNS) $(MODEL_MUTANTS),$(eval $(call model_build,$(run))))

model: $(addprefix $(MODEL_WORK)/,$(MODEL_RUNS))
	@set -e; for run in $(MODEL_RUNS); do \
	  log=$(MODEL_WORK)/$$run.log; \
	  start=$$(date +%s); \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_WORK)/$$run > $$log 2>&1; then \
	    echo "$$run: FAIL (error, crash or time-out), see $$log"; exit 1; fi; \
	  grep -q "No error found" $$log || { echo "$$run: FAIL, see $$log"; exit 1; }; \
	  echo "$$run: pass, $$(grep -o '[0-9]* states' $$log | tail -1) in $$(( $$(date +%s) - start )) s"; \
	done

model-mutants: $(addprefix $(MODEL_WORK)/,$(MODEL_MUTANTS) pipeline_preload)
	@set -e; for run in $(MODEL_MUTANTS); do \
	  log=$(MODEL_WORK)/$$run.log; \
	  if cmp -s $(MODEL_WORK)/$$run.m $(MODEL_WORK)/pipeline_preload.m; then echo "$$run: edit did not apply"; exit 1; fi; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_WORK)/$$run > $$log 2>&1 || true; \
	  grep -q "error(s) found" $$log || { echo "$$run: mutant not caught, see $$log"; exit 1; }; \
	  echo "$$run: caught ($$(grep -m1 -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*//'))"; \
	done
