# DROP-IN CHECK
TOP ?= mdp
BUILD_DIR ?= build/mdp
DROPIN_LEF ?= $(BUILD_DIR)/handoff/$(TOP).lef
DROPIN_DEF ?= $(BUILD_DIR)/final.def
DROPIN_DIR ?= $(BUILD_DIR)/checks/dropin
DROPIN_REFERENCE := tests/cases/abstract_release_1_1.txt
DROPIN_CASE := tests/cases/abstract_moved_pin.sed
DROPIN_SCRIPT := python3 scripts/abstract_reference.py --top $(TOP)

# REFERENCE
# Written once from the abstract of the release a grade must replace, then committed. Neither CI nor
# sign-off rewrites it.
ABSTRACT_RELEASE ?= 1.1 (commit daf1a47)

.PHONY: abstract-reference check-dropin check-dropin-bad check-dropin-def check-dropin-def-bad

abstract-reference:
	@test -n '$(ABSTRACT_REFERENCE_LEF)' || { echo "abstract-reference: no abstract given (ABSTRACT_REFERENCE_LEF=...)"; exit 1; }
	@$(DROPIN_SCRIPT) write $(ABSTRACT_REFERENCE_LEF) $(DROPIN_REFERENCE) \
		--source "$(notdir $(ABSTRACT_REFERENCE_LEF)) of release $(ABSTRACT_RELEASE), make abstract-reference"

# COMPARISON
# $(1) layout, $(2) log name
define dropin_compare
$(DROPIN_SCRIPT) compare $(1) $(DROPIN_REFERENCE) > $(DROPIN_DIR)/$(2).log 2>&1
endef

# $(1) layout, $(2) log name, $(3) target
define dropin_check
@mkdir -p $(DROPIN_DIR)
@$(call dropin_compare,$(1),$(2)); code=$$?; \
cat $(DROPIN_DIR)/$(2).log; \
if [ $$code -ne 0 ] || ! grep -q '^DROPIN: PASS' $(DROPIN_DIR)/$(2).log; then \
	echo "$(3): FAIL, $(1) is no drop-in for release 1.1"; exit 1; fi
endef

# An abstract left from an earlier layout would pass for the wrong reason, so it is refused when the
# layout beside it is newer.
DROPIN_LEF_LAYOUT = $(patsubst %/handoff/$(TOP).lef,%/final.def,$(DROPIN_LEF))

check-dropin:
	@if [ $(DROPIN_LEF_LAYOUT) -nt $(DROPIN_LEF) ]; then \
		echo "check-dropin: FAIL, $(DROPIN_LEF) is older than $(DROPIN_LEF_LAYOUT) (make handoff)"; exit 1; fi
	$(call dropin_check,$(DROPIN_LEF),lef,check-dropin)

check-dropin-def:
	$(call dropin_check,$(DROPIN_DEF),def,check-dropin-def)

# BAD INPUT
# The moved clock pin must be the difference found, so the refusal is matched to it.
# $(1) layout, $(2) copy with the moved pin, $(3) target
define dropin_refusal
@mkdir -p $(DROPIN_DIR)
@sed -f $(DROPIN_CASE) $(1) > $(DROPIN_DIR)/$(2) && ! cmp -s $(1) $(DROPIN_DIR)/$(2) || \
	{ echo "$(3): $(DROPIN_CASE) changes nothing in $(1)"; exit 1; }
@log=$(DROPIN_DIR)/$(basename $(2)).log; \
if $(call dropin_compare,$(DROPIN_DIR)/$(2),$(basename $(2))); then \
	cat $$log; echo "$(3): the check passed a moved pin"; exit 1; \
elif line=$$(grep -h -m1 '^  layout: pin clk ' $$log); then \
	grep -h '^DROPIN:' $$log; echo "$(3): refused as expected:$$line"; \
else cat $$log; echo "$(3): failed, but not on the moved pin"; exit 1; fi
endef

check-dropin-bad:
	$(call dropin_refusal,$(DROPIN_LEF),moved_pin.lef,check-dropin-bad)

check-dropin-def-bad:
	$(call dropin_refusal,$(DROPIN_DEF),moved_pin.def,check-dropin-def-bad)
