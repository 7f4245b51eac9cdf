# LEVELS
# One RTL, two products: the main line at 62 load-queue entries (mdp) and the derivative at 80
# (mdp_lq80), the size set by define. make LEVEL=mdp_lq80 builds and checks the derivative in its own
# folder with its own sign-off configuration; the lq80- prefix is short for that.
LEVEL ?= mdp
LQ_ENTRIES_mdp := 62
LQ_ENTRIES_mdp_lq80 := 80
LQ_ENTRIES := $(LQ_ENTRIES_$(LEVEL))
ifeq ($(LQ_ENTRIES),)
$(error LEVEL $(LEVEL) is neither mdp nor mdp_lq80)
endif
RTL_DEFINES := MDP_LQ_ENTRIES=$(LQ_ENTRIES)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/signoff/$(LEVEL)
export LEVEL

# The derivative's description for sign-off is the main line's with the size define added, for the
# RTL and the bench alike, and is written into its build folder.
DESIGN_JSON_mdp := design.json
DESIGN_JSON_mdp_lq80 := build/mdp_lq80/design.json
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))

build/mdp_lq80/design.json: design.json
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); define = sys.argv[2]; \
		d["defines"] = [define]; d["bench"]["defines"] = [define]; json.dump(d, open(sys.argv[3], "w"), indent=1)' \
		$< MDP_LQ_ENTRIES=$(LQ_ENTRIES_mdp_lq80) $@

lq80-%:
	$(MAKE) LEVEL=mdp_lq80 BUILD_DIR=build/mdp_lq80 $*

include tools/flow.mk
include scripts/handoff.mk
include scripts/dropin.mk
include tb/bench.mk
include tools/bench.mk
include model/Makefile
include scripts/checks.mk
include tools/sim.mk

.PHONY: ci ci-level function picture signoff signoff-level own-checks dropin-place classes power-groups power-sweep power-sweep-rule

# CONTINUOUS INTEGRATION
# The size checks of the RTL and the training write proof with its refusal once, then for each level:
# the bench, coverage and mutants on the RTL, the bench's refusal of every injected fault, the flow
# through placement with its own checks, equivalence of the synthesized and placed netlists with the RTL, the early sign-off on the
# placed design, and the floorplan check together with its refusal of a bad floorplan. The main line
# adds the drop-in check of the placed pins and outline against release 1.1 and its refusal of a
# moved pin.
CI_STEPS := function bench-inject place equiv equiv-place early check-floorplan check-floorplan-bad
CI_STEPS_mdp := dropin-place

ci:
	$(MAKE) size-checks
	$(MAKE) proof-distance proof-distance-bad
	$(MAKE) ci-level LEVEL=mdp BUILD_DIR=build/mdp
	$(MAKE) ci-level LEVEL=mdp_lq80 BUILD_DIR=build/mdp_lq80
	@echo "ci: every step passed"
	@echo "$(words size-checks proof-distance proof-distance-bad $(CI_STEPS) $(CI_STEPS) $(CI_STEPS_mdp)) passed, 0 failed"

ci-level: $(CI_STEPS) $(CI_STEPS_$(LEVEL))
	@echo "ci-level: every step of $(LEVEL) passed"

function: $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

picture: $(BUILD_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD_DIR)/5_place.def -rd out=$(BUILD_DIR)/5_place.png
	if [ -f $(BUILD_DIR)/final.def ]; then QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py \
		-rd layout=$(BUILD_DIR)/final.def -rd out=$(BUILD_DIR)/final_units.png; fi

# SIGN-OFF
# Both products, the main line and then the derivative. For each level, the layout is built to GDS from
# whatever is missing, the sign-off command runs on it, and then the project's own checks, each of which
# is also shown to refuse its bad input. make signoff-level signs off the level given by LEVEL alone.
signoff:
	$(MAKE) signoff-level LEVEL=mdp BUILD_DIR=build/mdp
	$(MAKE) signoff-level LEVEL=mdp_lq80 BUILD_DIR=build/mdp_lq80
	@echo "signoff: both products signed off, and every own check passed"

signoff-level: gds $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT)/full
	$(MAKE) own-checks

# The drop-in checks hold the main line to the release 1.1 tile; the derivative has a tile of its own.
OWN_CHECKS := check-scan check-shift-gates check-xprop check-gates check-shares check-clock check-faults check-floorplan-final \
	port-hold port-hold-bad proof-distance proof-distance-bad
OWN_CHECKS_mdp := check-dropin-def check-dropin-def-bad

