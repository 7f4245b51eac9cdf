# TESTBENCH RUNS IN POPPY
# The same runs as tb/bench.mk, with the flops of the block started from random values.

ifndef BENCH_SOURCES
include tb/bench.mk
endif

POPPY := poppy
POPPY_DIR ?= $(BENCH_DIR)/lq$(LQ_ENTRIES)/poppy

.PHONY: bench-poppy

$(POPPY_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	@printf '%s\n' +define+MDP_LQ_ENTRIES=$(LQ_ENTRIES) $(BENCH_SOURCES) > $@

bench-poppy: $(POPPY_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%.*}; seed=$${run##*.}; log=$(POPPY_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(POPPY_DIR)/files.f --top mdp_tb --timescale 1ns/1ps --seed $$seed \
	    --two-state=random:$$seed --two-state-module mdp \
	    +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; end=$$(date +%s%N); \
	  if [ $$code -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  printf 'run %-12s seed %-2s poppy %s %6.2f s\n' $$test $$seed $$result $$(awk "BEGIN { print ($$end - $$start) / 1e9 }"); \
	done; \
	exit $$status
