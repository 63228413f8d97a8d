# Proofs for the sign-off mutants that no bench run catches. Each mutant is
# made from the RTL in the build folder, and each proof also runs on a
# broken variant that it must reject.
MUTANT_BUILD := $(BUILD)/mutants
MUTANT_FIR_RTL := rtl/txeq_fir.sv rtl/txeq_fir_csa.sv rtl/txeq_fir_booth.sv rtl/txeq_fir_slice.sv rtl/txeq_taps.sv rtl/mem_tap.sv tb/models/fakeram7_64x21.v
MUTANT_FIR_PROOF := tests/mutants/fir_live.tcl tests/mutants/fir_env.sv tests/mutants/fir_live.blacklist
MUTANT_MUX_RTL := rtl/clock_mux.sv rtl/clock_gate.sv rtl/clock_or.sv
MUTANT_MUX_PROOF := tests/mutants/mux_window.sby tests/mutants/mux_window.sv tests/mutants/proof_cells.v

.PHONY: mutant-proof mutant-proof-fir mutant-proof-mux
mutant-proof: mutant-proof-fir mutant-proof-mux
mutant-proof-fir: $(MUTANT_BUILD)/fir_98.proven $(MUTANT_BUILD)/fir_early.rejected
mutant-proof-mux: $(MUTANT_BUILD)/mux_15.window $(MUTANT_BUILD)/mux_15.short

# mutant 98: bit 0 of the blanking counter's reset value inverted
$(MUTANT_BUILD)/fir_98.sv: rtl/txeq_fir.sv
	mkdir -p $(@D)
	sed "s/live <= '0;/live <= 4'b0001;/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

# broken variant: blanking released two cycles early
$(MUTANT_BUILD)/fir_early.sv: rtl/txeq_fir.sv
	mkdir -p $(@D)
	sed "s/live <= '0;/live <= 4'b0011;/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1

$(MUTANT_BUILD)/fir_98.proven: $(MUTANT_BUILD)/fir_98.sv $(MUTANT_FIR_RTL) $(MUTANT_FIR_PROOF)
	MUTANT_FIR=$< yosys -q -l $(MUTANT_BUILD)/fir_98.log -c tests/mutants/fir_live.tcl > /dev/null 2>&1 \
	  || { tail -n 5 $(MUTANT_BUILD)/fir_98.log; exit 1; }
	grep -A 2 'Executing EQUIV_STATUS' $(MUTANT_BUILD)/fir_98.log | tail -n 2
	grep -q 'Equivalence successfully proven' $(MUTANT_BUILD)/fir_98.log
	touch $@

# The proof must stop on unproven cells, not on an error of its own.
$(MUTANT_BUILD)/fir_early.rejected: $(MUTANT_BUILD)/fir_early.sv $(MUTANT_FIR_RTL) $(MUTANT_FIR_PROOF)
	! MUTANT_FIR=$< yosys -q -l $(MUTANT_BUILD)/fir_early.log -c tests/mutants/fir_live.tcl > /dev/null 2>&1
	grep "ERROR: Found [0-9]* unproven \$$equiv cells in 'equiv_status -assert'" $(MUTANT_BUILD)/fir_early.log
	touch $@

# mutant 15: leg1_seen loses its asynchronous set and shifts on every clk0 edge
$(MUTANT_BUILD)/clock_mux_15.sv: rtl/clock_mux.sv
	mkdir -p $(@D)
	sed -e 's/^module clock_mux (/module clock_mux_mutant (/' \
	    -e "/leg1_seen <= 2'b11;/d" \
	    -e '/leg1_seen <= {leg1_seen\[0\], leg1_on};/d' \
	    -e '/leg 0, off while select is high/i\  always_ff @(posedge clk0) begin\n    leg1_seen <= {leg1_seen[0], leg1_on};\n  end\n' \
	    $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 8

$(MUTANT_BUILD)/mux_window.sby: tests/mutants/mux_window.sby $(MUTANT_BUILD)/clock_mux_15.sv
	sed -e 's#@ROOT@#$(CURDIR)#' -e 's#@MUTANT@#$(abspath $(MUTANT_BUILD))/clock_mux_15.sv#' $< > $@

# equal outside three clk0 edges after select falls, and not within two
$(MUTANT_BUILD)/mux_15.window: $(MUTANT_BUILD)/mux_window.sby $(MUTANT_MUX_RTL) $(MUTANT_MUX_PROOF)
	sby -f -d $(MUTANT_BUILD)/mux_window_window $< window > $(MUTANT_BUILD)/mux_15_window.log 2>&1 \
	  || { tail -n 5 $(MUTANT_BUILD)/mux_15_window.log; exit 1; }
	grep 'DONE (PASS' $(MUTANT_BUILD)/mux_15_window.log
	touch $@

$(MUTANT_BUILD)/mux_15.short: $(MUTANT_BUILD)/mux_window.sby $(MUTANT_MUX_RTL) $(MUTANT_MUX_PROOF)
	! sby -f -d $(MUTANT_BUILD)/mux_window_short $< short > $(MUTANT_BUILD)/mux_15_short.log 2>&1
	grep 'failed assertion' $(MUTANT_BUILD)/mux_15_short.log
	grep 'DONE (FAIL' $(MUTANT_BUILD)/mux_15_short.log
	touch $@
