# ECO 3: every effect of a transfer follows one flop's sample of its valids at
# the handshake edge, so valids that fall as that edge samples them give the
# transfer's whole effect or none. The patch is applied to a copy of ECO 2's
# patched sources, and the 1.0 GHz block, the 1.25 GHz grade and the
# low-power build are made from the result.
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCH := eco/eco3.patch
ECO3_DESIGN := $(ECO3_DIR)/design.json

.PHONY: eco3-sources
eco3-sources: $(ECO3_DESIGN)

$(BUILD)/stamps/eco3-sources: FORCE $(ECO2_DESIGN)
	@$(STAMP) $@ $(BUILD)/stamps/eco2-sources $(ECO3_PATCH) eco/design_copy.py

$(ECO3_DESIGN): $(BUILD)/stamps/eco3-sources
	$(call patched_copy,$(ECO2_SRC),$(ECO3_PATCH),$(ECO3_SRC))

# Bench of the patched copy on its RTL, by the rules of tb.mk
.PHONY: eco3-bench
eco3-bench: $(ECO3_DESIGN)
	@$(MAKE) --no-print-directory bench TB_DESIGN=$(ECO3_DESIGN) TB_BUILD=$(ECO3_DIR)/tb
