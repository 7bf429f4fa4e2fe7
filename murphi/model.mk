# Murphi model runs

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# A run that passes ends with the verifier's own "No error found." and a
# zero exit status. A crash, a time-out or an error found fails the target.
define run_verifier
	@echo "model: $(1): generating and compiling"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking (limit $(MODEL_TIMEOUT) s)"
	@( timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1); echo "verifier exit $$?" ) 2>&1 \
	  | tee $(MODEL_BUILD)/$(1).log \
	  | awk '/states explored in/ { if (++progress % 50) next } { print }'
	@grep -q '^verifier exit 0$$' $(MODEL_BUILD)/$(1).log \
	  && grep -q 'No error found\.' $(MODEL_BUILD)/$(1).log \
	  || { echo "model: $(1): FAIL (log in $(MODEL_BUILD)/$(1).log)"; exit 1; }
	@echo "model: $(1): PASS"
endef

.PHONY: model model-link-credits1 model-link-credits2 model-bank

model: model-link-credits1 model-link-credits2 model-bank

# Build the link model once for each credit count. The substituted line is
# checked, so a renamed constant cannot leave both runs at the same count.
model-link-credits1 model-link-credits2: model-link-credits%: $(MODEL_DIR)/link.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  CREDITS : [0-9]*;$$/  CREDITS : $*;/' $< > $(MODEL_BUILD)/link_credits$*.m
	@grep -q '^  CREDITS : $*;$$' $(MODEL_BUILD)/link_credits$*.m \
	  || { echo "model: CREDITS constant not found in $<"; exit 1; }
	$(call run_verifier,link_credits$*)

model-bank: $(MODEL_DIR)/bank.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $(MODEL_BUILD)/bank.m
	$(call run_verifier,bank)
