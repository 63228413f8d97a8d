# Timing of the scan_clk pulse that enters capture, on the final netlist with its extracted wires
CAPTURE_ENTRY_NETLIST ?= $(BUILD)/pnr/6_final.v
CAPTURE_ENTRY_SPEF ?= $(BUILD)/pnr/6_final.spef
CAPTURE_ENTRY_BUILD ?= $(BUILD)/capture-entry
CAPTURE_ENTRY_CORNERS := ss ff
CAPTURE_ENTRY_STA := timeout 1800 sta -no_init -no_splash -threads 2 -exit

# One sta session of the script. $(1) is the output folder, $(2) the corner,
# $(3) the parasitics and $(4) the constraints folder.
define capture_entry_session
mkdir -p $(1); \
rm -f $(1)/entry_$(2).log $(1)/entry_$(2).rpt; \
CAPTURE_ENTRY_OUT=$(1) CAPTURE_ENTRY_CORNER=$(2) CAPTURE_ENTRY_NETLIST=$(CAPTURE_ENTRY_NETLIST) \
CAPTURE_ENTRY_SPEF=$(3) CAPTURE_ENTRY_CONSTRAINTS=$(4) \
  $(CAPTURE_ENTRY_STA) tests/scan/capture_entry.tcl > $(1)/entry_$(2).log 2>&1; \
grep -q "^capture_entry: PASS $(2)" $(1)/entry_$(2).log
endef

# SS and then FF, one session at a time, then the figures of both. The target
# runs on every call, since the netlist is named by a variable. It fails on
# any negative slack, so a miss stays a failure.
.PHONY: capture-entry-timing
capture-entry-timing: tests/scan/capture_entry.tcl tests/read_extracted.tcl tests/scan/capture_entry.py $(CAPTURE_ENTRY_NETLIST) $(CAPTURE_ENTRY_SPEF)
	@for corner in $(CAPTURE_ENTRY_CORNERS); do \
	  $(call capture_entry_session,$(CAPTURE_ENTRY_BUILD),$$corner,$(CAPTURE_ENTRY_SPEF),constraints) \
	    || { grep -v 'Warning 198' $(CAPTURE_ENTRY_BUILD)/entry_$$corner.log | tail -n 5; \
	         echo "capture-entry-timing $$corner: FAIL, see $(CAPTURE_ENTRY_BUILD)/entry_$$corner.log"; exit 1; }; \
	done
	python3 tests/scan/capture_entry.py $(CAPTURE_ENTRY_BUILD) $(CAPTURE_ENTRY_CORNERS)

# Broken inputs at SS, each of which must fail: parasitics without the wire of
# the feedback clock root (fb_clk_int), constraints that also hold the
# feedback merge cell's scan input low, as capture does, the SS report without
# its hold table, and constraints with 200 ps of hold uncertainty, which give
# negative hold. Run after capture-entry-timing, whose SS report it copies.
CAPTURE_ENTRY_BROKEN := $(CAPTURE_ENTRY_BUILD)/broken

.PHONY: capture-entry-timing-broken
capture-entry-timing-broken: tests/scan/capture_entry.tcl tests/read_extracted.tcl tests/scan/capture_entry.py $(CAPTURE_ENTRY_BUILD)/entry_ss.rpt
	rm -rf $(CAPTURE_ENTRY_BROKEN)
	mkdir -p $(CAPTURE_ENTRY_BROKEN)/missing_wire $(CAPTURE_ENTRY_BROKEN)/no_hold_table \
	  $(CAPTURE_ENTRY_BROKEN)/leg_held/constraints $(CAPTURE_ENTRY_BROKEN)/hold_margin/constraints
	awk '$$2 == "fb_clk_int" && !id {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} \
	  skip && $$1 == "*END" {skip = 0; cut++} END {exit cut != 1}' \
	  $(CAPTURE_ENTRY_SPEF) > $(CAPTURE_ENTRY_BROKEN)/missing_wire/final.spef
	! { $(call capture_entry_session,$(CAPTURE_ENTRY_BROKEN)/missing_wire,ss,$(CAPTURE_ENTRY_BROKEN)/missing_wire/final.spef,constraints); }
	grep -q 'capture_entry: 1 drivers without parasitics' $(CAPTURE_ENTRY_BROKEN)/missing_wire/entry_ss.log
	@echo "capture-entry-timing broken missing_wire: failed as it must"
	cp constraints/common.tcl $(CAPTURE_ENTRY_BROKEN)/leg_held/constraints/
	{ cat constraints/shift.sdc; echo 'set_case_analysis 0 [get_pins u_occ_fb/u_merge/u_or/B]'; } \
	  > $(CAPTURE_ENTRY_BROKEN)/leg_held/constraints/shift.sdc
	! { $(call capture_entry_session,$(CAPTURE_ENTRY_BROKEN)/leg_held,ss,$(CAPTURE_ENTRY_SPEF),$(CAPTURE_ENTRY_BROKEN)/leg_held/constraints); }
	grep -q 'capture_entry: .* gets no scan_clk edge through a scan leg' $(CAPTURE_ENTRY_BROKEN)/leg_held/entry_ss.log
	@echo "capture-entry-timing broken leg_held: failed as it must"
	awk '/^Slack, hold/ {skip = 1} !skip {print} skip && /^$$/ {skip = 0}' \
	  $(CAPTURE_ENTRY_BUILD)/entry_ss.rpt > $(CAPTURE_ENTRY_BROKEN)/no_hold_table/entry_ss.rpt
	! python3 tests/scan/capture_entry.py $(CAPTURE_ENTRY_BROKEN)/no_hold_table ss > $(CAPTURE_ENTRY_BROKEN)/no_hold_table/check.log
	grep -q "FAIL, no section 'Slack, hold (ps)'" $(CAPTURE_ENTRY_BROKEN)/no_hold_table/check.log
	@echo "capture-entry-timing broken no_hold_table: failed as it must"
	cp constraints/shift.sdc $(CAPTURE_ENTRY_BROKEN)/hold_margin/constraints/
	sed 's/^set_clock_uncertainty -hold 10 /set_clock_uncertainty -hold 200 /' constraints/common.tcl \
	  > $(CAPTURE_ENTRY_BROKEN)/hold_margin/constraints/common.tcl
	! cmp -s constraints/common.tcl $(CAPTURE_ENTRY_BROKEN)/hold_margin/constraints/common.tcl
	$(call capture_entry_session,$(CAPTURE_ENTRY_BROKEN)/hold_margin,ss,$(CAPTURE_ENTRY_SPEF),$(CAPTURE_ENTRY_BROKEN)/hold_margin/constraints)
	! python3 tests/scan/capture_entry.py $(CAPTURE_ENTRY_BROKEN)/hold_margin ss > $(CAPTURE_ENTRY_BROKEN)/hold_margin/check.log
	grep -q '^capture-entry ss hold: FAIL, [1-9][0-9]* negative slacks' $(CAPTURE_ENTRY_BROKEN)/hold_margin/check.log
	@echo "capture-entry-timing broken hold_margin: failed as it must"
