# The low-power build's sources: ECO 3's patched copy with the power patch
# on it, applied to a copy of that copy. ECO 3's files stay as they are.
LP_PATCH := eco/lp_power.patch
LP_DIR := $(BUILD)/power
LP_SRC := $(LP_DIR)/src
LP_DESIGN := $(LP_DIR)/design.json

.PHONY: lp-sources
lp-sources: $(LP_DESIGN)

$(BUILD)/stamps/lp-sources: FORCE $(ECO3_DESIGN)
	@$(STAMP) $@ $(BUILD)/stamps/eco3-sources $(LP_PATCH) eco/design_copy.py

$(LP_DESIGN): $(BUILD)/stamps/lp-sources
	$(call patched_copy,$(ECO3_SRC),$(LP_PATCH),$(LP_SRC))
