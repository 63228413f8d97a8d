# Clock crossings on a final database and its extracted wires: the paths
# between scan_clk and dac_clk in capture, and the integration notes' window
# for the dac_clk and ctl_clk skew and their rule for the scan_en fall
CROSSINGS_DB ?= $(PNR_DIR)/6_final.odb
CROSSINGS_SPEF ?= $(PNR_DIR)/6_final.spef
CROSSINGS_BUILD ?= $(BUILD)/crossings
CROSSINGS_THREADS ?= 4
CROSSINGS_OPENROAD := timeout 1800 openroad -no_init -no_splash -threads $(CROSSINGS_THREADS) -exit

# The window and the lead as the integration notes give them (sections
# Control and DAC clock alignment, At-speed capture), in ps: how far the
# ctl_clk edge may come after and before the dac_clk edge at FF and at SS in
# the build's row, and how early scan_en must fall ahead of a scan_clk edge.
# Each build has its own row (runs g1250-5, lp-7, std-2).
ifeq ($(GRADE),1250)
CROSSINGS_WINDOW_FF := 20.3 90.7
CROSSINGS_WINDOW_SS := 20.7 209.8
else ifeq ($(GRADE),lp)
CROSSINGS_WINDOW_FF := 16.4 92.4
CROSSINGS_WINDOW_SS := 55.1 209.9
else ifeq ($(GRADE),std)
CROSSINGS_WINDOW_FF := 11.7 93.5
CROSSINGS_WINDOW_SS := 43.2 216.4
else
# Releases 1.0 and 1.1: the narrower side of each of the two layouts that
# release 1.0's build has given (integration notes, Control and DAC clock
# alignment)
CROSSINGS_WINDOW_FF := 21.9 82.5
CROSSINGS_WINDOW_SS := 63.2 183.1
endif
CROSSINGS_LEAD := 1500

# $(call crossings_session,FOLDER,MODE,CORNER,PARASITICS,CONSTRAINTS[,ENV]):
# one OpenROAD session on the database, false when the script stops
define crossings_session
mkdir -p $(1); \
rm -f $(1)/$(2)_$(3).txt $(1)/$(2)_$(3).log; \
CROSSINGS_OUT=$(1) CROSSINGS_MODE=$(2) CROSSINGS_CORNER=$(3) CROSSINGS_DB=$(CROSSINGS_DB) \
CROSSINGS_SPEF=$(4) CROSSINGS_CONSTRAINTS=$(5) $(6) \
  $(CROSSINGS_OPENROAD) tests/scan/crossings.tcl > $(1)/$(2)_$(3).log 2>&1 \
  && grep -q "^crossings: read $(2) $(3)$$" $(1)/$(2)_$(3).log \
  || { grep '^crossings\|^Error' $(1)/$(2)_$(3).log | tail -n 5; \
       echo "crossings $(2) $(3): FAIL, see $(1)/$(2)_$(3).log"; false; }
endef

# The database and wires are not prerequisites, so that a missing one fails
# here instead of starting a build. The target runs on every call.
.PHONY: crossings crossings-integration crossings-broken

crossings: tests/scan/crossings.tcl tests/scan/crossings.py
	@$(call crossings_session,$(CROSSINGS_BUILD),capture,ss,$(CROSSINGS_SPEF),constraints)
	@$(call crossings_session,$(CROSSINGS_BUILD),capture,ff,$(CROSSINGS_SPEF),constraints)
	@set -o pipefail; python3 tests/scan/crossings.py crossings $(CROSSINGS_BUILD) \
	  | tee $(CROSSINGS_BUILD)/crossings.txt

