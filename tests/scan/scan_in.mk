# Formal proof behind the false path from scan_in in func and capture
SCAN_IN_BUILD ?= $(BUILD)/scan-in
SCAN_IN_NETLIST ?= $(BUILD)/pnr/6_final.v
SCAN_IN_CHAINS ?= $(BUILD)/pnr/scan_chains.txt
SCAN_IN_MODES := func capture
SCAN_IN_YOSYS := YOSYS_MAX_THREADS=2 timeout 3600 yosys -q

# Both targets run on every call, since the netlist is named by a variable.
# A mode passes only on the solver's SUCCESS line, so a crash, a time-out or
# an undecided proof fails it.
.PHONY: scan-in-proof scan-in-proof-broken
scan-in-proof: $(SCAN_IN_NETLIST) tests/scan/scan_in_proof.tcl
	@mkdir -p $(SCAN_IN_BUILD)
	@for mode in $(SCAN_IN_MODES); do \
	  log=$(SCAN_IN_BUILD)/proof_$$mode.log; \
	  rm -f $$log; \
	  SECONDS=0; \
	  SCAN_IN_MODE=$$mode SCAN_IN_NETLIST=$< $(SCAN_IN_YOSYS) -l $$log -c tests/scan/scan_in_proof.tcl > /dev/null 2>&1 \
	    && grep -q '^SAT proof finished - no model found: SUCCESS!' $$log \
	    || { tail -n 3 $$log; echo "scan-in-proof $$mode: FAIL, see $$log"; exit 1; }; \
	  loads=$$(grep -A 1 '^scan_in loads left' $$log | tail -n 1 | cut -d ' ' -f 1); \
	  echo "scan-in-proof $$mode: pass, $$loads scan_in loads left after constant propagation, all redundant ($$SECONDS s)"; \
	done

# Broken input: the SE pin of chain 0's first flop tied high, so that flop
# takes scan_in[0] in every mode. The target passes only if the proof fails
# with a model, not on an error of its own.
scan-in-proof-broken: $(SCAN_IN_NETLIST) $(SCAN_IN_CHAINS) tests/scan/scan_in_proof.tcl
	@mkdir -p $(SCAN_IN_BUILD)
	head=$$(awk -F'\t' '$$1 == "0" && $$5 == "1" {gsub(/\\/, "", $$9); print $$9}' $(SCAN_IN_CHAINS)); \
	awk -v head="$$head" '$$2 == "\\" head {inside = 1} \
	  inside && sub(/\.SE\([^)]*\)/, ".SE(1\047b1)") {tied++} \
	  inside && /;/ {inside = 0} {print} END {exit tied != 1}' $< > $(SCAN_IN_BUILD)/broken.v
	@for mode in $(SCAN_IN_MODES); do \
	  log=$(SCAN_IN_BUILD)/broken_$$mode.log; \
	  rm -f $$log; \
	  SECONDS=0; \
	  ! SCAN_IN_MODE=$$mode SCAN_IN_NETLIST=$(SCAN_IN_BUILD)/broken.v $(SCAN_IN_YOSYS) -l $$log -c tests/scan/scan_in_proof.tcl > /dev/null 2>&1 \
	    && grep -q '^SAT proof finished - model found: FAIL!' $$log \
	    && grep -q 'ERROR: Called with -verify and proof did fail!' $$log \
	    || { tail -n 3 $$log; echo "scan-in-proof-broken $$mode: FAIL, the proof did not reject the broken netlist, see $$log"; exit 1; }; \
	  echo "scan-in-proof-broken $$mode: pass, the proof rejects the broken netlist ($$SECONDS s)"; \
	done
