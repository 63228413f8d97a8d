# ECO 2: a transfer withdrawn before its handshake is dropped. The patch is
# applied to a copy of release 1.1's patched sources, and every build since
# is made from the result.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_DESIGN := $(ECO2_DIR)/design.json

.PHONY: eco2-sources
eco2-sources: $(ECO2_DESIGN)

$(BUILD)/stamps/eco2-sources: FORCE $(ECO1_DESIGN)
	@$(STAMP) $@ $(BUILD)/stamps/eco1-sources $(ECO2_PATCH) eco/design_copy.py

# $(call patched_copy,FROM,PATCH,TO): a copy of the sources in FROM with
# PATCH applied, in TO, and the design file $@ that names them
define patched_copy
rm -rf $(3)
mkdir -p $(3)
cp -r $(1)/. $(3)
patch -p1 --no-backup-if-mismatch -d $(3) < $(2)
python3 eco/design_copy.py $(3)/design.json $(3) > $@.part
mv $@.part $@
endef

$(ECO2_DESIGN): $(BUILD)/stamps/eco2-sources
	$(call patched_copy,$(ECO1_SRC),$(ECO2_PATCH),$(ECO2_SRC))

# Bench of the patched copy on its RTL, by the rules of tb.mk
.PHONY: eco2-bench
eco2-bench: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory bench TB_DESIGN=$(ECO2_DESIGN) TB_BUILD=$(ECO2_DIR)/tb

# The same bench on release 1.1's RTL must fail its new run, in which a
# master in reset withdraws its transfers. Only that run is made.
ECO2_RELEASE11_TB_BUILD := $(ECO2_DIR)/tb-release11
ECO2_RELEASE11_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO2_WITHDRAWN_CHECK := withdrawn, ctl_rst_n fell
ECO2_RELEASE11_LOG := $(ECO2_RELEASE11_TB_BUILD)/test=withdrawn.log

.PHONY: eco2-bench-release11
eco2-bench-release11: $(ECO2_DESIGN) $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory $(ECO2_RELEASE11_TB_BUILD)/txeq_tb TB_DESIGN=$(ECO2_DESIGN) \
	  TB_BUILD=$(ECO2_RELEASE11_TB_BUILD) TB_RTL="$(ECO2_RELEASE11_RTL)"
	$(ECO2_RELEASE11_TB_BUILD)/txeq_tb +test=withdrawn +period_ns=$(TB_PERIOD) > $(ECO2_RELEASE11_LOG) 2>&1 || true
	@grep -m 8 '^ERROR.*$(ECO2_WITHDRAWN_CHECK)' $(ECO2_RELEASE11_LOG) \
	  || { echo "eco2-bench-release11: the withdrawn transfer check did not fire, see $(ECO2_RELEASE11_LOG)"; exit 1; }
	@grep '^withdrawn: ' $(ECO2_RELEASE11_LOG)
	@grep -v '^- ' $(ECO2_RELEASE11_LOG) | tail -n 1
	@grep -v '^- ' $(ECO2_RELEASE11_LOG) | tail -n 1 | grep -q '^BENCH FAIL'
	@echo "eco2-bench-release11: the withdrawn transfer check fails on release 1.1's RTL, as it must"