crossings-integration: tests/scan/crossings.tcl tests/scan/crossings.py
	@$(call crossings_session,$(CROSSINGS_BUILD),func,ss,$(CROSSINGS_SPEF),constraints)
	@$(call crossings_session,$(CROSSINGS_BUILD),func,ff,$(CROSSINGS_SPEF),constraints)
	@$(call crossings_session,$(CROSSINGS_BUILD),shift,ss,$(CROSSINGS_SPEF),constraints)
	@set -o pipefail; python3 tests/scan/crossings.py integration $(CROSSINGS_BUILD) \
	  --window-ff $(CROSSINGS_WINDOW_FF) --window-ss $(CROSSINGS_WINDOW_SS) --lead $(CROSSINGS_LEAD) \
	  | tee $(CROSSINGS_BUILD)/integration.txt

# Broken inputs, each of which must fail: constraints without the hold cuts
# between scan_clk and dac_clk in capture, constraints without their bounds,
# wires without the scan_clk port's net, and no wires at all
CROSSINGS_BROKEN := $(CROSSINGS_BUILD)/broken
comma := ,
CROSSINGS_CUT = -e '$(1).* -from \[get_clocks scan_clk\] -to \[get_clocks dac_clk\]' \
  -e '$(1).* -from \[get_clocks dac_clk\] -to \[get_clocks scan_clk\]'

# $(call crossings_cut,NAME,LINE START,CORNER,MESSAGE): the constraints
# without the two lines that start so, read at CORNER, must fail with MESSAGE
define crossings_cut
mkdir -p $(CROSSINGS_BROKEN)/$(1)/constraints
cp constraints/capture.sdc $(CROSSINGS_BROKEN)/$(1)/constraints
grep -v $(call CROSSINGS_CUT,$(2)) constraints/common.tcl > $(CROSSINGS_BROKEN)/$(1)/constraints/common.tcl
test $$(diff constraints/common.tcl $(CROSSINGS_BROKEN)/$(1)/constraints/common.tcl | grep -c '^<') -eq 2
! { $(call crossings_session,$(CROSSINGS_BROKEN)/$(1),capture,$(3),$(CROSSINGS_SPEF),$(CROSSINGS_BROKEN)/$(1)/constraints); \
    python3 tests/scan/crossings.py crossings $(CROSSINGS_BROKEN)/$(1) --corners $(3) \
      > $(CROSSINGS_BROKEN)/$(1)/check.txt; }
cat $(CROSSINGS_BROKEN)/$(1)/check.txt
grep -q '$(4)' $(CROSSINGS_BROKEN)/$(1)/check.txt
@echo "crossings-broken $(1): failed as it must"
endef

crossings-broken: tests/scan/crossings.tcl tests/scan/crossings.py
	rm -rf $(CROSSINGS_BROKEN)
	mkdir -p $(CROSSINGS_BROKEN)/missing_net $(CROSSINGS_BROKEN)/no_wires
	$(call crossings_cut,no_hold_cut,set_false_path -hold,ff,^crossings hold at FF$(comma) scan_clk to dac_clk: FAIL$(comma) [1-9][0-9]* endpoints timed for hold)
	$(call crossings_cut,no_bound,set_max_delay,ss,^crossings setup at SS$(comma) scan_clk to dac_clk: FAIL$(comma) [1-9][0-9]* endpoints timed without the fast bound)
	awk '$$2 == "scan_clk" && !id {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} \
	  skip && $$1 == "*END" {skip = 0; cut++} END {exit cut != 1}' \
	  $(CROSSINGS_SPEF) > $(CROSSINGS_BROKEN)/missing_net/final.spef
	! { $(call crossings_session,$(CROSSINGS_BROKEN)/missing_net,capture,ss,$(CROSSINGS_BROKEN)/missing_net/final.spef,constraints); }
	grep -q '^crossings: no parasitics for the driver scan_clk$$' $(CROSSINGS_BROKEN)/missing_net/capture_ss.log
	@echo "crossings-broken missing_net: failed as it must"
	! { $(call crossings_session,$(CROSSINGS_BROKEN)/no_wires,capture,ss,$(CROSSINGS_BROKEN)/no_wires/final.spef,constraints); }
	grep -q 'crossings: the parasitics .* is missing' $(CROSSINGS_BROKEN)/no_wires/capture_ss.log
	@echo "crossings-broken no_wires: failed as it must"
