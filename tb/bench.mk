# TESTBENCH RUNS IN VERILATOR
# Each run is TEST.SEED and passes on a last line of BENCH PASS with no error printed.

RTL_FILES ?= $(addprefix rtl/,mdp_pkg.sv mdp_sram.sv mdp_clock_gate.sv mdp_reset_sync.sv mdp_csr.sv mdp_sweep.sv \
               mdp_predict.sv mdp_table.sv mdp_train.sv mdp_wait_matrix.sv mdp_cam.sv mdp_squash.sv \
               mdp_lq_state.sv mdp_sq_state.sv mdp.sv)
TB_DIR ?= tb
BENCH_MODELS := $(sort $(wildcard $(TB_DIR)/models/*.sv))
# The cell models report to the gate package, so it comes ahead of them.
BENCH_PACKAGE := $(TB_DIR)/mdp_gates.sv
BENCH_FILES := $(addprefix $(TB_DIR)/,mdp_ref.sv mdp_driver.sv mdp_tb.sv)
BENCH_SOURCES := $(RTL_FILES) $(BENCH_PACKAGE) $(BENCH_MODELS) $(BENCH_FILES)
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
                     load_sq_out:workload flush_range:workload flush_retired:workload flush_retired_sq:workload ldp_dead:workload ldp_twice:workload \
                     stp_dead:workload csr_drop:csr csr_hold:csr flush_past_group:ordering \
                     replay_dropped:alias replay_old_entry:alias \
                     gate_census:workload gate_matrix_extra:workload gate_matrix_missed:workload \
                     gate_cam_extra:workload gate_cam_missed:workload gate_read_extra:workload \
                     gate_read_missed:workload gate_write_extra:workload gate_write_missed:workload \
                     gate_twice:workload macro_ren:workload macro_wen:workload macro_rclk_extra:workload \
                     macro_wclk_missed:workload
# Faults of the reach check: no alias case across the SQ wrap, none at distance 17 in one pass, and a
# workload stopped before its first retire.
BENCH_INJECT_RUNS += reach_across:alias reach_distance:alias reach_short:workload
# A patched bench in TB_DIR may bring faults of its own checks.
-include $(TB_DIR)/bench_inject.mk

# Verilator reports the RTL's size checks ($fatal during elaboration) as a warning, which -Wno-fatal
# would let through, so that warning is raised to an error.
VERILATOR_WARNINGS := -Wno-fatal -Werror-USERFATAL
VERILATOR_BENCH := verilator --binary --timing -j $(BENCH_JOBS) $(VERILATOR_WARNINGS) --timescale 1ns/1ps --top-module mdp_tb

.PHONY: bench bench-sizes bench-inject

bench: $(BENCH_DIR)/lq$(LQ_ENTRIES)/mdp_tb
	$(call bench_runs,$(LQ_ENTRIES),$(BENCH_RUNS))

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
	  reached=$$(awk '/^REACHED / { printf "%s%s %s", sep, $$2, $$3; sep = ", " }' $$log); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log && \
	     [ -n "$$reached" ]; \
	  then result=PASS; else result=FAIL; status=1; fi; \
	  total=$$((total + end - start)); \
	  printf 'run %-12s seed %-2s LQ %-3s %s %6.2f s %s\n' $$test $$seed $(1) $$result \
	    $$(awk "BEGIN { print ($$end - $$start) / 1e9 }") "$$(grep '^FIGURE' $$log)"; \
	  printf '  reached %s\n' "$${reached:-nothing, no REACHED line in the log}"; \
	done; \
	printf 'LQ %s: all runs %.2f s\n' $(1) $$(awk "BEGIN { print $$total / 1e9 }"); \
	exit $$status
endef

# Every check of the bench, fed one bad input or one wrong output, must fail its run.
bench-inject: $(BENCH_DIR)/lq$(LQ_ENTRIES)/mdp_tb
	@status=0; \
	for item in $(BENCH_INJECT_RUNS); do \
	  fault=$${item%%:*}; test=$${item##*:}; log=$(BENCH_DIR)/lq$(LQ_ENTRIES)/inject.$$fault.log; \
	  $(BENCH_DIR)/lq$(LQ_ENTRIES)/mdp_tb +test=$$test +seed=1 +inject=$$fault +verilator+error+limit+100 \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then result=caught; else result=MISSED; status=1; fi; \
	  printf 'inject %-18s on %-10s %s: %s\n' $$fault $$test $$result \
	    "$$(grep -m1 -o 'Error: .*' $$log | sed 's/.*bench_log.fail: //' | cut -c1-90)"; \
	done; \
	exit $$status

# GATE CHECKS ON BAD COPIES
# Sign-off's four surviving control mutants, made by hand in copies of the RTL, and a write gate held
# open. The copies are built without the RTL assertions, as sign-off simulates its mutants, so only the
# bench's gate checks can catch them. Mutant 94 is expected to pass every run and is listed as such.
GATE_CASES := gate_mutant_90 gate_mutant_94 gate_mutant_94_held gate_mutant_99 gate_mutant_102 gate_write_held
GATE_SURVIVORS := gate_mutant_94
GATE_SURVIVOR_REASON := its waiting bit is 1 only in reset cycles and the first cycle after, when no column is cleared, so no pin of any cell changes
GATE_BAD_DIR = $(BENCH_DIR)/lq$(LQ_ENTRIES)/gates_bad

.PHONY: bench-gates-bad

$(GATE_BAD_DIR)/%/mdp_tb: tests/cases/%.sed $(BENCH_SOURCES)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)rtl
	@cp $(RTL_FILES) $(dir $@)rtl/
	@sed -i -f $< $(addprefix $(dir $@),$(RTL_FILES))
	@changed=0; for file in $(RTL_FILES); do cmp -s $$file $(dir $@)$$file || changed=1; done; \
	if [ $$changed -eq 0 ]; then echo "bench-gates-bad: $< changes nothing in the RTL"; exit 1; fi
	@echo "bench-gates-bad: building $(notdir $<) into $(dir $@)"
	@$(VERILATOR_BENCH) --no-assert +define+MDP_LQ_ENTRIES=$(LQ_ENTRIES) -Mdir $(dir $@) -o mdp_tb \
		$(addprefix $(dir $@),$(RTL_FILES)) $(BENCH_PACKAGE) $(BENCH_MODELS) $(BENCH_FILES) > $(dir $@)build.log 2>&1 || \
		{ grep -E '%Error' $(dir $@)build.log | head -20; exit 1; }

bench-gates-bad: $(foreach case,$(GATE_CASES),$(GATE_BAD_DIR)/$(case)/mdp_tb)
	@status=0; \
	for case in $(GATE_CASES); do \
	  caught=""; others=""; passed=0; \
	  for run in $(BENCH_RUNS); do \
	    test=$${run%.*}; seed=$${run##*.}; log=$(GATE_BAD_DIR)/$$case/$$run.log; \
	    $(GATE_BAD_DIR)/$$case/mdp_tb +test=$$test +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 \
	      +verilator+error+limit+100 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    if grep -q 'gate check: ' $$log; then caught="$$caught $$run"; \
	    elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; \
	    then passed=$$((passed + 1)); \
	    else others="$$others $$run"; fi; \
	  done; \
	  count=$$(echo $$caught | wc -w); \
	  if echo " $(GATE_SURVIVORS) " | grep -q " $$case "; then \
	    if [ $$count -eq 0 ] && [ -z "$$others" ]; then \
	      echo "$$case: expected survivor, passes $$passed of $(words $(BENCH_RUNS)) runs: $(GATE_SURVIVOR_REASON)"; \
	    else echo "$$case: expected survivor, but failed$$caught$$others"; status=1; fi; \
	  elif [ $$count -gt 0 ]; then \
	    echo "$$case: caught by $$count of $(words $(BENCH_RUNS)) runs:$$caught"; \
	    first=$$(echo $$caught | cut -d' ' -f1); \
	    echo "  $$(grep -h -m1 -o 'gate check: .*' $(GATE_BAD_DIR)/$$case/$$first.log | cut -c1-120)"; \
	    if [ -n "$$others" ]; then echo "  failed on other checks alone:$$others"; fi; \
	  else echo "$$case: MISSED, no run failed on a gate check$${others:+ (failed on other checks:$$others)}"; status=1; fi; \
	done; \
	exit $$status
