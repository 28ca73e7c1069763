# Make reads this file ahead of layout.mk and pair.mk, so the folders it needs are named here too.
LAYOUT_DIR ?= build/mdet
PAIR_SYNTH_DIR ?= build/mdet_pair/synth
PAIR_DIR := build/mdet_pair
PAIR_LOGS := $(PAIR_DIR)/logs
PAIR_REPORTS := $(PAIR_DIR)/reports
PAIR_VIEWS ?= $(LAYOUT_DIR)/views
PAIR_MACRO_GDS ?= $(LAYOUT_DIR)/6_final.gds
PAIR_LAYOUT_SDC ?= constraints/mdet_pair_func.sdc
PAIR_MACRO_VIEW_FILES := $(PAIR_VIEWS)/mdet.lef $(foreach corner,ss tt ff,$(PAIR_VIEWS)/mdet_$(corner).lib)
PAIR_COMMON := $(call content,flow/settings.tcl flow/pair_settings.tcl flow/pair_libraries.tcl)

# mean register arrival of the macro, one corner a session, read as its models are written
PAIR_ARRIVAL_CORNERS := ss tt ff
PAIR_ARRIVALS := $(foreach corner,$(PAIR_ARRIVAL_CORNERS),$(PAIR_DIR)/mdet_arrival_$(corner).txt)
PAIR_ARRIVAL_SPEF ?= $(LAYOUT_DIR)/6_eco.spef
PAIR_ARRIVAL_SDC := constraints/mdet_views.sdc
PAIR_ARRIVAL_SDC_SOURCES := $(PAIR_ARRIVAL_SDC) constraints/mdet_func.sdc constraints/mdet_functional.sdc \
	constraints/mdet_margins.sdc constraints/mdet_crossings.sdc

