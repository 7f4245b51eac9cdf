# HAND-OFF CONSTRAINTS AND MODEL CHECKS
TOP ?= mdp
BUILD_DIR ?= build/mdp
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_DIR ?= $(BUILD_DIR)/checks/handoff
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES := func shift
HANDOFF_TIMER := timeout 1800 sta -no_init -no_splash -exit -threads 4

HANDOFF_NETLIST := $(abspath $(BUILD_DIR))/final.v
HANDOFF_SPEF := $(abspath $(BUILD_DIR))/final.spef
HANDOFF_VIEWS_SDC := constraints/$(TOP)_views.sdc
HANDOFF_SCRIPTS := scripts/handoff_timing.tcl
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_RECORDS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/sdc/project_$(mode)_$(corner).tsv))
HANDOFF_FLAT_ARCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/models/flat_$(corner).tsv)

# LIMITS
# The written SDC is timed by the same timer on the same netlist, parasitics and libraries as the
# project's own constraints, with the reference pin named instead of found again, so any difference
# comes from the file. 0.1 ps lies above the 0.001 ps step of the printed slacks.
HANDOFF_SDC_TOLERANCE := 0.1
# A model arc may differ from flat timing by 1 ps, an eighth of the 8 ps hold uncertainty, so that a
# model error uses up little of it at the chip. That leaves room for small differences between the
# timer that wrote the models and this one, and for the models' interpolation between load points.
HANDOFF_MODEL_TOLERANCE := 1.0
# Input slew (ps) and output load (fF) pairs: the views' own setting, with no driver and the 5 fF load,
# and a driven one that lies on the slew points of every table of the models.
HANDOFF_MODEL_POINTS := 0 5 40 20

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad check-models check-models-bad
.DELETE_ON_ERROR:

# HAND-OFF SDC
# One file a mode and corner, since the register nearest the mean clock arrival differs between corners.
# The session that writes a file also records the timing of the project's own constraints.
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDC_DIR)/$(TOP)_%.sdc $(HANDOFF_CHECK_DIR)/sdc/project_%.tsv: scripts/handoff_sdc.tcl $(HANDOFF_SCRIPTS) \
		$(wildcard constraints/$(TOP)_*.sdc) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_SDC_DIR) $(HANDOFF_CHECK_DIR)/sdc
	@start=$$(date +%s); \
	env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		HANDOFF_CONSTRAINTS=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$(TOP)_$*.sdc \
		HANDOFF_RECORD=$(HANDOFF_CHECK_DIR)/sdc/project_$*.tsv \
		$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc/write_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_CHECK_DIR)/sdc/write_$*.log; exit 1; }; \
	grep -h '^HANDOFF-SDC:' $(HANDOFF_CHECK_DIR)/sdc/write_$*.log; \
	echo "handoff-sdc: $* in $$(( $$(date +%s) - start )) s"

# $(1) mode, $(2) corner, $(3) SDC to time, $(4) name of its log and record
define handoff_sdc_check
env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) \
	HANDOFF_RECORD=$(HANDOFF_CHECK_DIR)/sdc/project_$(1)_$(2).tsv HANDOFF_CHECK_RECORD=$(HANDOFF_CHECK_DIR)/sdc/$(4).tsv \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	$(HANDOFF_TIMER) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_DIR)/sdc/$(4).log 2>&1
endef

check-handoff-sdc: $(HANDOFF_SDCS) $(HANDOFF_RECORDS)
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			start=$$(date +%s); \
			$(call handoff_sdc_check,$${mode},$${corner},$(HANDOFF_SDC_DIR)/$(TOP)_$${mode}_$${corner}.sdc,check_$${mode}_$${corner}) \
				|| status=1; \
			grep -h -m6 '^HANDOFF-SDC-CHECK:' $(HANDOFF_CHECK_DIR)/sdc/check_$${mode}_$${corner}.log \
				|| tail -5 $(HANDOFF_CHECK_DIR)/sdc/check_$${mode}_$${corner}.log; \
			echo "check-handoff-sdc: $$mode $$corner in $$(( $$(date +%s) - start )) s"; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-handoff-sdc: FAIL"; exit 1; fi; \
	echo "check-handoff-sdc: every written SDC times as the project's own constraints"

