# Control reset swept across an AXI ready edge, on a netlist of txeq_regs
#
# The register block is mapped as flow/synth.tcl maps it and simulated with
# its cells' delays from OpenSTA at SS and at TT, inside the rest of the block
# at RTL. The simulation has no wires (no parasitics, and no delay from the
# block's pins to the register block's ports), ideal clocks with no insertion
# delay, skew or transition, and no timing checks. A flop takes the value that
# its D pin has at the clock edge, so metastability and setup or hold
# violations are not modelled, and a reset fall inside a flop's setup and hold
# window resolves to one clean value. Each arc takes the largest delay of its
# min, typical and max values and of its conditions.
RACE_DESIGN ?= $(ECO3_DESIGN)
RACE_BUILD ?= $(BUILD)/race
RACE_CORNERS := ss tt

# Four writes, each with d from 0.40 ns down to -0.05 ns in 5 ps steps
RACE_CASES := 364

RACE_RTL = $(if $(wildcard $(RACE_DESIGN)),$(shell python3 -c "import json; print(' '.join(json.load(open('$(RACE_DESIGN)'))['files']))"))
RACE_BLOCK_RTL = $(filter-out %/txeq_regs.sv,$(RACE_RTL))
RACE_MODELS = $(wildcard $(dir $(RACE_DESIGN))src/tb/models/*.v)
RACE_CELLS = $(addprefix $(RACE_BUILD)/cells/,$(OCC_CELL_FILES))
RACE_LOGS = $(foreach corner,$(RACE_CORNERS),$(RACE_BUILD)/race_$(corner).log)

# Case lines of the bench logs, for grep -E
RACE_CASE := ^race: [A-Z_]+ +[a-z]+ d +-?[0-9.]+ ns
RACE_PARTIAL := $(RACE_CASE) +PARTIAL

.PHONY: race race-eco2 race-logs race-run

# ECO 3's sources: every case of both corners must give the whole write or none
race: $(ECO3_DESIGN)
	@$(MAKE) --no-print-directory race-run RACE_DESIGN=$(ECO3_DESIGN) RACE_BUILD=$(BUILD)/race

# ECO 2's sources: the bench must fail there, with a partial write
race-eco2: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory race-logs RACE_DESIGN=$(ECO2_DESIGN) RACE_BUILD=$(BUILD)/race-eco2
	@grep -hE '$(RACE_PARTIAL)' $(BUILD)/race-eco2/race_*.log \
	  || { echo "race-eco2: no partial write on ECO 2's sources"; exit 1; }
	@grep -qE '^race: SET_MAP +ss d +-?[0-9.]+ ns +PARTIAL' $(BUILD)/race-eco2/race_ss.log \
	  || { echo "race-eco2: the SET_MAP write at SS is not partial"; exit 1; }
	@! grep -h '^ERROR' $(BUILD)/race-eco2/race_*.log \
	  || { echo "race-eco2: the bench failed for another reason"; exit 1; }
	@grep -q '^race: FAIL ss' $(BUILD)/race-eco2/race_ss.log
	@echo "race-eco2: the bench fails on ECO 2's sources with a partial write, as it must"

race-run: race-logs
	@failed=0; \
	for corner in $(RACE_CORNERS); do \
	  log=$(RACE_BUILD)/race_$$corner.log; \
	  if grep -q "^race: PASS $$corner" $$log && ! grep -q '^ERROR' $$log && ! grep -qE '$(RACE_PARTIAL)' $$log; then \
	    echo "race $$corner: pass"; \
	  else \
	    echo "race $$corner: FAIL, see $$log"; \
	    grep -m 20 -E '^ERROR|$(RACE_PARTIAL)' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Both corners run side by side. A log counts only with its summary line,
# every case line and no complaint from the SDF reader.
race-logs: $(RACE_BUILD)/race.vvp $(foreach corner,$(RACE_CORNERS),$(RACE_BUILD)/regs_$(corner).sdf)
	@rm -f $(RACE_LOGS)
	@for corner in $(RACE_CORNERS); do \
	  timeout 1200 vvp -n $(RACE_BUILD)/race.vvp +sdf=$(RACE_BUILD)/regs_$$corner.sdf +corner=$$corner \
	    > $(RACE_BUILD)/race_$$corner.log 2>&1 & \
	done; \
	wait
	@broken=0; \
	for corner in $(RACE_CORNERS); do \
	  log=$(RACE_BUILD)/race_$$corner.log; \
	  grep -hE '$(RACE_CASE)' $$log; \
	  grep -hE '^race: [A-Z_]+ +[a-z]+ none|rises|^race: (summary|PASS|FAIL)' $$log; \
	  if ! grep -q "^race: summary $$corner: $(RACE_CASES) cases" $$log; then \
	    echo "race $$corner: no summary line of $(RACE_CASES) cases, see $$log"; tail -n 5 $$log; broken=1; \
	  elif grep -q 'SDF ERROR\|SDF WARNING\|^SDF\|VPI error' $$log; then \
	    echo "race $$corner: the SDF did not annotate cleanly, see $$log"; grep -m 5 'SDF\|VPI' $$log; broken=1; \
	  elif [ "$$(grep -cE '$(RACE_CASE)' $$log)" != "$(RACE_CASES)" ]; then \
	    echo "race $$corner: $$(grep -cE '$(RACE_CASE)' $$log) case lines, expected $(RACE_CASES)"; broken=1; \
	  fi; \
	done; \
	exit $$broken

# Register block alone
$(RACE_BUILD)/regs_netlist.v: tests/race/race_synth.tcl $(RACE_DESIGN) $(RACE_RTL)
	@mkdir -p $(RACE_BUILD)
	@rm -f $@
	RACE_OUT=$(RACE_BUILD) RACE_RTL="$(RACE_RTL)" yosys -q -l $(RACE_BUILD)/synth.log -c tests/race/race_synth.tcl > /dev/null 2>&1 \
	  || { tail -n 20 $(RACE_BUILD)/synth.log; exit 1; }
	@test -s $@
	@grep -m 1 'cells$$' $(RACE_BUILD)/regs_cells.txt

# The kit has behavioural models of its RVT cells only
$(RACE_BUILD)/regs_sim.v: $(RACE_BUILD)/regs_netlist.v
	sed 's/_ASAP7_75t_L /_ASAP7_75t_R /' $< > $@
	@! grep -q '_ASAP7_75t_L' $@

$(RACE_BUILD)/regs_%.sdf: tests/race/race_sdf.tcl tests/race/race_sdf.py $(RACE_BUILD)/regs_netlist.v
	@rm -f $@ $(RACE_BUILD)/regs_$*.raw.sdf
	RACE_OUT=$(RACE_BUILD) RACE_CORNER=$* sta -no_init -no_splash -exit tests/race/race_sdf.tcl > $(RACE_BUILD)/sdf_$*.log 2>&1 \
	  || { tail $(RACE_BUILD)/sdf_$*.log; exit 1; }
	@grep -q '^race_sdf: $* written' $(RACE_BUILD)/sdf_$*.log \
	  || { tail $(RACE_BUILD)/sdf_$*.log; exit 1; }
	python3 tests/race/race_sdf.py $(RACE_BUILD)/regs_$*.raw.sdf $(RACE_BUILD)/regs_netlist.v $@
	@test -s $@

# Kit models with 1 ps precision, since Icarus rounds SDF delays to the
# models' own 10 ps
$(RACE_BUILD)/cells/%.v: $(OCC_CELL_DIR)/%.v
	@mkdir -p $(RACE_BUILD)/cells
	sed 's|^`timescale 1ns/10ps|`timescale 1ns/1ps|' $< > $@
	@! grep -q '1ns/10ps' $@

$(RACE_BUILD)/race.vvp: tests/race/race.mk tests/race/race_tb.sv tests/race/race_regs.sv $(RACE_BUILD)/regs_sim.v \
    $(RACE_BLOCK_RTL) $(RACE_MODELS) $(RACE_CELLS)
	@rm -f $@
	iverilog -g2012 -gspecify -o $@ -s race_tb tests/race/race_tb.sv $(RACE_BLOCK_RTL) tests/race/race_regs.sv \
	  $(RACE_BUILD)/regs_sim.v $(RACE_MODELS) $(addprefix -l ,$(RACE_CELLS)) > $(RACE_BUILD)/compile.log 2>&1 \
	  || { grep -v 'Timing checks are not supported\|ifnone with an edge\|constant selects in always' $(RACE_BUILD)/compile.log | head -n 20; exit 1; }
	@test -s $@
