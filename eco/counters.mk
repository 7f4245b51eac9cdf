# RELEASE 1.1 COUNTERS ECO
# The 1.0 sources stay as they are. The patches below are applied to a copy, which is synthesized; the
# ECO stage then patches the routed 1.0 layout with the difference, and the flow's own final, GDS and
# check targets run on the result in a build folder of its own.
ECO_NAME := counters
ECO_DIR := build/mdp_$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_START := build/mdp/final.odb
ECO_RTL = $(ECO_SRC)/rtl/mdp_pkg.sv $(filter-out $(ECO_SRC)/rtl/mdp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) FINAL_FROM=11_$(ECO_NAME) RTL_FILES='$(ECO_RTL)'

.PHONY: eco-picture eco-src eco-synth eco-patch eco-bench eco-gds eco-function eco-signoff eco-own-checks eco-handoff eco-equiv

# PATCHED COPY
# The copy holds the RTL, the bench and design.json, with the paths of design.json pointing into it.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json
	@echo "eco-src: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-synth: eco-src
	$(ECO_MAKE) synth

# The patched bench on the patched RTL, in Verilator, and its injected faults.
eco-bench: eco-src
	$(ECO_MAKE) bench bench-inject TB_DIR=$(ECO_SRC)/tb BENCH_DIR=$(ECO_DIR)/bench

eco-patch: eco-src
	$(ECO_MAKE) $(ECO_DIR)/eco_patch.tcl

# ECO STAGE
# The routed 1.0 layout, the patch that scripts/eco_cones.py computes from its netlist and the new one,
# and the stage script. The stage runs again only when one of them changes in content.
$(ECO_DIR)/eco_patch.tcl: $(ECO_DIR)/1_synth.v build/mdp/final.v scripts/eco_cones.py $(ECO_DIR)/checks/models/functions.json
	@mkdir -p $(ECO_DIR)/reports
	@rm -rf $(ECO_DIR)/eco_proofs
	python3 scripts/eco_cones.py build/mdp/final.v $(ECO_DIR)/1_synth.v $(ECO_DIR)/checks/models/functions.json \
		--cells $(ECO_DIR)/checks/models/cells.v --proofs $(ECO_DIR)/eco_proofs \
		--patch $@ --report $(ECO_DIR)/reports/eco_cones.rpt

$(ECO_DIR)/11_$(ECO_NAME).stamp: $(ECO_START) $(ECO_DIR)/eco_patch.tcl $(ECO_DIR)/lib/fakeregfile_128x64_fast.lib FORCE
	$(call stamp,$(ECO_START) $(basename $(ECO_START)).spef $(ECO_DIR)/eco_patch.tcl flow/config.tcl flow/eco_$(ECO_NAME).tcl $(FLOW_SDC) $(VIEWS_SDC),$(ROUTE_OPTIONS))

$(ECO_DIR)/11_$(ECO_NAME).odb: $(ECO_DIR)/11_$(ECO_NAME).stamp
	$(call timed,11_$(ECO_NAME),env ECO_START=$(ECO_START) $(PNR) flow/eco_$(ECO_NAME).tcl)
	$(call matched,11_$(ECO_NAME))
	@grep -h '^ECO:.*\(final\|added\)' $(LOGS_DIR)/11_$(ECO_NAME).log

# The 1.0 layout first, then the ECO on it.
eco-gds: gds eco-src
	$(ECO_MAKE) gds

# SIGN-OFF AND CHECKS OF THE ECO LAYOUT
eco-function: eco-src
	signoff run signoff/mdp_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO_NAME)_function

eco-signoff: eco-gds
	signoff run signoff/mdp_$(ECO_NAME).toml -j 8 --out build/signoff/$(ECO_NAME)
	$(MAKE) eco-own-checks

eco-own-checks: eco-src
	$(ECO_MAKE) own-checks check-floorplan-final

eco-handoff: eco-gds
	$(ECO_MAKE) handoff

eco-equiv: eco-synth
	$(ECO_MAKE) equiv

# The ECO's cells in colour over the 1.0 layout in grey (runs/layout_eco_counters.png).
eco-picture: eco-gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd layout=$(ECO_DIR)/final.def \
		-rd start=build/mdp/final.def -rd out=$(ECO_DIR)/final_eco.png
