# Make reads this file ahead of layout.mk, so the layout folder is named here too.
LAYOUT_DIR ?= build/mdet
ECO_THREADS ?= 8
ECO_REPORTS := $(LAYOUT_DIR)/reports

ECO_SHIFT_SDC := constraints/mdet_shift.sdc

# functional round, then a hold round under the scan shift constraints
$(LAYOUT_DIR)/6_1_eco.odb: private THREADS = $(ECO_THREADS)
$(LAYOUT_DIR)/6_1_eco.odb: $(LAYOUT_DIR)/5_route.odb $(ECO_REPORTS)/5_route_setup.rpt $(call content,flow/eco.tcl)
	$(call layout_stage,eco,$<,$@)
	grep -E '^(eco |hold delay cells|port buffers)' $(LAYOUT_LOGS)/eco.log
	grep 'DRT-0199' $(LAYOUT_LOGS)/eco.log | tail -1

$(LAYOUT_DIR)/6_eco.odb: private THREADS = $(ECO_THREADS)
$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_1_eco.odb $(LAYOUT_DIR)/6_1_eco.spef $(call content,flow/eco.tcl flow/eco_shift.tcl)
	$(call layout_stage,eco_shift,$<,$@,$(ECO_SHIFT_SDC))
	grep -E '^(eco |hold delay cells)' $(LAYOUT_LOGS)/eco_shift.log
	grep 'DRT-0199' $(LAYOUT_LOGS)/eco_shift.log | tail -1

$(ECO_REPORTS)/6_eco_setup.rpt: private THREADS = $(ECO_THREADS)
$(ECO_REPORTS)/6_eco_setup.rpt: $(LAYOUT_DIR)/6_eco.odb $(LAYOUT_DIR)/6_eco.spef $(call content,flow/report_eco.tcl)
	$(call layout_stage,report_eco,$<,,$(LAYOUT_REPORT_SDC))
	grep -E '^(worst slack|tns|router violations|cells)' $(LAYOUT_LOGS)/report_eco.log
	grep -A5 '^hold at' $(LAYOUT_LOGS)/report_eco.log

$(ECO_REPORTS)/6_eco_clock.rpt: $(ECO_REPORTS)/6_eco_setup.rpt

.PHONY: eco eco-report
eco: $(LAYOUT_DIR)/6_eco.odb

eco-report: $(ECO_REPORTS)/6_eco_setup.rpt
	$(PYTHON) flow/report_clock.py $(ECO_REPORTS)/6_eco_clock.rpt --stage eco --pending signoff/pending
	cat $(LAYOUT_LOGS)/runtime.txt

# the cells that each stage adds to the synthesized netlist, by kind (flow/cell_origin.py), and the hold buffers by the
# pins that they delay (flow/hold_causes.py)
.PHONY: cell-report
cell-report: $(LAYOUT_DIR)/6_eco.odb
	$(PYTHON) flow/cell_origin.py --synth $(SYNTH_DIR)/mdet.v --stage place $(LAYOUT_DIR)/3_place.def \
		--stage cts $(LAYOUT_DIR)/4_cts.def --stage groute $(LAYOUT_DIR)/5_1_grt.def \
		--stage eco $(LAYOUT_DIR)/6_eco.def > $(ECO_REPORTS)/cell_origin.rst
	cat $(ECO_REPORTS)/cell_origin.rst
	$(PYTHON) flow/hold_causes.py $(LAYOUT_DIR)/6_eco.def | tee $(ECO_REPORTS)/hold_causes.txt