own-checks:
	$(MAKE) $(OWN_CHECKS) $(OWN_CHECKS_$(LEVEL))
	@echo "own-checks: every check passed and every bad input was refused"

dropin-place: $(BUILD_DIR)/5_place.odb
	$(MAKE) check-dropin-def check-dropin-def-bad DROPIN_DEF=$(BUILD_DIR)/5_place.def

# TIMING CLASSES
# Endpoints of the routed layout grouped by start and end unit (port paths by interface), setup at SS
# within 250 ps of failing and hold at FF within 20 ps, one session a corner.
CLASSES_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) CLASSES_NETLIST=$(BUILD_DIR)/final.def \
	CLASSES_SPEF=$(BUILD_DIR)/final.spef CLASSES_SDC=constraints/mdp_func.sdc
CLASSES_TIMER := openroad -no_init -no_splash -exit -threads 4 scripts/timing_classes_sta.tcl

classes: $(BUILD_DIR)/final.def $(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib
	@mkdir -p $(REPORTS_DIR)
	$(CLASSES_RUN) CLASSES_CORNER=slow CLASSES_SETUP='0 250' $(CLASSES_TIMER) > $(REPORTS_DIR)/classes_slow.rpt 2>&1 || \
		{ tail -5 $(REPORTS_DIR)/classes_slow.rpt; exit 1; }
	$(CLASSES_RUN) CLASSES_CORNER=fast CLASSES_HOLD='0 20' $(CLASSES_TIMER) > $(REPORTS_DIR)/classes_fast.rpt 2>&1 || \
		{ tail -5 $(REPORTS_DIR)/classes_fast.rpt; exit 1; }
	@grep -h '^CLASSES' $(REPORTS_DIR)/classes_slow.rpt $(REPORTS_DIR)/classes_fast.rpt

# CELLS BY UNIT
# Registers go by name, and logic to the unit of the registers that it feeds. No prerequisite, so that
# a stale netlist is read as it is and never rebuilt.
.PHONY: unit-cells
unit-cells:
	python3 scripts/unit_cells.py $(BUILD_DIR)/1_synth.v

# POWER BY GROUP AND UNIT
# Sign-off's power of the last full run, split into the SRAMs' clock and data pins, their fixed share,
# the tree, the registers and the logic, and by unit.
power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/full

# POWER ON A SWEEP-HEAVY RUN
# Sign-off's power and drop checks with the bench's train_sweep run as the workload, which holds SWEEP at
# 6 and then 20 cycles for part of its time. Its configuration is written into the build folder, since it
# is a measurement and not a sign-off configuration of the block.
power-sweep: $(BUILD_DIR)/final.def
	@mkdir -p build/scratch
	printf 'include = "$(SIGNOFF_CONFIG)"\nname = "$(LEVEL)"\n\n[power]\nworkload = "test=train_sweep,seed=1"\n' \
		> build/scratch/$(LEVEL)_sweep_power.toml
	signoff run build/scratch/$(LEVEL)_sweep_power.toml --only power,ir -j 4 --out $(SIGNOFF_OUT)/sweep_power
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/sweep_power

# POWER AT THE SWEEP RULE
# Sign-off's power and drop checks on the workload run with SWEEP written to the specification's
# least interval for the level before the traffic starts (specification, section Release 3.0.1). The
# window runs over whole sweep periods of the steady traffic, between two figures that the run prints.
SWEEP_RULE_mdp := 420
SWEEP_RULE_mdp_lq80 := 580
SWEEP_RULE ?= $(SWEEP_RULE_$(LEVEL))

power-sweep-rule: $(BUILD_DIR)/final.def
	@mkdir -p build/scratch
	printf 'include = "$(SIGNOFF_CONFIG)"\nname = "$(LEVEL)"\n\n[power]\nworkload = "+test=workload +seed=1 +sweep=$(SWEEP_RULE)"\nfrom_ns = "sweep_start_ns"\nto_ns = "sweep_end_ns"\n' \
		> build/scratch/$(LEVEL)_sweep_rule_$(SWEEP_RULE).toml
	signoff run build/scratch/$(LEVEL)_sweep_rule_$(SWEEP_RULE).toml --only power,ir -j 4 --out $(SIGNOFF_OUT)/sweep_rule_$(SWEEP_RULE)
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/sweep_rule_$(SWEEP_RULE)

# HOLD OF THE INPUT PORTS
# Flat timing of the final layout under the functional constraints, the worst hold path of each input
# group at SS and FF, with the constraints' port drivers (sign-off) and without them (the timing views).
# A group with no path or a negative slack fails. The bad case raises the hold uncertainty to 40 ps.
PORT_HOLD_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) openroad -no_init -no_splash -exit -threads 4 scripts/port_hold.tcl

