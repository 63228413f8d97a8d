# Proofs that the low-power sources keep the function of ECO 3's sources at
# the ports of each module that the power patch changes, and broken variants of the
# patch that they must reject. Run as "make lp-power-proof".
POWER_PROOF_BUILD := $(BUILD)/power-proof
POWER_PROOF_SCRIPT := tests/power/power_proof.tcl
POWER_PROOF_INPUTS := $(POWER_PROOF_SCRIPT) tests/power/taps.blacklist tests/power/txeq.blacklist \
  tests/mutants/proof_cells.v $(ECO3_DESIGN) $(LP_DESIGN)

# Each yosys run takes one thread
POWER_PROOF_JOBS ?= 4

POWER_PROOF_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))') \
  $(patsubst $(LP_SRC)/%,%,$(wildcard $(LP_SRC)/tb/models/*.v))

POWER_PROOFS := taps
POWER_REJECTED := memory_write memory_reset
POWER_KEPT := memory_ce

.PHONY: power-proof power-proof-all power-proof-top
power-proof:
	@$(MAKE) --no-print-directory -j $(POWER_PROOF_JOBS) power-proof-all

# The whole block. It does not close in reasonable time: equiv_simple proves
# the unchanged macros' words at about 550 a minute, some three hours for the
# 145,891 cells, so it stays out of power-proof.
power-proof-top: $(POWER_PROOF_BUILD)/txeq.proven

power-proof-all: $(POWER_PROOFS:%=$(POWER_PROOF_BUILD)/%.proven) \
  $(POWER_REJECTED:%=$(POWER_PROOF_BUILD)/%.rejected) $(POWER_KEPT:%=$(POWER_PROOF_BUILD)/%.proven)

# Module, parameters, the sides whose scan_en is tied low, names left unmatched
# and the patched sources of each proof
taps_TOP := txeq_taps
taps_PARAMS := NTAPS=10
taps_BLACKLIST := tests/power/taps.blacklist
txeq_TOP := txeq
txeq_TIED := gold gate
txeq_BLACKLIST := tests/power/txeq.blacklist

# broken: the memory's gate opened by the write enable, so reads are lost
memory_write_FILE := rtl/txeq_taps.sv
memory_write_SED := s/\.enable      (mem_enable),/.enable      (mem_we),/
memory_write_TOP := txeq_taps
memory_write_PARAMS := NTAPS=10
memory_write_BLACKLIST := tests/power/taps.blacklist

# broken: the memory's gate opened by the reset alone, so no access gets an edge
memory_reset_FILE := rtl/txeq_taps.sv
memory_reset_SED := s/\.enable      (mem_enable),/.enable      (rst),/
memory_reset_TOP := txeq_taps
memory_reset_PARAMS := NTAPS=10
memory_reset_BLACKLIST := tests/power/taps.blacklist

# kept: the memory's gate without the reset cut, which the macro's enable
# still has, so the extra edges in reset do nothing
memory_ce_FILE := rtl/txeq_taps.sv
memory_ce_SED := s/\.enable      (mem_enable),/.enable      (mem_ce),/
memory_ce_TOP := txeq_taps
memory_ce_PARAMS := NTAPS=10
memory_ce_BLACKLIST := tests/power/taps.blacklist

POWER_VARIANTS := $(POWER_REJECTED) $(POWER_KEPT)
$(foreach variant,$(POWER_VARIANTS),$(eval $(variant)_GATE := $(POWER_PROOF_BUILD)/$(variant)/src))
$(foreach variant,$(POWER_KEPT),$(eval $(POWER_PROOF_BUILD)/$(variant).proven: $(POWER_PROOF_BUILD)/$(variant)/src/design.json))

# One line of the patched sources changed
$(POWER_VARIANTS:%=$(POWER_PROOF_BUILD)/%/src/design.json): $(POWER_PROOF_BUILD)/%/src/design.json: $(LP_DESIGN)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(LP_SRC)/. $(@D)
	sed -i "$($*_SED)" $(@D)/$($*_FILE)
	test $$(diff $(LP_SRC)/$($*_FILE) $(@D)/$($*_FILE) | grep -c '^>') -eq 1

POWER_PROOF_RUN = POWER_TOP=$($*_TOP) POWER_PARAMS="$($*_PARAMS)" POWER_TIED="$(or $($*_TIED),gate)" \
  POWER_BLACKLIST=$(or $($*_BLACKLIST),/dev/null) POWER_FILES="$(POWER_PROOF_FILES)" \
  POWER_GOLD=$(ECO3_SRC) POWER_GATE=$(or $($*_GATE),$(LP_SRC)) \
  yosys -q -l $(POWER_PROOF_BUILD)/$*.log -c $(POWER_PROOF_SCRIPT) > /dev/null 2>&1

$(POWER_PROOF_BUILD)/%.proven: $(POWER_PROOF_INPUTS)
	mkdir -p $(@D)
	$(POWER_PROOF_RUN) || { tail -n 5 $(POWER_PROOF_BUILD)/$*.log; exit 1; }
	@grep -A 2 'Executing EQUIV_STATUS' $(POWER_PROOF_BUILD)/$*.log | tail -n 2 | sed 's/^ */$*: /'
	@grep '^End of script' $(POWER_PROOF_BUILD)/$*.log | sed 's/^.*\(time: [^,]*\),.*\(MEM: .*\)$$/$*: \1, \2/'
	grep -q 'Equivalence successfully proven' $(POWER_PROOF_BUILD)/$*.log
	touch $@

# The proof must stop on unproven cells, not on an error of its own.
$(POWER_PROOF_BUILD)/%.rejected: $(POWER_PROOF_INPUTS) $(POWER_PROOF_BUILD)/%/src/design.json
	mkdir -p $(@D)
	! $(POWER_PROOF_RUN)
	@grep '^  Unproven' $(POWER_PROOF_BUILD)/$*.log | head -n 2 | sed 's/^ */$*: /'
	grep "ERROR: Found [0-9]* unproven \$$equiv cells in 'equiv_status -assert'" $(POWER_PROOF_BUILD)/$*.log
	touch $@
