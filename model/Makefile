MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS)
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

MODELS := mdp_messages mdp_pipeline

.PHONY: model $(addprefix model-,$(MODELS))
.SECONDARY: $(patsubst %,$(MODEL_BUILD)/%.c,$(MODELS))

model: $(addprefix model-,$(MODELS))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the target.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; echo "exit $$?" >> $(MODEL_BUILD)/$*.log
	grep -v '^	 thread' $(MODEL_BUILD)/$*.log | tail -n 8
	grep -q '^exit 0$$' $(MODEL_BUILD)/$*.log
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
