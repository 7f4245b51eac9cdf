# PROJECT CHECKS
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 1800
CHECK_VIEWER := openroad -exit -no_init -threads $(CHECK_THREADS)

BUILD_DIR ?= build/mdp
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= rtl/mdp_pkg.sv $(filter-out rtl/mdp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_DIR ?= $(BUILD_DIR)/checks
MODELS_DIR ?= $(CHECKS_DIR)/models

# INPUTS
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
GATES_NETLISTS ?= $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/final.v
XPROP_NETLIST ?= $(BUILD_DIR)/final.v
SHARES_DEF ?= $(BUILD_DIR)/final.def
CLOCK_DEF ?= $(BUILD_DIR)/final.def
CLOCK_SPEF ?= $(BUILD_DIR)/final.spef
CLOCK_REPORT ?= $(BUILD_DIR)/reports/clock_arrivals.rpt
CLOCK_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIMITS
# The specification's targets for the hold buffers, the Vt mix, the outline and the clock tree.
HOLD_SHARE_MAX := 10
SLVT_SHARE_MAX := 28
UTILIZATION_MAX := 56.0
ASPECT_TARGET := 2
CLOCK_SKEW_MAX := 80
CLOCK_INSERTION_MAX := 350

.PHONY: check-scan check-xprop check-gates check-shares check-clock check-faults

# CELL MODELS
# Zero-delay models from the typical LVT and SLVT Liberty, for the netlist simulations. The kit's own
# Verilog names only RVT cells.
MODEL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
              $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

$(MODELS_DIR)/functions.json: scripts/cell_models.py
	@mkdir -p $(MODELS_DIR)
	@python3 scripts/cell_models.py $(MODELS_DIR) $(MODEL_LIBS) || { echo "FAIL cell models"; exit 1; }

# SCAN SHIFT
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_BUILD := verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
              --x-assign unique --x-initial unique --top-module scan_tb

check-scan: $(MODELS_DIR)/functions.json
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_vectors.py $(SCAN_NETLIST) $(MODELS_DIR)/functions.json $(SCAN_DIR) \
		> $(SCAN_DIR)/vectors.log 2>&1 || { grep -h 'FAIL\|Error' $(SCAN_DIR)/vectors.log || tail -5 $(SCAN_DIR)/vectors.log; exit 1; }
	@grep -h '^SCAN ' $(SCAN_DIR)/vectors.log
	@$(CHECK_TIMEOUT) $(SCAN_BUILD) -I$(SCAN_DIR) -Mdir $(SCAN_DIR)/obj -o scan_tb scripts/scan_tb.sv $(SCAN_NETLIST) \
		$(MODELS_DIR)/cells.v $(MODELS_DIR)/clock_gates.sv tb/mdp_gates.sv tb/models/fakeregfile_128x64.sv > $(SCAN_DIR)/build.log 2>&1 || \
		{ echo "FAIL scan: the bench did not build (log $(SCAN_DIR)/build.log)"; grep -m10 '%Error' $(SCAN_DIR)/build.log; exit 1; }
	@$(CHECK_TIMEOUT) $(SCAN_DIR)/obj/scan_tb +vectors=$(SCAN_DIR)/scan_vectors.hex +verilator+seed+1 \
		+verilator+rand+reset+2 > $(SCAN_DIR)/run.log 2>&1; code=$$?; \
	grep -h '^SCAN' $(SCAN_DIR)/run.log; \
	if [ $$code -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/run.log && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/run.log; then \
		echo "check-scan: every chain shifts and captures as the netlist says"; \
	else echo "check-scan: FAIL (exit $$code, log $(SCAN_DIR)/run.log)"; exit 1; fi

# SRAM CLOCK GATES IN SHIFT
# Every clock pin of every macro must rise at every edge while scan_en is 1, once after a reset and once
# from each random state. The macros are the instances of the cell in the macro's timing model, and their
# count is the specification's. The simulator commands come from the tools' make include.
SHIFT_GATES_NETLIST ?= $(BUILD_DIR)/final.v
SHIFT_GATES_DIR = $(CHECKS_DIR)/shift_gates
SHIFT_GATES_MACROS := 16
SHIFT_GATES_SEEDS := 1 2 3

.PHONY: check-shift-gates check-shift-gates-bad

define shift_gates_judge
if $(CHECK_TIMEOUT) $(2) $(SHIFT_GATES_DIR)/files.f +start=$(3) > $(SHIFT_GATES_DIR)/$(1).log 2>&1 && \
	grep -qx 'SHIFT PASS' $(SHIFT_GATES_DIR)/$(1).log && ! grep -q 'SHIFT FAIL' $(SHIFT_GATES_DIR)/$(1).log; then \
	echo "PASS shift-gates $(1): $$(grep -h '^SHIFT $(3): ' $(SHIFT_GATES_DIR)/$(1).log | cut -d' ' -f3-)"; \
else echo "FAIL shift-gates $(1) (log $(SHIFT_GATES_DIR)/$(1).log)"; \
	grep -h -m10 'SHIFT FAIL\|rror' $(SHIFT_GATES_DIR)/$(1).log; status=1; fi
endef

check-shift-gates: $(MODELS_DIR)/functions.json
	@rm -rf $(SHIFT_GATES_DIR) && mkdir -p $(SHIFT_GATES_DIR)
	@test -n '$(SHIFT_GATES_SIM)' && test -n '$(SHIFT_GATES_RANDOM_SIM)' || \
		{ echo "FAIL shift-gates: no simulator command; the tools' include sets SHIFT_GATES_SIM and SHIFT_GATES_RANDOM_SIM"; exit 1; }
	@test -f $(SHIFT_GATES_NETLIST) || { echo "FAIL shift-gates: no netlist $(SHIFT_GATES_NETLIST)"; exit 1; }
	@python3 scripts/shift_gates_plan.py $(SHIFT_GATES_NETLIST) $(MODELS_DIR)/functions.json $(CLOCK_MACRO_LIB) \
		$(SHIFT_GATES_DIR) --macros $(SHIFT_GATES_MACROS) > $(SHIFT_GATES_DIR)/plan.log 2>&1 || \
		{ grep -h 'SHIFT FAIL\|Error' $(SHIFT_GATES_DIR)/plan.log || tail -5 $(SHIFT_GATES_DIR)/plan.log; \
		echo "check-shift-gates: FAIL on $(SHIFT_GATES_NETLIST)"; exit 1; }
	@grep -h '^SHIFT ' $(SHIFT_GATES_DIR)/plan.log
	@printf '%s\n' +incdir+$(SHIFT_GATES_DIR) $(SHIFT_GATES_NETLIST) $(MODELS_DIR)/cells.v $(MODELS_DIR)/clock_gates.sv \
		tb/mdp_gates.sv tb/models/fakeregfile_128x64.sv scripts/shift_gates_tb.sv > $(SHIFT_GATES_DIR)/files.f
	@status=0; \
	$(call shift_gates_judge,reset,$(call SHIFT_GATES_SIM,1),reset); \
	$(foreach seed,$(SHIFT_GATES_SEEDS),$(call shift_gates_judge,random.$(seed),$(call SHIFT_GATES_RANDOM_SIM,$(seed)),random);) \
	if [ $$status -ne 0 ]; then echo "check-shift-gates: FAIL on $(SHIFT_GATES_NETLIST)"; exit 1; fi; \
	echo "check-shift-gates: every SRAM clock pin of $(SHIFT_GATES_NETLIST) rose at every edge in shift"

# BAD INPUT
# The write gate of copy 2, macro 1 with its test enable tied low, run alone or from check-faults.
SHIFT_GATES_TIED := ^SHIFT FAIL [a-z]+ cycle [0-9]+: [^ ]*g_copy\[2\]\.u_table\.g_macro\[1\]\.u_sram\.u_ram wclk did not rise

check-shift-gates-bad: $(MODELS_DIR)/functions.json
	@mkdir -p $(FAULTS_DIR)
	@status=0; \
	$(call planted,tests/cases/shift_gate_tied.sed,$(SHIFT_GATES_NETLIST),$(FAULTS_DIR)/shift_gate_tied.v); \
	$(call expect_failure,shift-gates,SHIFT_GATES_NETLIST=$(FAULTS_DIR)/shift_gate_tied.v,$(SHIFT_GATES_TIED)); \
	exit $$status

# X AFTER RESET
# The simulator commands come from the tools' make include. A run passes on a line XPROP PASS with no
# XPROP FAIL and exit 0.
XPROP_DIR = $(CHECKS_DIR)/xprop
XPROP_MODELS := tb/mdp_gates.sv tb/models/fakeregfile_128x64.sv

define xprop_judge
if $(CHECK_TIMEOUT) $(2) > $(XPROP_DIR)/$(1).log 2>&1 && grep -qx 'XPROP PASS' $(XPROP_DIR)/$(1).log && \
	! grep -q 'XPROP FAIL' $(XPROP_DIR)/$(1).log; then \
	echo "PASS xprop $(1): $$(grep -h '^XPROP [0-9]' $(XPROP_DIR)/$(1).log | cut -c7-)"; \
else echo "FAIL xprop $(1) (log $(XPROP_DIR)/$(1).log)"; grep -h -m10 'XPROP FAIL\|rror' $(XPROP_DIR)/$(1).log; status=1; fi
endef

check-xprop: $(MODELS_DIR)/functions.json
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@test -n '$(XPROP_RTL_SIM)' && test -n '$(XPROP_GATE_SIM)' || \
		{ echo "FAIL xprop: no simulator command; the tools' include sets XPROP_RTL_SIM and XPROP_GATE_SIM"; exit 1; }
	@test -f $(XPROP_NETLIST) || { echo "FAIL xprop: no netlist $(XPROP_NETLIST)"; exit 1; }
	@printf '%s\n' +define+MDP_LQ_ENTRIES=$(LQ_ENTRIES) $(RTL_FILES) tb/mdp_gates.sv $(wildcard tb/models/*.sv) scripts/xprop_tb.sv > $(XPROP_DIR)/rtl.f
	@printf '%s\n' +define+MDP_LQ_ENTRIES=$(LQ_ENTRIES) $(XPROP_NETLIST) $(MODELS_DIR)/cells.v $(MODELS_DIR)/clock_gates.sv $(XPROP_MODELS) \
		scripts/xprop_tb.sv > $(XPROP_DIR)/netlist.f
	@status=0; \
	$(call xprop_judge,rtl,$(XPROP_RTL_SIM) $(XPROP_DIR)/rtl.f); \
	$(call xprop_judge,netlist,$(XPROP_GATE_SIM) $(XPROP_DIR)/netlist.f); \
	if [ $$status -ne 0 ]; then echo "check-xprop: FAIL"; exit 1; fi; \
	echo "check-xprop: no control output unknown after reset, RTL and $(XPROP_NETLIST)"

# GATE CHECKS ON THE NETLISTS
# Sign-off's netlist runs simulate the clock gate cells as logic, so the bench's gate checks see only the
# macro pins there. Here the twelve bench runs take the synthesized and the final netlist with the
# project's clock gate model, whose reports are then required (+gates=cells), so every row, CAM and SRAM
# gate is judged at its pins.
GATES_DIR = $(CHECKS_DIR)/gates
GATES_BUILD := verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
               --x-assign unique --x-initial unique --timescale 1ns/1ps --top-module mdp_tb \
               +define+MDP_LQ_ENTRIES=$(LQ_ENTRIES)

check-gates: $(MODELS_DIR)/functions.json
	@rm -rf $(GATES_DIR) && mkdir -p $(GATES_DIR)
	@status=0; \
	for netlist in $(GATES_NETLISTS); do \
		dir=$(GATES_DIR)/$$(basename $$netlist .v); mkdir -p $$dir; \
		if [ ! -f $$netlist ]; then echo "FAIL gates: no netlist $$netlist"; status=1; continue; fi; \
		if ! $(CHECK_TIMEOUT) $(GATES_BUILD) -Mdir $$dir/obj -o gates_tb rtl/mdp_pkg.sv $$netlist \
			$(MODELS_DIR)/cells.v $(BENCH_PACKAGE) $(BENCH_MODELS) $(BENCH_FILES) > $$dir/build.log 2>&1; then \
			echo "FAIL gates: the bench did not build on $$netlist (log $$dir/build.log)"; \
			grep -m10 '%Error' $$dir/build.log; status=1; continue; \
		fi; \
		for run in $(BENCH_RUNS); do \
			test=$${run%.*}; seed=$${run##*.}; log=$$dir/$$run.log; \
			$(CHECK_TIMEOUT) $$dir/obj/gates_tb +test=$$test +seed=$$seed +gates=cells +verilator+seed+$$seed \
				+verilator+rand+reset+2 +verilator+error+limit+100 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
			if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
				echo "PASS gates $$(basename $$netlist) $$run: $$(grep -h -o '[0-9]* gate compares' $$log)"; \
			else echo "FAIL gates $$(basename $$netlist) $$run (log $$log)"; grep -h -m3 'gate check: \|Error' $$log; status=1; fi; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-gates: FAIL on $(GATES_NETLISTS)"; exit 1; fi; \
	echo "check-gates: every gate of $(GATES_NETLISTS) opens as its rule says in all $(words $(BENCH_RUNS)) runs"

# CELL AND PIN FIGURES
check-shares:
	@mkdir -p $(CHECKS_DIR)
	@env PLATFORM_DIR=$(PLATFORM_DIR) SHARES_DEF=$(SHARES_DEF) $(if $(SHARES_EDIT),SHARES_EDIT=$(SHARES_EDIT)) \
		HOLD_SHARE_MAX=$(HOLD_SHARE_MAX) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) UTILIZATION_MAX=$(UTILIZATION_MAX) \
		ASPECT_TARGET=$(ASPECT_TARGET) \
		$(CHECK_TIMEOUT) $(CHECK_VIEWER) scripts/check_shares.tcl > $(CHECKS_DIR)/shares.log 2>&1; code=$$?; \
	grep -h '^PASS\|^FAIL\|^check_shares\|ERROR' $(CHECKS_DIR)/shares.log; \
	if [ $$code -ne 0 ] || ! grep -q '^check_shares: all figures within limits' $(CHECKS_DIR)/shares.log; then \
		echo "check-shares: FAIL on $(SHARES_DEF) (log $(CHECKS_DIR)/shares.log)"; exit 1; fi

# CLOCK TREE
# One timer session a corner, then the figures and the hand-off report from all three. A macro's
# internal clock latency comes from its timing model (CLOCK_MACRO_LIBS names another model).
CLOCK_DIR = $(CHECKS_DIR)/clock

check-clock:
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in SS TT FF; do \
		env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) \
			CLOCK_ARRIVALS=$(CLOCK_DIR)/arrivals_$$corner.tsv $(if $(CLOCK_EDIT),CLOCK_EDIT=$(CLOCK_EDIT)) \
			$(if $(CLOCK_MACRO_LIBS),CLOCK_MACRO_LIBS="$(CLOCK_MACRO_LIBS)") \
			$(CHECK_TIMEOUT) $(CHECK_VIEWER) scripts/clock_arrivals.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || \
			{ grep -h '^FAIL\|ERROR' $(CLOCK_DIR)/$$corner.log || tail -5 $(CLOCK_DIR)/$$corner.log; status=1; }; \
		grep -h '^CLOCK' $(CLOCK_DIR)/$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-clock: FAIL, no arrivals from $(CLOCK_DEF)"; exit 1; fi
	@python3 scripts/clock_report.py --corner SS $(CLOCK_DIR)/arrivals_SS.tsv --corner TT $(CLOCK_DIR)/arrivals_TT.tsv \
		--corner FF $(CLOCK_DIR)/arrivals_FF.tsv \
		--skew-limit $(CLOCK_SKEW_MAX) --insertion-limit $(CLOCK_INSERTION_MAX) --report $(CLOCK_REPORT) || \
		{ echo "check-clock: FAIL on $(CLOCK_DEF)"; exit 1; }

# REPAIR CHAINS
# Series of more than eight buffers or inverters that the router's repairs added, with their start,
# loads, area and, on the final layout after a full sign-off run of the level, their power from its
# table. The script stops where it cannot read the layout or finds no repair cell at all, so the
# floorplan, which holds none, is its bad case.
CHAINS_LAYOUT ?= $(BUILD_DIR)/final.def
CHAINS_POWER ?= $(if $(filter $(BUILD_DIR)/final.def,$(CHAINS_LAYOUT)),$(wildcard $(SIGNOFF_OUT)/full/power/instances.tsv))
CHAINS_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) $(CHECK_TIMEOUT) $(CHECK_VIEWER) scripts/repair_chains.tcl

.PHONY: repair-chains repair-chains-bad
repair-chains:
	@mkdir -p $(CHECKS_DIR)
	@CHAINS_LAYOUT=$(CHAINS_LAYOUT) $(if $(CHAINS_POWER),CHAINS_POWER=$(CHAINS_POWER)) $(CHAINS_RUN) \
		> $(CHECKS_DIR)/repair_chains.log 2>&1 || \
		{ grep -h '^CHAINS: FAIL\|ERROR' $(CHECKS_DIR)/repair_chains.log || tail -5 $(CHECKS_DIR)/repair_chains.log; exit 1; }
	@grep -h '^CHAIN' $(CHECKS_DIR)/repair_chains.log
	@echo "repair-chains: details in $(CHECKS_DIR)/repair_chains.log"

repair-chains-bad: $(BUILD_DIR)/2_floorplan.odb
	@mkdir -p $(CHECKS_DIR)
	@if CHAINS_LAYOUT=$(BUILD_DIR)/2_floorplan.def $(CHAINS_RUN) > $(CHECKS_DIR)/repair_chains_bad.log 2>&1; then \
		echo "repair-chains-bad: the script passed a layout without repair cells"; exit 1; \
	elif grep -h '^CHAINS: FAIL no repair cells' $(CHECKS_DIR)/repair_chains_bad.log; then \
		echo "repair-chains-bad: refused as expected"; \
	else echo "repair-chains-bad: failed, but not for want of repair cells"; tail -5 $(CHECKS_DIR)/repair_chains_bad.log; exit 1; fi

# BAD INPUTS
# Each check runs on its case from tests/cases and must fail there on the planted fault, not on some
# other trouble: the failing line has to match the fault.
FAULTS_DIR = $(CHECKS_DIR)/faults

define expect_failure
log=$(FAULTS_DIR)/$(or $(4),$(1)).log; \
if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-$(1) $(2) CHECKS_DIR=$(FAULTS_DIR)/$(or $(4),$(1)) \
	MODELS_DIR=$(abspath $(MODELS_DIR)) > $$log 2>&1; then \
	echo "check-faults: check-$(1) passed its bad input (log $$log)"; status=1; \
elif line=$$(grep -h -m1 -E '$(3)' $$log); then \
	echo "check-faults: check-$(1) refused its bad input: $$line"; \
else echo "check-faults: check-$(1) failed, but not on its planted fault (log $$log)"; tail -3 $$log; status=1; fi
endef

define planted
sed -f $(1) $(2) > $(3) && ! cmp -s $(2) $(3) || { echo "check-faults: $(1) changes nothing in $(2)"; status=1; }
endef

check-faults: $(MODELS_DIR)/functions.json
	@rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	@status=0; \
	$(call planted,tests/cases/scan_enable_cut.sed,$(SCAN_NETLIST),$(FAULTS_DIR)/scan_enable_cut.v); \
	$(call planted,tests/cases/xprop_ack_feedback.sed,$(XPROP_NETLIST),$(FAULTS_DIR)/xprop_ack_feedback.v); \
	$(call planted,tests/cases/gates_row_open.sed,$(BUILD_DIR)/final.v,$(FAULTS_DIR)/gates_row_open.v); \
	$(call expect_failure,scan,SCAN_NETLIST=$(FAULTS_DIR)/scan_enable_cut.v,^SCAN FAIL chain [0-9]+ cycle); \
	$(call expect_failure,xprop,XPROP_NETLIST=$(FAULTS_DIR)/xprop_ack_feedback.v,^XPROP FAIL cycle [0-9]+: csr_ack); \
	$(call expect_failure,gates,GATES_NETLISTS=$(FAULTS_DIR)/gates_row_open.v,gate check: matrix row gate 11 opened outside its rule); \
	$(call expect_failure,shares,SHARES_EDIT=tests/cases/shares_slvt_swapped.tcl,^FAIL slvt); \
	$(call expect_failure,shares,SHARES_EDIT=tests/cases/shares_cells_grown.tcl,^FAIL utilization,shares_utilization); \
	$(call expect_failure,clock,CLOCK_EDIT=tests/cases/clock_macro_late.tcl \
		CLOCK_REPORT=$(FAULTS_DIR)/clock_arrivals.rpt,^FAIL skew); \
	$(call planted,tests/cases/clock_macro_latency.sed,$(CLOCK_MACRO_LIB),$(FAULTS_DIR)/clock_macro_latency.lib); \
	$(call expect_failure,clock,CLOCK_MACRO_LIBS=$(abspath $(FAULTS_DIR))/clock_macro_latency.lib \
		CLOCK_REPORT=$(FAULTS_DIR)/clock_latency.rpt,^FAIL skew SS: .*latest [^ ]*u_ram/rclk,clock_latency); \
	$(call expect_failure,clock,CLOCK_MACRO_LIBS=tests/cases/no_such_model.lib \
		CLOCK_REPORT=$(FAULTS_DIR)/clock_no_model.rpt,^FAIL clock cannot read the timing model,clock_no_model); \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-shift-gates-bad MODELS_DIR=$(abspath $(MODELS_DIR)) || status=1; \
	if [ $$status -ne 0 ]; then echo "check-faults: FAIL"; exit 1; fi; \
	echo "check-faults: every check refused its bad input"

# SIZE CHECKS
# Every reader of the RTL must take both product sizes, and must refuse a size outside 48 to 80 and a top
# whose LQ_ENTRIES differs from the package, on the RTL's own message. The simulator, synthesis and
# reference commands come from the tools' make includes.
SIZE_DIR = $(CHECKS_DIR)/size
SIZE_READERS := verilator yosys simulator synthesis reference
SIZE_TIMEOUT := timeout 300
SIZE_MODELS = $(BENCH_PACKAGE) $(BENCH_MODELS)
# The clock gate and the SRAM, which the RTL instantiates.
SIZE_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SIZE_RANGE = MDP_LQ_ENTRIES is $(1), outside the accepted 48 to 80
SIZE_MIRROR = LQ_ENTRIES is $(1), but the package size set by MDP_LQ_ENTRIES is $(2)

SIZE_READ_verilator = verilator --lint-only $(VERILATOR_WARNINGS) --top-module mdp +define+$(1) $(addprefix -G,$(2)) $(3) $(SIZE_MODELS)
# read_slang takes none of the RTL's concurrent assertions, so they are left out.
SIZE_READ_yosys = yosys -p 'read_liberty -lib $(SIZE_LIBS); read_slang --ignore-assertions --top mdp -D $(1) $(addprefix -G ,$(2)) $(3)'

.PHONY: size-checks

# $(1) reader, $(2) case, $(3) size, $(4) top parameters, $(5) expected message, none for a design to accept
define size_case
log=$(SIZE_DIR)/$(1).$(2).log; \
$(SIZE_TIMEOUT) $(call SIZE_READ_$(1),MDP_LQ_ENTRIES=$(3),$(4),$(RTL_FILES),$(SIZE_DIR)/$(1).$(2).v) > $$log 2>&1; code=$$?; \
if [ -z '$(5)' ]; then \
	if [ $$code -eq 0 ]; then echo "PASS size $(1) $(2): accepted"; \
	else echo "FAIL size $(1) $(2): refused, exit $$code (log $$log)"; grep -h -m3 -i 'error' $$log; status=1; fi; \
elif [ $$code -eq 0 ]; then echo "FAIL size $(1) $(2): accepted (log $$log)"; status=1; \
elif line=$$(grep -h -m1 -F '$(5)' $$log); then echo "PASS size $(1) $(2): refused, exit $$code: $$line"; \
else echo "FAIL size $(1) $(2): refused, but not on the size (exit $$code, log $$log)"; grep -h -m3 -i 'error' $$log; status=1; fi;
endef

size-checks:
	@rm -rf $(SIZE_DIR) && mkdir -p $(SIZE_DIR)
	@test -n '$(SIZE_READ_simulator)' && test -n '$(SIZE_READ_synthesis)' && test -n '$(SIZE_READ_reference)' || \
		{ echo "FAIL size: no simulator, synthesis or reference command; the tools' includes set SIZE_READ_*"; exit 1; }
	@status=0; \
	$(foreach reader,$(SIZE_READERS), \
		$(call size_case,$(reader),lq62,62,,) \
		$(call size_case,$(reader),lq80,80,,) \
		$(call size_case,$(reader),lq47,47,,$(call SIZE_RANGE,47)) \
		$(call size_case,$(reader),lq81,81,,$(call SIZE_RANGE,81)) \
		$(call size_case,$(reader),top64,62,LQ_ENTRIES=64,$(call SIZE_MIRROR,64,62))) \
	if [ $$status -ne 0 ]; then echo "size-checks: FAIL"; exit 1; fi; \
	echo "size-checks: every reader took 62 and 80 entries and refused 47, 81 and a top at 64 on their messages"

# TRAINING WRITE UNDER A CHANGED STORE DISTANCE
# SBY proves that a variant of the package's sq_distance gives the same training write as the RTL for
# every value of the squash registers, and covers a value at which the two distances differ. The
# variant is sign-off's surviving mutant 2, made by hand. The bad case drops the fold of negative
# differences, which moves distances 1 to 32 across the SQ wrap, and must end in a counterexample.
PROOF_DIR := build/proof
PROOF_EQUAL := distance_mutant_2
PROOF_DIFFERENT := distance_fold_dropped

.PHONY: proof-distance proof-distance-bad

$(PROOF_DIR)/%/status: tests/cases/%.sed tb/proof/train_distance.sby tb/proof/train_distance.sv rtl/mdp_pkg.sv rtl/mdp_train.sv
	@rm -rf $(dir $@) && mkdir -p $(dir $@)variant
	@sed -f $< rtl/mdp_pkg.sv > $(dir $@)variant/changed.sv
	@if cmp -s rtl/mdp_pkg.sv $(dir $@)variant/changed.sv; then echo "proof: $< changes nothing in the package"; exit 1; fi
	@sed 's/^package mdp_pkg;/package mdp_pkg_variant;/' $(dir $@)variant/changed.sv > $(dir $@)variant/mdp_pkg_variant.sv
	@sed 's/^module mdp_train$$/module mdp_train_variant/; s/import mdp_pkg::\*;/import mdp_pkg_variant::*;/' \
		rtl/mdp_train.sv > $(dir $@)variant/mdp_train_variant.sv
	@sed 's#@ROOT@#$(CURDIR)#; s#@VARIANT@#$(abspath $(dir $@))/variant#' tb/proof/train_distance.sby > $(dir $@)train_distance.sby
	@cd $(dir $@) && timeout 600 sby -f train_distance.sby prove differ > sby.log 2>&1; \
		echo "prove $$(cat train_distance_prove/status 2>/dev/null | cut -d' ' -f1) differ $$(cat train_distance_differ/status 2>/dev/null | cut -d' ' -f1)" > status

proof-distance: $(PROOF_DIR)/$(PROOF_EQUAL)/status
	@if [ "$$(cat $<)" = "prove PASS differ PASS" ]; then \
		echo "proof-distance: PASS, $(PROOF_EQUAL) moves a distance and leaves every training write as the RTL's"; \
	else echo "proof-distance: FAIL ($$(cat $<)), see $(dir $<)sby.log"; exit 1; fi

proof-distance-bad: $(PROOF_DIR)/$(PROOF_DIFFERENT)/status
	@if [ "$$(cat $<)" = "prove FAIL differ PASS" ] && grep -q 'Assert failed' $(dir $<)train_distance_prove/logfile.txt; then \
		echo "proof-distance-bad: refused as expected, $(PROOF_DIFFERENT) changes a training write: $$(grep -m1 'Assert failed' $(dir $<)train_distance_prove/logfile.txt | sed 's/.*Assert failed/Assert failed/')"; \
	else echo "proof-distance-bad: not refused on a counterexample ($$(cat $<)), see $(dir $<)sby.log"; exit 1; fi
