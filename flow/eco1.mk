# ECO 1 on release 1.0's final database: the patched RTL's netlist, the
# metal-only stage, its GDS and views
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_PNR_DIR := $(ECO1_DIR)/pnr
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco1-synth eco1 eco1-gds

# Netlist of the patched RTL, the reference of the equivalence check
eco1-synth: $(ECO1_SYNTH_DIR)/txeq.v

$(BUILD)/stamps/eco1-synth: FORCE $(ECO1_DESIGN)
	@$(STAMP) $@ $(ECO1_DESIGN) $(ECO1_RTL) flow/synth.tcl

$(ECO1_SYNTH_DIR)/txeq.v: $(BUILD)/stamps/eco1-synth
	mkdir -p $(ECO1_SYNTH_DIR)
	RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(ECO1_SYNTH_DIR) yosys -c flow/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -m 1 "txeq$$" $(ECO1_SYNTH_DIR)/cells_per_unit.txt

# The stage edits, routes the edited nets alone on the detailed router's
# twelve threads, and refills. The sample MSB ports are then timed in every mode, on release
# 1.0's database and on the ECO's, one session each.
ECO1_BASE_DIR := $(BUILD)/pnr
ECO1_BASE_DB := $(ECO1_BASE_DIR)/6_final.odb
ECO1_REPORTS := $(foreach mode,func capture shift,$(foreach label,before after,\
  $(ECO1_PNR_DIR)/reports/eco1_ports_$(mode)_$(label).txt))

$(BUILD)/stamps/eco1: FORCE
	@$(STAMP) $@ flow/common.tcl flow/constraints.tcl flow/eco1.tcl flow/eco1_route.py flow/eco1_wires.py \
	  constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/common.tcl

eco1: $(ECO1_PNR_DIR)/6_final.odb
	@$(MAKE) --no-print-directory -j3 $(ECO1_REPORTS)
	@cat $(ECO1_PNR_DIR)/reports/eco1.summary.rpt $(ECO1_REPORTS)

$(ECO1_PNR_DIR)/6_final.odb: $(BUILD)/stamps/eco1 $(ECO1_BASE_DB)
	rm -rf $(ECO1_PNR_DIR)
	$(call pnr_stage,flow/eco1.tcl,eco1_edit,PNR_DIR=$(ECO1_PNR_DIR) \
	  ECO1_STEP=edit ECO1_INPUT_DB=$(ECO1_BASE_DB) ECO1_OUTPUT_DB=$(ECO1_PNR_DIR)/6_1_edit.odb,$(ECO1_PNR_DIR))
	$(call pnr_stage,-python flow/eco1_route.py,eco1_route,PNR_DIR=$(ECO1_PNR_DIR) PNR_THREADS=$(ROUTE_THREADS) \
	  ECO1_INPUT_DB=$(ECO1_PNR_DIR)/6_1_edit.odb ECO1_EDITED=$(ECO1_PNR_DIR)/reports/eco1_edited_nets.txt \
	  ECO1_LINKS=$(ECO1_PNR_DIR)/reports/eco1_links.txt \
	  ECO1_OUTPUT_DB=$(ECO1_PNR_DIR)/6_2_route.odb,$(ECO1_PNR_DIR))
	$(call pnr_stage,flow/eco1.tcl,eco1_finish,PNR_DIR=$(ECO1_PNR_DIR) \
	  ECO1_STEP=finish ECO1_INPUT_DB=$(ECO1_PNR_DIR)/6_2_route.odb ECO1_OUTPUT_DIR=$(ECO1_PNR_DIR),$(ECO1_PNR_DIR))
	python3 flow/eco1_wires.py $(ECO1_PNR_DIR)/reports/eco1_edited_nets.txt $(ECO1_BASE_DIR)/6_final.def $(ECO1_PNR_DIR)/6_final.def \
	  | tee -a $(ECO1_PNR_DIR)/reports/eco1.summary.rpt

$(ECO1_PNR_DIR)/reports/eco1_ports_%_before.txt: $(ECO1_PNR_DIR)/6_final.odb
	$(call pnr_stage,flow/eco1.tcl,eco1_report_$*_before,PNR_DIR=$(ECO1_PNR_DIR) PNR_THREADS=2 \
	  ECO1_STEP=report MODE=$* ECO1_LABEL=before ECO1_INPUT_DB=$(ECO1_BASE_DB) ECO1_SPEF=$(ECO1_BASE_DIR)/6_final.spef,$(ECO1_PNR_DIR))

$(ECO1_PNR_DIR)/reports/eco1_ports_%_after.txt: $(ECO1_PNR_DIR)/6_final.odb
	$(call pnr_stage,flow/eco1.tcl,eco1_report_$*_after,PNR_DIR=$(ECO1_PNR_DIR) PNR_THREADS=2 \
	  ECO1_STEP=report MODE=$* ECO1_LABEL=after ECO1_INPUT_DB=$< ECO1_SPEF=$(ECO1_PNR_DIR)/6_final.spef,$(ECO1_PNR_DIR))

eco1-gds: $(ECO1_PNR_DIR)/6_final.gds

$(ECO1_PNR_DIR)/6_final.gds: $(BUILD)/stamps/gds $(ECO1_PNR_DIR)/6_final.odb
	set -o pipefail; $(GDS_PYTHON) flow/gds.py $(ECO1_PNR_DIR)/6_final.def $@.part 2>&1 \
	  | tee $(ECO1_PNR_DIR)/logs/6_gds.log && mv $@.part $@

# Views of release 1.1, made and checked by the view rules on the ECO's
# database (which they take as made), and the abstract's pins against
# release 1.0's
ECO1_VIEW_DIR := $(ECO1_DIR)/views
.PHONY: eco1-views
eco1-views: $(ECO1_PNR_DIR)/6_final.gds
	rm -rf $(ECO1_VIEW_DIR)
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) -o $(ECO1_PNR_DIR)/6_final.odb -o $(ECO1_PNR_DIR)/6_final.gds \
	  PNR_DIR=$(ECO1_PNR_DIR) VIEW_DIR=$(ECO1_VIEW_DIR) view-files
	@cat $(ECO1_VIEW_DIR)/checks/*.ok
	python3 eco/lef_pins.py $(VIEW_DIR)/txeq.lef $(ECO1_VIEW_DIR)/txeq.lef

# Picture of the edited nets for the run record
ECO1_IMAGE ?= runs/eco1-nets.png
.PHONY: eco1-image
eco1-image: $(ECO1_PNR_DIR)/6_final.odb
	IMAGE_DB=$(abspath $<) IMAGE_NETS=$(abspath $(ECO1_PNR_DIR)/reports/eco1_edited_nets.txt) IMAGE_PNG=$(abspath $(ECO1_IMAGE)) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/eco1_image.tcl > $(ECO1_PNR_DIR)/logs/eco1_image.log 2>&1
	test -s $(ECO1_IMAGE)
