# Protocol models

MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_NAMES := reassembly context_pipeline
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_THREADS := 4
MODEL_SECONDS := 300

# The message model stops in idle once traffic ends, so only its liveness
# property checks for deadlock there.
$(MODEL_BUILD)/reassembly.c: MODEL_DEADLOCK := off
$(MODEL_BUILD)/context_pipeline.c: MODEL_DEADLOCK := stuck

# Keep the including Makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: model model-rumur model-cases $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models pass"

model-rumur:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: installing rumur"; \
	  apt-get update -qq && apt-get install -y rumur; }

$(MODEL_CHECKERS:%=%.c): $(MODEL_BUILD)/%.c: model/%.m | model-rumur
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the checker for $*"
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $* (limit $(MODEL_SECONDS) s, log in $(MODEL_BUILD)/$*.log)"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "model: $* took $$(( $$(date +%s) - start )) s"; \
	grep -E 'not hit|failed|violated|states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $* failed"; exit 1; \
	fi

# Cases that the pipeline model must refuse
# The case runs on one thread, so that the first failure found is always the
# same one.
MODEL_CASE := $(MODEL_BUILD)/cases/model_no_age_cancel
MODEL_CASE_FAILURE := invariant "fragment in flight holds its context" failed

model-cases: | model-rumur
	@mkdir -p $(MODEL_BUILD)/cases
	@echo "model: checking the pipeline model with tests/cases/model_no_age_cancel.sed, which must fail ..."
	@sed -f tests/cases/model_no_age_cancel.sed model/context_pipeline.m > $(MODEL_CASE).m
	@if cmp -s model/context_pipeline.m $(MODEL_CASE).m; then \
	  echo "model: the case changed nothing in the model"; exit 1; fi
	rumur --quiet --threads 1 --deadlock-detection stuck --output $(MODEL_CASE).c $(MODEL_CASE).m
	cc -O2 -mcx16 -o $(MODEL_CASE) $(MODEL_CASE).c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_CASE) > $(MODEL_CASE).log 2>&1; \
	status=$$?; \
	sed -n -e '/error trace for the error/{n;n;p;}' -e '/states, .* rules fired/p' $(MODEL_CASE).log | sed 's/^[[:space:]]*/model: /'; \
	if [ $$status -eq 0 ]; then \
	  echo "model: the model passed without the age cancel"; exit 1; \
	elif [ $$status -eq 124 ]; then \
	  echo "model: the case ran past $(MODEL_SECONDS) s"; exit 1; \
	elif ! grep -qF '$(MODEL_CASE_FAILURE)' $(MODEL_CASE).log; then \
	  echo "model: the case failed on another property"; exit 1; \
	fi; \
	echo "model: refused as expected"

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