$(PAIR_DIR)/mdet_arrival_%.txt: $(LAYOUT_DIR)/6_final.odb $(PAIR_ARRIVAL_SPEF) \
		$(call content,flow/pair_arrival.tcl flow/settings.tcl $(PAIR_ARRIVAL_SDC_SOURCES))
	@mkdir -p $(PAIR_LOGS)
	FLOW_HOME=$(FLOW_HOME) PAIR_CORNER=$* LAYOUT_INPUT=$< VIEWS_SPEF=$(PAIR_ARRIVAL_SPEF) VIEWS_SDC=$(PAIR_ARRIVAL_SDC) \
	PAIR_ARRIVAL=$@ /usr/bin/time -f "arrival $* %e s %M kB" -a -o $(PAIR_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/pair_arrival.tcl > $(PAIR_LOGS)/arrival_$*.log 2>&1 \
	|| { tail -20 $(PAIR_LOGS)/arrival_$*.log; exit 1; }
	grep '^arrival:' $(PAIR_LOGS)/arrival_$*.log

# $(1) stage script, $(2) input database, $(3) output database
pair_stage = mkdir -p $(PAIR_LOGS) && \
	FLOW_HOME=$(FLOW_HOME) PAIR_MACRO_VIEWS=$(PAIR_VIEWS) LAYOUT_NETLIST=$(PAIR_SYNTH_DIR)/mdet_pair.v \
	LAYOUT_SDC=$(PAIR_LAYOUT_SDC) LAYOUT_INPUT=$(2) LAYOUT_OUTPUT=$(3) \
	/usr/bin/time -f "$(1) %e s %M kB" -a -o $(PAIR_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/pair_$(1).tcl > $(PAIR_LOGS)/$(1).log 2>&1 \
	|| { tail -20 $(PAIR_LOGS)/$(1).log; exit 1; }

$(PAIR_DIR)/2_1_floorplan.odb: $(PAIR_SYNTH_DIR)/mdet_pair.v $(PAIR_MACRO_VIEW_FILES) $(call content,flow/pair_floorplan.tcl) $(PAIR_COMMON)
	rm -f $(PAIR_LOGS)/runtime.txt
	$(call pair_stage,floorplan,,$@)
	grep '^pair floorplan:' $(PAIR_LOGS)/floorplan.log

$(PAIR_DIR)/2_2_pins.odb: $(PAIR_DIR)/2_1_floorplan.odb $(call content,flow/pair_pins.tcl)
	$(call pair_stage,pins,$<,$@)
	grep '^pair pins:' $(PAIR_LOGS)/pins.log

$(PAIR_DIR)/2_floorplan.odb: $(PAIR_DIR)/2_2_pins.odb $(call content,flow/pair_pdn.tcl)
	$(call pair_stage,pdn,$<,$@)
	grep -E 'PSM-0040|PSM-9098' $(PAIR_LOGS)/pdn.log

$(PAIR_DIR)/3_place.odb: $(PAIR_DIR)/2_floorplan.odb $(call content,flow/pair_place.tcl)
	$(call pair_stage,place,$<,$@)
	grep '^pair trees:' $(PAIR_LOGS)/place.log

$(PAIR_DIR)/3_place.def: $(PAIR_DIR)/3_place.odb

$(PAIR_DIR)/5_route.odb: $(PAIR_DIR)/3_place.odb $(PAIR_ARRIVALS) \
		$(call content,flow/pair_route.tcl $(PAIR_LAYOUT_SDC) constraints/mdet_pair_registers.sdc)
	$(call pair_stage,route,$<,$@)
	grep -A12 'GRT-0096' $(PAIR_LOGS)/route.log
	grep 'DRT-0199' $(PAIR_LOGS)/route.log | tail -1
	grep '^pair links:' $(PAIR_LOGS)/route.log

$(PAIR_REPORTS)/5_route_setup.rpt: $(PAIR_DIR)/5_route.odb $(PAIR_ARRIVALS) \
		$(call content,flow/pair_report_route.tcl constraints/mdet_pair_registers.sdc)
	$(call pair_stage,report_route,$<,)
	grep -E '^(register clock|worst slack|tns|router violations|link|worst link)' $(PAIR_LOGS)/report_route.log

$(PAIR_REPORTS)/5_route_clock.rpt $(PAIR_REPORTS)/5_route_links.rpt: $(PAIR_REPORTS)/5_route_setup.rpt

$(PAIR_DIR)/6_final.odb: $(PAIR_DIR)/5_route.odb $(call content,flow/pair_finish.tcl)
	$(call pair_stage,finish,$<,$@)
	grep -E '^fill:|DPL-0001' $(PAIR_LOGS)/finish.log

# The DEF and netlist come with the database, whose date the rules below follow, since make keeps the old date of a file
# that a rule without a recipe names.
$(PAIR_DIR)/6_final.def $(PAIR_DIR)/6_final.v: $(PAIR_DIR)/6_final.odb

# both instances take the macro's own GDS, which already holds the SRAMs' places
$(PAIR_DIR)/6_final.gds: $(PAIR_DIR)/6_final.odb $(PAIR_MACRO_GDS) $(call content,flow/gds.py)
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "gds %e s %M kB" -a -o $(PAIR_LOGS)/runtime.txt \
	$(PYTHON) flow/gds.py --def $(PAIR_DIR)/6_final.def --gds $@ --lef $(PAIR_VIEWS)/mdet.lef --layout $(PAIR_MACRO_GDS) \
		> $(PAIR_LOGS)/gds.log 2>&1 || { tail -20 $(PAIR_LOGS)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(PAIR_LOGS)/gds.log

# The drop analysis reads a copy of the macro's abstract whose M7 supply straps are cut into pieces at the macro's V6 vias,
# so that the solver, which draws a macro's current at the centre of each supply pin shape, draws it where the macro's
# grid delivers it (flow/segment_supply_pins.py). The delivered abstract stays as it is.
PAIR_IR_LEF ?= $(PAIR_DIR)/ir_views/mdet.lef
$(PAIR_DIR)/ir_views/mdet.lef: $(PAIR_VIEWS)/mdet.lef $(LAYOUT_DIR)/6_final.def $(call content,flow/segment_supply_pins.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/segment_supply_pins.py --lef $< --def $(LAYOUT_DIR)/6_final.def --out $@

# drop analysis in openroad, whose solver sign-off runs, from the DEF
$(PAIR_REPORTS)/6_final_VDD.vsrc: $(PAIR_DIR)/6_final.odb $(PAIR_ARRIVALS) $(PAIR_IR_LEF) $(call content,flow/pair_report_ir.tcl)
	mkdir -p $(PAIR_LOGS) && FLOW_HOME=$(FLOW_HOME) PAIR_MACRO_VIEWS=$(PAIR_VIEWS) PAIR_IR_LEF=$(PAIR_IR_LEF) \
	LAYOUT_SDC=$(PAIR_LAYOUT_SDC) \
	LAYOUT_DEF=$(PAIR_DIR)/6_final.def /usr/bin/time -f "report_ir %e s %M kB" -a -o $(PAIR_LOGS)/runtime.txt \
	$(OPENROAD) -no_init -threads $(THREADS) -exit flow/pair_report_ir.tcl > $(PAIR_LOGS)/report_ir.log 2>&1 \
	|| { tail -20 $(PAIR_LOGS)/report_ir.log; exit 1; }
	grep -E '^ir:|^Net|Worstcase IR|Percentage' $(PAIR_LOGS)/report_ir.log

# flat timing of every endpoint, one mode and corner a session, from the routed netlists and parasitics of both levels
PAIR_MACRO_NETLIST ?= $(LAYOUT_DIR)/6_final.v
PAIR_MACRO_SPEF ?= $(LAYOUT_DIR)/6_eco.spef
PAIR_MACRO_CROSSINGS := constraints/mdet_crossings.sdc
PAIR_FLAT_RUNS := func_ss shift_ss func_ff shift_ff
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# A path between clocks that have no common period is left untimed, with only a warning (STA-1010), so the warning fails
# the session.
$(PAIR_REPORTS)/flat_%.txt: $(PAIR_DIR)/6_final.odb $(PAIR_REPORTS)/5_route_setup.rpt $(PAIR_MACRO_NETLIST) $(PAIR_MACRO_SPEF) \
		$(call content,flow/pair_flat.tcl constraints/mdet_pair_func.sdc constraints/mdet_pair_shift.sdc \
		constraints/mdet_pair_margins.sdc $(PAIR_MACRO_CROSSINGS))
	FLOW_HOME=$(FLOW_HOME) PAIR_MODE=$(call flat_mode,$*) PAIR_CORNER=$(call flat_corner,$*) \
	PAIR_MACRO_NETLIST=$(PAIR_MACRO_NETLIST) PAIR_MACRO_SPEF=$(PAIR_MACRO_SPEF) PAIR_MACRO_CROSSINGS=$(PAIR_MACRO_CROSSINGS) \
	PAIR_SPEF=$(PAIR_DIR)/5_route.spef PAIR_MODEL_LOG=$(PAIR_LOGS)/report_route.log \
	LAYOUT_NETLIST=$(PAIR_DIR)/6_final.v LAYOUT_SDC=constraints/mdet_pair_$(call flat_mode,$*).sdc \
	/usr/bin/time -f "flat $* %e s %M kB" -a -o $(PAIR_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/pair_flat.tcl > $(PAIR_LOGS)/flat_$*.log 2>&1 \
	|| { tail -20 $(PAIR_LOGS)/flat_$*.log; exit 1; }
	! grep -m5 'STA-1010' $(PAIR_LOGS)/flat_$*.log
	grep -E '^flat' $(PAIR_LOGS)/flat_$*.log > $@

.PHONY: pair-floorplan pair-place pair-route pair-route-report pair-gate pair-gds pair-ir pair-flat pair-layout
pair-floorplan: $(PAIR_DIR)/2_floorplan.odb

pair-place: $(PAIR_DIR)/3_place.odb

pair-route: $(PAIR_DIR)/5_route.odb

pair-route-report: $(PAIR_REPORTS)/5_route_setup.rpt
	$(PYTHON) flow/report_clock.py $(PAIR_REPORTS)/5_route_clock.rpt --stage pair --pending signoff/pending
	cat $(PAIR_LOGS)/runtime.txt

pair-gate: $(PAIR_REPORTS)/5_route_setup.rpt
	$(PYTHON) scripts/stage_gate.py --stage pair_route --log $(PAIR_LOGS)/report_route.log \
		--figures setup_slack,hold_slack,link_setup_slack,link_hold_slack,router_violations

pair-gds: $(PAIR_DIR)/6_final.gds

pair-ir: $(PAIR_REPORTS)/6_final_VDD.vsrc
	$(PYTHON) scripts/stage_gate.py --stage pair --log $(PAIR_LOGS)/report_ir.log --figures ir_drop_pct

pair-flat: $(foreach run,$(PAIR_FLAT_RUNS),$(PAIR_REPORTS)/flat_$(run).txt)
	$(PYTHON) scripts/flat_gate.py --pending signoff/pending $^

pair-layout: pair-route-report pair-gds pair-ir pair-gate
