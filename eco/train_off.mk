# RELEASE 2.3.1 TRAIN_OFF ECO
# The release 2.3 sources stay as they are. The patches below are applied to a copy, which is
# synthesized for the equivalence checks; the ECO stage rewires spare cells of the routed release 2.3
# layout, and the flow's own final, GDS and check targets run on the result in a build folder of its own.
ECO_NAME := train_off
ECO_DIR := build/mdp_$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_START := build/mdp/final.odb
ECO_RTL = $(ECO_SRC)/rtl/mdp_pkg.sv $(filter-out $(ECO_SRC)/rtl/mdp_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) FINAL_FROM=11_$(ECO_NAME) RTL_FILES='$(ECO_RTL)'

.PHONY: eco-src eco-synth eco-bench eco-gds eco-function eco-signoff eco-own-checks eco-handoff eco-models eco-equiv eco-picture

# PATCHED COPY
# The copy holds the RTL, the bench, the interface specification and design.json, with the paths of
# design.json pointing into it.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/design.json: design.json doc/interface.rst $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.mk tb/*.rst tb/*.md tb/models/*.sv) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/doc
	@cp -r rtl tb design.json $(ECO_SRC)/
	@cp doc/interface.rst $(ECO_SRC)/doc/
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

# ECO STAGE
# The routed release 2.3 layout and the stage script. The stage runs again only when one of them
# changes in content.
$(ECO_DIR)/11_$(ECO_NAME).stamp: $(ECO_START) $(ECO_DIR)/lib/fakeregfile_128x64_fast.lib FORCE
	$(call stamp,$(ECO_START) flow/config.tcl flow/eco_spares.tcl $(FLOW_SDC) $(VIEWS_SDC),$(ROUTE_OPTIONS))

$(ECO_DIR)/11_$(ECO_NAME).odb: $(ECO_DIR)/11_$(ECO_NAME).stamp
	$(call timed,11_$(ECO_NAME),env ECO_START=$(ECO_START) ECO_NAME=$(ECO_NAME) $(PNR) flow/eco_spares.tcl)
	$(call matched,11_$(ECO_NAME))
	@grep -h '^ECO:.*\(new paths\|final\|spare cells used\|router\)' $(LOGS_DIR)/11_$(ECO_NAME).log

# The release 2.3 layout first, then the ECO on it, and the synthesized patched RTL that the
# equivalence checks compare it with.
eco-gds: gds eco-src
	$(ECO_MAKE) gds synth

# SIGN-OFF AND CHECKS OF THE ECO LAYOUT
eco-function: eco-src
	signoff run signoff/mdp_$(ECO_NAME).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$(ECO_NAME)_function

eco-signoff: eco-gds
	signoff run signoff/mdp_$(ECO_NAME).toml -j 8 --out build/signoff/$(ECO_NAME)
	$(MAKE) eco-own-checks

eco-own-checks: eco-src
	$(ECO_MAKE) own-checks check-masks check-masks-bad TB_DIR=$(ECO_SRC)/tb MASKS_BEFORE=build/mdp/final.gds \
		MASKS_AFTER=$(ECO_DIR)/final.gds

eco-handoff: eco-gds
	$(ECO_MAKE) handoff

# The ECO layout's timing models against its flat timing, after eco-handoff.
eco-models: eco-src
	$(ECO_MAKE) check-models

eco-equiv: eco-gds
	$(ECO_MAKE) equiv

# The spare cells that the ECO wired, in colour over the release 2.3 layout in grey.
eco-picture: eco-gds
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_picture.py -rd layout=$(ECO_DIR)/final.def \
		-rd start=build/mdp/final.def -rd used=$(ECO_DIR)/reports/11_$(ECO_NAME)_spares.txt -rd out=$(ECO_DIR)/final_eco.png
