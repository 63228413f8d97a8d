# Cozumel-TXEQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
THREADS ?= 8

.PHONY: all
all: place

include model/model.mk
include tb/tb.mk
include tests/occ/occ.mk
include tests/xcheck/xcheck.mk
include tests/mutants/mutants.mk
include tests/scan/scan.mk
include tests/scan/scan_in.mk
include tests/scan/capture_entry.mk
include flow/synth.mk
include flow/pnr.mk
include eco/eco1.mk
include flow/eco1.mk

# Content stamps. A stage depends on $(BUILD)/stamps/NAME, which scripts/stamp.sh
# rewrites only when the digest of its inputs changes.
STAMP = scripts/stamp.sh
.PHONY: FORCE
FORCE:

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Sign-off: rebuilt to GDS, then the command's whole run and the own scripts.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
.PHONY: signoff
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh
