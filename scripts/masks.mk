# MASK LAYERS OF A METAL-ONLY ECO
MASKS_BEFORE ?= build/mdp/final.gds
MASKS_AFTER ?= build/mdp_train_off/final.gds
MASKS_ALLOWED ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
MASKS_DIR ?= build/masks
MASKS_THREADS := 4
MASKS_RUN := timeout 600 klayout -zz -r scripts/mask_layers.py
MASKS_CASE := timeout 300 klayout -zz -r

# The flow's GDS keeps the DEF's placement blockages beside the macros, on a layer that the DEF reader
# numbers itself (31/0) and the platform's layer map does not name. It is named here, so that any
# other layer without a name still fails the check.
MASKS_NAMES ?= 31/0=PLACEMENT_BLK

.PHONY: check-masks check-masks-self check-masks-metal check-masks-bad

# COMPARISON
# $(1) before, $(2) after, $(3) record name. The record is written by the script at its verdict, so a
# run that stops early leaves none.
define masks_compare
mkdir -p $(MASKS_DIR) && rm -f $(MASKS_DIR)/$(3).rpt && \
$(MASKS_RUN) -rd before=$(1) -rd after=$(2) -rd allowed="$(MASKS_ALLOWED)" -rd names="$(MASKS_NAMES)" \
	-rd threads=$(MASKS_THREADS) -rd report=$(MASKS_DIR)/$(3).rpt > $(MASKS_DIR)/$(3).log 2>&1
endef

# $(1) record name, $(2) target
define masks_show
if [ ! -f $(MASKS_DIR)/$(1).rpt ]; then tail -5 $(MASKS_DIR)/$(1).log; echo "$(2): FAIL, the comparison did not finish (log $(MASKS_DIR)/$(1).log)"; exit 1; fi; \
grep -v ' same$$' $(MASKS_DIR)/$(1).rpt
endef

check-masks:
	@$(call masks_compare,$(MASKS_BEFORE),$(MASKS_AFTER),compare); code=$$?; \
	$(call masks_show,compare,check-masks); \
	if [ $$code -ne 0 ] || ! grep -q '^MASKS: PASS' $(MASKS_DIR)/compare.rpt; then \
		echo "check-masks: FAIL, $(MASKS_AFTER) against $(MASKS_BEFORE) (record $(MASKS_DIR)/compare.rpt)"; exit 1; fi; \
	echo "check-masks: PASS, only layers of $(MASKS_ALLOWED) differ"

# CASES
# The layout against itself must show no difference at all.
check-masks-self:
	@$(call masks_compare,$(MASKS_BEFORE),$(MASKS_BEFORE),self); code=$$?; \
	$(call masks_show,self,check-masks-self); \
	if [ $$code -eq 0 ] && grep -q '^MASKS: PASS, no layer differs' $(MASKS_DIR)/self.rpt && \
		! grep -q ' DIFFERS' $(MASKS_DIR)/self.rpt; then echo "check-masks-self: no layer differs, as expected"; \
	else echo "check-masks-self: FAIL, the layout differs from itself"; exit 1; fi

# One shape added on M3 must be listed, and pass.
check-masks-metal:
	@mkdir -p $(MASKS_DIR)
	@$(MASKS_CASE) tests/cases/masks_metal_added.py -rd gds=$(MASKS_BEFORE) -rd out=$(MASKS_DIR)/metal_added.gds
	@$(call masks_compare,$(MASKS_BEFORE),$(MASKS_DIR)/metal_added.gds,metal_added); code=$$?; \
	$(call masks_show,metal_added,check-masks-metal); \
	if [ $$code -eq 0 ] && grep -q '^MASKS: PASS' $(MASKS_DIR)/metal_added.rpt && \
		grep -Eq '^M3 drawing +30/0 +allowed .* DIFFERS' $(MASKS_DIR)/metal_added.rpt && \
		[ $$(grep -c ' DIFFERS' $(MASKS_DIR)/metal_added.rpt) -eq 1 ]; then \
		echo "check-masks-metal: the M3 shape is listed and allowed, as expected"; \
	else echo "check-masks-metal: FAIL, the added M3 shape was not found alone, or was refused"; exit 1; fi

# BAD INPUT
# One logic cell moved by a site changes the base layers. The refusal must name Active, which no
# metal-only change can touch.
check-masks-bad:
	@mkdir -p $(MASKS_DIR)
	@$(MASKS_CASE) tests/cases/masks_base_moved.py -rd gds=$(MASKS_BEFORE) -rd out=$(MASKS_DIR)/base_moved.gds
	@$(call masks_compare,$(MASKS_BEFORE),$(MASKS_DIR)/base_moved.gds,base_moved); code=$$?; \
	$(call masks_show,base_moved,check-masks-bad); \
	if [ $$code -eq 0 ]; then echo "check-masks-bad: FAIL, the check passed a moved cell"; exit 1; \
	elif grep -Eq '^Active drawing +11/0 +fixed .* DIFFERS' $(MASKS_DIR)/base_moved.rpt && \
		grep -q '^MASKS: FAIL, .*Active drawing (11/0)' $(MASKS_DIR)/base_moved.rpt; then \
		echo "check-masks-bad: refused as expected, Active drawing (11/0) differs"; \
	else echo "check-masks-bad: the check failed, but not on Active"; exit 1; fi
