# MURPHI MODELS

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_NAMES := update_pipeline record_path

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_NAMES)))

# The checker comes from the distribution's rumur package.
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	rumur --threads $(MODEL_THREADS) --pack-state off --set-capacity 1073741824 --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# A time-out, a crash or any error trace fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || { grep -A2 "error trace for" $@.partial; tail -n 20 $@.partial; exit 1; }
	grep -q "No error found" $@.partial || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@
	grep -E "states, .* rules fired" $@
