# Four-state reset check in Icarus, on the RTL and on a netlist: the
# synthesized one by default, the final one in make signoff
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_NETLIST ?= $(BUILD)/synth/txeq.v
XCHECK_TB ?= tests/xcheck/xcheck_tb.sv
XCHECK_MACROS := $(wildcard tb/models/*.v)

# Kit cell models as libraries, so that only the cells in use are elaborated
XCHECK_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELL_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,asap7sc7p5t_$(group).v)

# Icarus notes on the kit models' timing blocks, which this check does not use
XCHECK_QUIET := Timing checks are not supported\|ifnone with an edge

# A run passes only with its PASS line and no FAIL line, so a crash or a
# time-out fails it.
define xcheck_run
	@rm -f $(XCHECK_BUILD)/$(1).log
	timeout 1800 vvp -n $(XCHECK_BUILD)/$(1).vvp > $(XCHECK_BUILD)/$(1).log 2>&1 || true
	@grep -m 20 'xcheck:' $(XCHECK_BUILD)/$(1).log || true
	@grep -q '^xcheck: PASS' $(XCHECK_BUILD)/$(1).log && ! grep -q 'FAIL' $(XCHECK_BUILD)/$(1).log \
	  || { echo "xcheck $(1): FAIL, see $(XCHECK_BUILD)/$(1).log"; exit 1; }
	@echo "xcheck $(1): pass"
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_BUILD)/rtl.vvp
	$(call xcheck_run,rtl)

xcheck-netlist: $(XCHECK_BUILD)/netlist.vvp
	$(call xcheck_run,netlist)

$(XCHECK_BUILD)/rtl.vvp: tests/xcheck/xcheck.mk $(XCHECK_TB) $(XCHECK_RTL) $(XCHECK_MACROS)
	@mkdir -p $(XCHECK_BUILD)
	@rm -f $@
	iverilog -g2012 -o $@ -s xcheck_tb $(XCHECK_TB) $(XCHECK_RTL) $(XCHECK_MACROS) \
	  $(addprefix -l $(XCHECK_CELL_DIR)/,$(XCHECK_CELL_FILES)) 2>&1 | grep -v '$(XCHECK_QUIET)' || true
	@test -s $@

# The kit models exist only for RVT, so the netlist is read with every flavor
# renamed to it. Their flops switch in zero time, which races the extra clock
# gate cell in front of the capture and correlator registers, so the copies
# give every flop and latch output 10 ps.
$(XCHECK_BUILD)/cells/%.v: $(XCHECK_CELL_DIR)/%.v
	@mkdir -p $(XCHECK_BUILD)/cells
	sed 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' $< > $@

$(XCHECK_BUILD)/netlist.v: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_BUILD)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(XCHECK_BUILD)/netlist.vvp: tests/xcheck/xcheck.mk $(XCHECK_TB) $(XCHECK_BUILD)/netlist.v $(XCHECK_MACROS) \
    $(addprefix $(XCHECK_BUILD)/cells/,$(XCHECK_CELL_FILES))
	@rm -f $@
	grep -c 'buf #0.01' $(XCHECK_BUILD)/cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
	iverilog -g2012 -o $@ -s xcheck_tb $(XCHECK_TB) $(XCHECK_BUILD)/netlist.v $(XCHECK_MACROS) \
	  $(addprefix -l $(XCHECK_BUILD)/cells/,$(XCHECK_CELL_FILES)) -l $(XCHECK_CELL_DIR)/empty.v \
	  2>&1 | grep -v '$(XCHECK_QUIET)' || true
	@test -s $@
