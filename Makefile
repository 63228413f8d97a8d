# Cozumel-TXEQ build and checks
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

THREADS ?= 8

# GRADE sets the build folder, the design file and the clock periods
include flow/grade.mk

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
include eco/eco2.mk
include eco/eco3.mk
include eco/lp.mk
include flow/power.mk
include tests/power/power_proof.mk
include tests/scan/crossings.mk
include flow/eco1.mk

# The grade's design file: ECO 3's patched copy, with the power patch on it
# in the low-power build
GRADE_SOURCE := $(if $(filter lp,$(GRADE)),$(LP_DESIGN),$(ECO3_DESIGN))

$(BUILD)/stamps/grade-design: FORCE $(GRADE_SOURCE)
	@$(STAMP) $@ $(GRADE_SOURCE) eco/design_copy.py

# The patched copy's design file with the grade's clock periods
.PHONY: grade-design
grade-design: $(DESIGN)

ifneq ($(GRADE),1000)
$(DESIGN): $(BUILD)/stamps/grade-design $(GRADE_SOURCE)
	python3 eco/design_copy.py --periods-ps $(GRADE_PERIODS_PS) $(GRADE_SOURCE) > $@.part
	mv $@.part $@
endif

std-%:
	@$(MAKE) --no-print-directory GRADE=std grade-design
	@$(MAKE) --no-print-directory GRADE=std $*

g1250-%:
	@$(MAKE) --no-print-directory GRADE=1250 grade-design
	@$(MAKE) --no-print-directory GRADE=1250 $*

lp-%:
	@$(MAKE) --no-print-directory GRADE=lp grade-design
	@$(MAKE) --no-print-directory GRADE=lp $*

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
include tests/race/race.mk
