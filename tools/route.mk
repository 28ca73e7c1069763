ROUTE_THREADS ?= 8
ROUTE_REPORTS := $(LAYOUT_DIR)/reports

$(LAYOUT_DIR)/4_cts.odb: private THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/3_place.odb $(call content,flow/cts.tcl) $(LAYOUT_COMMON)
	$(call layout_stage,cts,$<,$@)
	grep -E '^(clock trunk nets|worst slack|tns)' $(LAYOUT_LOGS)/cts.log

$(ROUTE_REPORTS)/4_cts_clock.rpt: $(LAYOUT_DIR)/4_cts.odb

$(LAYOUT_DIR)/5_route.odb: private THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/4_cts.odb $(call content,flow/route.tcl)
	$(call layout_stage,route,$<,$@)
	grep -A10 'GRT-0096' $(LAYOUT_LOGS)/route.log
	grep -E '^(antenna violations|wiring faults)|GRT-9011' $(LAYOUT_LOGS)/route.log
	grep 'DRT-0199' $(LAYOUT_LOGS)/route.log | tail -1

$(ROUTE_REPORTS)/5_route_setup.rpt: private THREADS = $(ROUTE_THREADS)
$(ROUTE_REPORTS)/5_route_setup.rpt: $(LAYOUT_DIR)/5_route.odb $(call content,flow/report_route.tcl)
	$(call layout_stage,report_route,$<,,$(LAYOUT_REPORT_SDC))
	grep -E '^(worst slack|tns|router violations)' $(LAYOUT_LOGS)/report_route.log
	grep -A5 '^hold at' $(LAYOUT_LOGS)/report_route.log

$(ROUTE_REPORTS)/5_route_clock.rpt: $(ROUTE_REPORTS)/5_route_setup.rpt

.PHONY: cts route route-report
cts: $(LAYOUT_DIR)/4_cts.odb
	$(PYTHON) flow/report_clock.py $(ROUTE_REPORTS)/4_cts_clock.rpt

route: $(LAYOUT_DIR)/5_route.odb

route-report: $(ROUTE_REPORTS)/5_route_setup.rpt
	$(PYTHON) flow/report_clock.py $(ROUTE_REPORTS)/5_route_clock.rpt
	cat $(LAYOUT_LOGS)/runtime.txt

DEFINED_STAGES += route