check-handoff-sdc-bad: $(HANDOFF_SDC_DIR)/$(TOP)_func_ff.sdc $(HANDOFF_CHECK_DIR)/sdc/project_func_ff.tsv
	@mkdir -p $(HANDOFF_CHECK_DIR)/sdc/bad
	@sed -f tests/cases/handoff_sdc_hold_budget.sed $< > $(HANDOFF_CHECK_DIR)/sdc/bad/$(TOP)_func_ff.sdc
	@if cmp -s $< $(HANDOFF_CHECK_DIR)/sdc/bad/$(TOP)_func_ff.sdc; then \
		echo "check-handoff-sdc-bad: tests/cases/handoff_sdc_hold_budget.sed changes nothing in $<"; exit 1; fi
	@log=$(HANDOFF_CHECK_DIR)/sdc/bad_func_ff.log; \
	if $(call handoff_sdc_check,func,ff,$(HANDOFF_CHECK_DIR)/sdc/bad/$(TOP)_func_ff.sdc,bad_func_ff); then \
		grep -h '^HANDOFF-SDC-CHECK:' $$log; echo "check-handoff-sdc-bad: the check passed a bad SDC"; exit 1; \
	elif line=$$(grep -h -m1 -E '^HANDOFF-SDC-CHECK: FAIL func ff (hold_worst|stp_)' $$log); then \
		echo "check-handoff-sdc-bad: refused as expected: $$line"; \
	else tail -5 $$log; echo "check-handoff-sdc-bad: failed, but not on the planted budget"; exit 1; fi

# MODELS AGAINST FLAT TIMING
# Each model is read alone in a one-instance netlist and its arcs are compared with the routed design's
# at the same corner, both under the views' constraints with zero external delay at each point.
$(HANDOFF_CHECK_DIR)/models/flat_%.tsv: scripts/handoff_arcs.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_VIEWS_SDC) \
		$(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	@mkdir -p $(dir $@)
	@start=$$(date +%s); \
	env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
		HANDOFF_VIEWS_SDC=$(HANDOFF_VIEWS_SDC) HANDOFF_POINTS="$(HANDOFF_MODEL_POINTS)" HANDOFF_ARCS=$@ \
		$(HANDOFF_TIMER) scripts/handoff_arcs.tcl > $(dir $@)/flat_$*.log 2>&1 \
		|| { tail -5 $(dir $@)/flat_$*.log; exit 1; }; \
	grep -h '^HANDOFF-ARCS:' $(dir $@)/flat_$*.log; \
	echo "check-models: flat timing at $* in $$(( $$(date +%s) - start )) s"

# $(1) corner, $(2) model, $(3) name of its log and netlist
define handoff_model_check
env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_CORNER=$(1) HANDOFF_MODEL=$(2) \
	HANDOFF_ARCS=$(HANDOFF_CHECK_DIR)/models/flat_$(1).tsv HANDOFF_WRAPPER=$(HANDOFF_CHECK_DIR)/models/$(3).v \
	HANDOFF_VIEWS_SDC=$(HANDOFF_VIEWS_SDC) HANDOFF_TOLERANCE=$(HANDOFF_MODEL_TOLERANCE) \
	$(HANDOFF_TIMER) scripts/check_handoff_arcs.tcl > $(HANDOFF_CHECK_DIR)/models/$(3).log 2>&1
endef

check-models: $(HANDOFF_FLAT_ARCS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_CHECK_DIR)/models/model_$$corner.log; \
		$(call handoff_model_check,$${corner},$(HANDOFF_DIR)/$(TOP)_$${corner}.lib,model_$${corner}) || status=1; \
		grep -h "^HANDOFF-ARCS: $$corner " $$log; \
		grep -h -m10 '^HANDOFF-ARCS: FAIL' $$log; \
		grep -h '^HANDOFF-MODEL:' $$log || tail -5 $$log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-models: FAIL (logs in $(HANDOFF_CHECK_DIR)/models)"; exit 1; fi; \
	echo "check-models: every model arc within $(HANDOFF_MODEL_TOLERANCE) ps of flat timing"

check-models-bad: $(HANDOFF_CHECK_DIR)/models/flat_ss.tsv $(HANDOFF_DIR)/$(TOP)_ss.lib
	@mkdir -p $(HANDOFF_CHECK_DIR)/models/bad
	@sed -f tests/cases/handoff_model_edge.sed $(HANDOFF_DIR)/$(TOP)_ss.lib > $(HANDOFF_CHECK_DIR)/models/bad/$(TOP)_ss.lib
	@if cmp -s $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_CHECK_DIR)/models/bad/$(TOP)_ss.lib; then \
		echo "check-models-bad: tests/cases/handoff_model_edge.sed changes nothing in $(HANDOFF_DIR)/$(TOP)_ss.lib"; exit 1; fi
	@log=$(HANDOFF_CHECK_DIR)/models/bad_ss.log; \
	if $(call handoff_model_check,ss,$(HANDOFF_CHECK_DIR)/models/bad/$(TOP)_ss.lib,bad_ss); then \
		grep -h '^HANDOFF-MODEL:' $$log; echo "check-models-bad: the check passed a bad model"; exit 1; \
	elif line=$$(grep -h -m1 '^HANDOFF-ARCS: FAIL ss squash_valid late' $$log); then \
		echo "check-models-bad: refused as expected: $$line"; \
	else tail -5 $$log; echo "check-models-bad: failed, but not on the planted arc"; exit 1; fi
