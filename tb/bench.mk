# TESTBENCH RUNS IN VERILATOR
# Each run is TEST.SEED and passes on a last line of BENCH PASS with no error printed.

RTL_FILES ?= $(addprefix rtl/,mdp_pkg.sv mdp_sram.sv mdp_clock_gate.sv mdp_reset_sync.sv mdp_csr.sv mdp_sweep.sv \
               mdp_predict.sv mdp_table.sv mdp_train.sv mdp_wait_matrix.sv mdp_cam.sv mdp_squash.sv \
               mdp_lq_state.sv mdp_sq_state.sv mdp.sv)
TB_DIR ?= tb
BENCH_MODELS := $(sort $(wildcard $(TB_DIR)/models/*.sv))
BENCH_FILES := $(addprefix $(TB_DIR)/,mdp_ref.sv mdp_driver.sv mdp_tb.sv)
BENCH_SOURCES := $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_JOBS ?= 4
BENCH_RUNS := workload.1 alias.1 latency.1 reset.1 flush.1 csr.1 train_sweep.1 retire.1 ordering.1 arrays.1 random.1 random.2
BENCH_INJECT_RUNS := none:unknown model:workload expect:latency expect_true:workload watchdog:workload \
                     rdy_stray:latency rdy_early:workload rdy_freed:workload head_stuck:workload \
                     squash_dead:workload squash_flushed:flush squash_unexecuted:workload squash_causeless:workload \
                     csr_value:csr csr_extra:csr csr_missing:csr csr_rdata_idle:csr reset_timing:reset \
                     count_over:workload retire_early:workload retire_unready:reset \
                     retire_order_load:workload retire_order_store:workload reuse_early:retire slot_gap:workload \
                     load_sq_out:workload flush_range:workload ldp_dead:workload ldp_twice:workload \
                     stp_dead:workload csr_drop:csr csr_hold:csr flush_past_group:ordering \
                     replay_dropped:alias replay_old_entry:alias
# A patched bench in TB_DIR may bring faults of its own checks.
-include $(TB_DIR)/bench_inject.mk

VERILATOR_BENCH := verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module mdp_tb

.PHONY: bench bench-sizes bench-inject

bench: $(BENCH_DIR)/lq62/mdp_tb
	$(call bench_runs,62,$(BENCH_RUNS))

bench-sizes: $(BENCH_DIR)/lq48/mdp_tb $(BENCH_DIR)/lq64/mdp_tb $(BENCH_DIR)/lq80/mdp_tb
	$(call bench_runs,48,$(BENCH_RUNS))
	$(call bench_runs,64,$(BENCH_RUNS))
	$(call bench_runs,80,$(BENCH_RUNS))

$(BENCH_DIR)/lq%/mdp_tb: $(BENCH_SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR_BENCH) +define+MDP_LQ_ENTRIES=$* -Mdir $(dir $@) -o mdp_tb $(BENCH_SOURCES) > $(dir $@)build.log 2>&1 || \
		{ grep -E '%Error' $(dir $@)build.log | head -20; exit 1; }

# Runs one after the other, so that the times add up to the total.
define bench_runs
	@status=0; total=0; \
	for run in $(2); do \
	  test=$${run%.*}; seed=$${run##*.}; log=$(BENCH_DIR)/lq$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/lq$(1)/mdp_tb +test=$$test +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	    +verilator+error+limit+100 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  total=$$((total + end - start)); \
	  printf 'run %-12s seed %-2s LQ %-3s %s %6.2f s %s\n' $$test $$seed $(1) $$result \
	    $$(awk "BEGIN { print ($$end - $$start) / 1e9 }") "$$(grep '^FIGURE' $$log)"; \
	done; \
	printf 'LQ %s: all runs %.2f s\n' $(1) $$(awk "BEGIN { print $$total / 1e9 }"); \
	exit $$status
endef

# Every check of the bench, fed one bad input or one wrong output, must fail its run.
bench-inject: $(BENCH_DIR)/lq62/mdp_tb
	@status=0; \
	for item in $(BENCH_INJECT_RUNS); do \
	  fault=$${item%%:*}; test=$${item##*:}; log=$(BENCH_DIR)/lq62/inject.$$fault.log; \
	  $(BENCH_DIR)/lq62/mdp_tb +test=$$test +seed=1 +inject=$$fault +verilator+error+limit+100 \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then result=caught; else result=MISSED; status=1; fi; \
	  printf 'inject %-18s on %-10s %s: %s\n' $$fault $$test $$result \
	    "$$(grep -m1 -o 'Error: .*' $$log | sed 's/.*bench_log.fail: //' | cut -c1-90)"; \
	done; \
	exit $$status
