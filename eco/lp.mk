# The low-power build's sources: ECO 2's patched copy with the power patch
# on it, applied to a copy of that copy. ECO 2's files stay as they are.
LP_PATCH := eco/lp_power.patch
LP_DIR := $(BUILD)/power
LP_SRC := $(LP_DIR)/src
LP_DESIGN := $(LP_DIR)/design.json

.PHONY: lp-sources
lp-sources: $(LP_DESIGN)

$(BUILD)/stamps/lp-sources: FORCE $(ECO2_DESIGN)
	@$(STAMP) $@ $(BUILD)/stamps/eco2-sources $(LP_PATCH) eco/design_copy.py

$(LP_DESIGN): $(BUILD)/stamps/lp-sources
	$(call patched_copy,$(ECO2_SRC),$(LP_PATCH),$(LP_SRC))
