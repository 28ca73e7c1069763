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

# extraction
# The router's own extractor gave 6 ps more hold at FF than the sign-off extraction of the same layout, so every routed
# layout is extracted in OpenROAD from its DEF instead.
$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb
$(LAYOUT_DIR)/6_1_eco.def: $(LAYOUT_DIR)/6_1_eco.odb
$(LAYOUT_DIR)/6_eco.def: $(LAYOUT_DIR)/6_eco.odb

$(LAYOUT_DIR)/%.spef: $(LAYOUT_DIR)/%.def $(call content,flow/extract.tcl flow/settings.tcl)
	mkdir -p $(LAYOUT_LOGS)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_SPEF=$@.tmp \
	/usr/bin/time -f "extract $* %e s %M kB" -a -o $(LAYOUT_LOGS)/runtime.txt \
	$(OPENROAD) -threads $(THREADS) -exit flow/extract.tcl > $(LAYOUT_LOGS)/extract_$*.log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/extract_$*.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(ROUTE_REPORTS)/5_route_setup.rpt: private THREADS = $(ROUTE_THREADS)
$(ROUTE_REPORTS)/5_route_setup.rpt: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.spef $(call content,flow/report_route.tcl)
	$(call layout_stage,report_route,$<,,$(LAYOUT_REPORT_SDC))
	grep -E '^(worst slack|tns|router violations)' $(LAYOUT_LOGS)/report_route.log
	grep -A5 '^hold at' $(LAYOUT_LOGS)/report_route.log

$(ROUTE_REPORTS)/5_route_clock.rpt: $(ROUTE_REPORTS)/5_route_setup.rpt

.PHONY: cts route route-report
cts: $(LAYOUT_DIR)/4_cts.odb
	$(PYTHON) flow/report_clock.py $(ROUTE_REPORTS)/4_cts_clock.rpt --stage cts --pending signoff/pending

route: $(LAYOUT_DIR)/5_route.odb

route-report: $(ROUTE_REPORTS)/5_route_setup.rpt
	$(PYTHON) flow/report_clock.py $(ROUTE_REPORTS)/5_route_clock.rpt --stage route --pending signoff/pending
	cat $(LAYOUT_LOGS)/runtime.txt

DEFINED_STAGES += route

# hold ends under the tree's repair margin before any repair, at FF, summed by kind of pin and class of register
# (flow/report_hold_ends.tcl, flow/hold_ends.py)
HOLD_ENDS_MARGIN ?= 10
$(ROUTE_REPORTS)/4_cts_tree_hold_ff.tsv: $(LAYOUT_DIR)/4_cts.odb $(call content,flow/report_hold_ends.tcl)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$(LAYOUT_DIR)/4_cts_tree.odb LAYOUT_SDC=$(LAYOUT_SDC) HOLD_CORNER=ff \
	HOLD_MARGIN=$(HOLD_ENDS_MARGIN) HOLD_TABLE=$@.tmp \
	$(LAYPNR) -threads $(THREADS) -exit flow/report_hold_ends.tcl > $(LAYOUT_LOGS)/hold_ends.log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/hold_ends.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: hold-ends
hold-ends: $(ROUTE_REPORTS)/4_cts_tree_hold_ff.tsv
	$(PYTHON) flow/hold_ends.py summary $<
