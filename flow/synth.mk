# synth targets
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/txeq.v
# Release 1.0's sources, which ECO 1 patches, and the grade's, which its
# design file names (release 1.0's own in the 1.0 GHz grade)
RELEASE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
MODES := func shift capture
MODE_SDC := $(foreach mode,$(MODES),constraints/$(mode).sdc) constraints/common.tcl

# Yosys and ABC run on one thread, so this only sets the timing session's count
SYNTH_THREADS := 4

.PHONY: synth synth-timing

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) flow/synth.tcl

# A netlist equal to the last one keeps its file and date, so that an RTL
# change that maps to the same gates (a rewritten loop, a comment) leaves the
# layout stages as they are
$(SYNTH_DIR)/synth.done: $(BUILD)/stamps/synth
	mkdir -p $(SYNTH_DIR)
	if [ -f $(SYNTH_NETLIST) ]; then mv $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous; fi
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) yosys -c flow/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_NETLIST).previous; exit 1; }
	if cmp -s $(SYNTH_NETLIST) $(SYNTH_NETLIST).previous; then \
	  mv $(SYNTH_NETLIST).previous $(SYNTH_NETLIST); echo "synth: netlist unchanged, its date kept"; \
	else rm -f $(SYNTH_NETLIST).previous; fi
	grep -m 1 "$(notdir $(basename $(SYNTH_NETLIST)))$$" $(SYNTH_DIR)/cells_per_unit.txt
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.done ;

# Slow-corner timing of the netlist with ideal clocks and no wires, each mode
synth-timing: $(SYNTH_DIR)/timing/func.txt

$(SYNTH_DIR)/timing/func.txt: $(SYNTH_NETLIST) $(MODE_SDC) flow/synth_timing.tcl
	mkdir -p $(SYNTH_DIR)/timing
	for mode in $(MODES); do \
	  SYNTH_DIR=$(SYNTH_DIR) MODE=$$mode \
	    sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth_timing.tcl > $(SYNTH_DIR)/timing/$$mode.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/timing/$$mode.log; exit 1; }; \
	done
