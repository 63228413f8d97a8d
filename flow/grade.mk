# Grades. GRADE=1000 (the default) is release 1.0 at 1.0 GHz in build/.
# GRADE=std is the 1.0 GHz block from ECO 3's sources (release 1.1's function
# with the withdrawn-transfer mends of ECO 2 and ECO 3), GRADE=1250 the 1.25 GHz grade from the
# same sources at its own clocks and GRADE=lp the low-power build. Each of
# these three builds in its own folder with release 1.0's outline, macro
# positions and pins as fixed inputs (doc/plan.rst, 1.25 GHz grade).
#
# A grade's clock periods (ps) follow from GRADE alone and are exported to
# every stage, whose constraint files read them. Each grade builds in a folder
# of its own, so a stage's content stamp needs no period of its own.
GRADE ?= 1000

# The 1.0 GHz clocks, which every grade but the 1.25 GHz one keeps
DAC_PERIOD_PS := 1000
FB_PERIOD_PS := 1000
CTL_PERIOD_PS := 2000
SCAN_PERIOD_PS := 10000

# Every grade but release 1.0 takes release 1.0's outline as fixed, has its
# design file in its build folder and checks its four-state reset with the
# bench of its own patched sources
FLOORPLAN_OUTLINE := flow/outline_release10.tcl
DESIGN = $(BUILD)/design.json
XCHECK_TB = $(BUILD)/eco3/src/tests/xcheck/xcheck_tb.sv

ifeq ($(GRADE),1000)
BUILD := build
DESIGN := design.json
FLOORPLAN_OUTLINE :=
XCHECK_TB := tests/xcheck/xcheck_tb.sv
else ifeq ($(GRADE),std)
BUILD := build/std
else ifeq ($(GRADE),1250)
BUILD := build/g1250
DAC_PERIOD_PS := 800
FB_PERIOD_PS := 800
CTL_PERIOD_PS := 1600
else ifeq ($(GRADE),lp)
# The low-power build: ECO 3's patched sources with the power patch on them
# (doc/plan.rst, Low-power build)
BUILD := build/lp
# The build's flow levers. Each script reads LOW_POWER and, without it, does
# what it does in release 1.2, so the other grades build the same databases.
LOW_POWER := 1
XCHECK_TB = $(BUILD)/power/src/tests/xcheck/xcheck_tb.sv
else
$(error GRADE must be 1000, std, 1250 or lp, not $(GRADE))
endif
LOW_POWER ?=

# Four-state check with the patched bench on the build's own RTL
ifneq ($(GRADE),1000)
XCHECK_RTL := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
endif
export DAC_PERIOD_PS FB_PERIOD_PS CTL_PERIOD_PS SCAN_PERIOD_PS FLOORPLAN_OUTLINE LOW_POWER

# The grade's design file is made before any rule that reads it is parsed:
# "make g1250-TARGET" makes it, then TARGET with GRADE=1250, and "make
# std-TARGET" and "make lp-TARGET" the same with GRADE=std and GRADE=lp.
ifneq ($(GRADE),1000)
ifeq ($(wildcard $(DESIGN)),)
ifeq ($(filter grade-design,$(MAKECMDGOALS)),)
$(error $(DESIGN) is missing: run "make std-TARGET", "make g1250-TARGET" or "make lp-TARGET", which makes it first)
endif
endif
endif

GRADE_PERIODS_PS := $(DAC_PERIOD_PS) $(FB_PERIOD_PS) $(CTL_PERIOD_PS) $(SCAN_PERIOD_PS)
