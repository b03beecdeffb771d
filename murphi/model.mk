# Protocol models, checked with rumur (not part of CI)

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT := build/murphi
MODELS := send_path return_path

RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection off --threads 4
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_SECONDS := 300

.PHONY: model $(MODELS:%=model-%)

# One model at a time, so that a parallel make stays at four threads
.NOTPARALLEL: model
model: $(MODELS:%=model-%)

.SECONDARY: $(MODELS:%=$(MODEL_OUT)/%.c)

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_OUT)/%.run: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODELS:%=model-%): model-%: $(MODEL_OUT)/%.run
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_OUT)/$*.log; \
	status=$$?; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: stopped at the $(MODEL_SECONDS) s limit"; exit 1; \
	fi; \
	sed -n '/^Status/,$$p' $(MODEL_OUT)/$*.log; \
	if [ $$status -ne 0 ]; then \
	  grep -A 3 'error trace' $(MODEL_OUT)/$*.log; \
	  grep 'not hit\|violated\|failed' $(MODEL_OUT)/$*.log; \
	  exit 1; \
	fi