.PHONY: port-hold port-hold-bad
port-hold: $(BUILD_DIR)/final.def $(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib
	@mkdir -p $(REPORTS_DIR)
	@for corner in slow fast; do \
		for drivers in signoff views; do \
			report=$(REPORTS_DIR)/port_hold_$${corner}_$$drivers.rpt; \
			PORT_HOLD_CORNER=$$corner PORT_HOLD_DRIVERS=$$drivers $(PORT_HOLD_RUN) > $$report 2>&1 \
				|| { grep -h '^PORT-HOLD' $$report || tail -5 $$report; echo "port-hold: FAIL"; exit 1; }; \
			grep -h '^PORT-HOLD' $$report; \
		done; \
	done

port-hold-bad: $(BUILD_DIR)/final.def $(BUILD_DIR)/lib/fakeregfile_128x64_fast.lib
	@mkdir -p $(REPORTS_DIR)
	@report=$(REPORTS_DIR)/port_hold_bad.rpt; \
	if PORT_HOLD_CORNER=fast PORT_HOLD_DRIVERS=views PORT_HOLD_EDIT=tests/cases/port_hold_uncertainty.tcl \
		$(PORT_HOLD_RUN) > $$report 2>&1; then \
		grep -h '^PORT-HOLD' $$report; echo "port-hold-bad: the check passed a 40 ps hold uncertainty"; exit 1; \
	elif line=$$(grep -h -m1 '^PORT-HOLD: FAIL fast views' $$report); then \
		echo "port-hold-bad: refused as expected: $$line"; \
	else tail -3 $$report; echo "port-hold-bad: failed, but not on a slack"; exit 1; fi

# PREDICT PIPELINE PLACEMENT
# Where each copy's predict registers are placed by group, against the copy's macros, and the paths
# into and out of them at SS (specification, section Floorplan).
.PHONY: predict-placement
predict-placement: $(BUILD_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) openroad -no_init -no_splash -exit -threads 4 \
		scripts/predict_placement.tcl > $(REPORTS_DIR)/predict_placement.rpt 2>&1 \
		|| { tail -5 $(REPORTS_DIR)/predict_placement.rpt; exit 1; }
	@grep -h '^PREDICT' $(REPORTS_DIR)/predict_placement.rpt

# HAZARD PATHS
# The worst setup path at SS of each path class that the specification budgets for the size: resolve
# to ready (any row, row 0 and the last row), the CAM search, the oldest-match pick, the flush ports
# into the squash register, dispatch to a row and to the last row, and the SRAM read. A class with no
# timed path or a negative slack fails. The bad case tightens the clock to 600 ps.
HAZARDS_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) HAZARDS_LQ_ENTRIES=$(LQ_ENTRIES) \
	openroad -no_init -no_splash -exit -threads 4 scripts/hazard_paths.tcl

.PHONY: hazards hazards-bad
hazards: $(BUILD_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@$(HAZARDS_RUN) > $(REPORTS_DIR)/hazards.rpt 2>&1; code=$$?; grep -h '^HAZARDS' $(REPORTS_DIR)/hazards.rpt; \
	if [ $$code -ne 0 ] || ! grep -q '^HAZARDS: PASS, every' $(REPORTS_DIR)/hazards.rpt; then \
		tail -3 $(REPORTS_DIR)/hazards.rpt; echo "hazards: FAIL on $(BUILD_DIR)/final.def"; exit 1; fi

hazards-bad: $(BUILD_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@if HAZARDS_EDIT=tests/cases/hazards_fast_clock.tcl $(HAZARDS_RUN) > $(REPORTS_DIR)/hazards_bad.rpt 2>&1; then \
		grep -h '^HAZARDS' $(REPORTS_DIR)/hazards_bad.rpt; echo "hazards-bad: the check passed a 600 ps clock"; exit 1; \
	elif line=$$(grep -h -m1 '^HAZARDS: FAIL [a-z]' $(REPORTS_DIR)/hazards_bad.rpt); then \
		echo "hazards-bad: refused as expected: $$line"; \
	else tail -3 $(REPORTS_DIR)/hazards_bad.rpt; echo "hazards-bad: failed, but not on a slack"; exit 1; fi
