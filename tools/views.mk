# Make reads this file after layout.mk, which names the layout folder and the stage command.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_TOP_LAYER ?= M7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# abstract
# The writer blocks every layer over the whole die. The notch is then cut out of each obstruction, the unused layers above
# the block are opened for the top's grid, and the result is checked before it takes its name.
$(VIEWS_DIR)/mdet.lef: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def \
		$(call content,flow/abstract.tcl flow/mend_abstract.py flow/check_abstract.tcl flow/settings.tcl)
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$< VIEWS_LEF=$@.raw \
	/usr/bin/time -f "abstract %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }
	$(PYTHON) flow/mend_abstract.py --lef $@.raw --def $(LAYOUT_DIR)/6_final.def --tech-lef $(TECH_LEF) \
		--top-layer $(VIEWS_TOP_LAYER) --output $@.tmp > $(VIEWS_LOGS)/mend_abstract.log 2>&1 \
	|| { cat $(VIEWS_LOGS)/mend_abstract.log; rm -f $@.tmp; exit 1; }
	cat $(VIEWS_LOGS)/mend_abstract.log
	FLOW_HOME=$(FLOW_HOME) VIEWS_LEF=$@.tmp LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def \
	$(OPENROAD) -no_init -exit flow/check_abstract.tcl > $(VIEWS_LOGS)/check_abstract.log 2>&1 \
	|| { grep '^abstract check' $(VIEWS_LOGS)/check_abstract.log; rm -f $@.tmp; exit 1; }
	grep '^abstract check' $(VIEWS_LOGS)/check_abstract.log
	mv $@.tmp $@

# timing models
# Each corner is written in a session of its own and one after another, since the sessions take several GB each.
VIEWS_CORNERS := ss tt ff
VIEWS_SPEF := $(LAYOUT_DIR)/6_eco.spef
VIEWS_SDC := constraints/mdet_views.sdc
VIEWS_SDC_SOURCES := $(VIEWS_SDC) constraints/mdet_func.sdc constraints/mdet_functional.sdc constraints/mdet_margins.sdc \
	constraints/mdet_crossings.sdc
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mdet_$(corner).lib)

$(VIEWS_DIR)/mdet_%.lib: $(LAYOUT_DIR)/6_final.odb $(VIEWS_SPEF) \
		$(call content,flow/timing_model.tcl flow/settings.tcl $(VIEWS_SDC_SOURCES))
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$< VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIB=$@.tmp \
	/usr/bin/time -f "model $* %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/timing_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/model_$*.log; rm -f $@.tmp; exit 1; }
	grep -A1 -E '^(model:|worst slack)' $(VIEWS_LOGS)/model_$*.log
	mv $@.tmp $@

# netlist and parasitics
# The final netlist is written without fillers and taps, and the fillers add no nets to the extraction after the ECO.
$(VIEWS_DIR)/mdet.v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(VIEWS_DIR)/mdet.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# functional constraints, with the port budgets resolved against the routed tree
$(VIEWS_DIR)/mdet.sdc: $(LAYOUT_DIR)/6_final.v $(VIEWS_SPEF) \
		$(call content,flow/functional_sdc.tcl flow/settings.tcl $(filter-out $(VIEWS_SDC),$(VIEWS_SDC_SOURCES)))
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_NETLIST=$< VIEWS_SPEF=$(VIEWS_SPEF) LAYOUT_SDC=$(LAYOUT_REPORT_SDC) VIEWS_SDC_OUTPUT=$@.tmp \
	/usr/bin/time -f "functional sdc %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/functional_sdc.tcl > $(VIEWS_LOGS)/functional_sdc.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/functional_sdc.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# pin order for the top's pin placement
$(VIEWS_DIR)/mdet_pin_order.txt: $(VIEWS_DIR)/mdet.lef $(LAYOUT_DIR)/6_final.def $(call content,flow/pin_order.py)
	$(PYTHON) flow/pin_order.py --lef $< --def $(LAYOUT_DIR)/6_final.def --output $@

.PHONY: views views-check
.NOTPARALLEL: views views-check
views: $(VIEWS_DIR)/mdet.lef $(VIEWS_LIBS) $(VIEWS_DIR)/mdet.v $(VIEWS_DIR)/mdet.spef $(VIEWS_DIR)/mdet.sdc \
		$(VIEWS_DIR)/mdet_pin_order.txt
	cat $(VIEWS_LOGS)/runtime.txt

# models against flat timing
# The flat netlist is timed in one session a corner, with the models' constraints and ideal port transitions. A timer
# applies the constraints' cell derates to the model's delay arcs, which the model writer leaves without derates, so the
# comparison applies them too.
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_DELAY_DERATE ?= 0.95 1.05

$(VIEWS_CHECK)/flat_%.tsv: $(LAYOUT_DIR)/6_final.v $(VIEWS_SPEF) \
		$(call content,flow/boundary_timing.tcl flow/settings.tcl $(VIEWS_SDC_SOURCES))
	@mkdir -p $(@D) $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$* VIEWS_NETLIST=$< VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_FLAT=$@ \
	/usr/bin/time -f "flat $* %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/boundary_timing.tcl > $(VIEWS_LOGS)/flat_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/flat_$*.log; exit 1; }

views-check: $(VIEWS_LIBS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/flat_$(corner).tsv) $(VIEWS_DIR)/mdet.lef \
		$(call content,flow/compare_models.py)
	$(PYTHON) flow/compare_models.py --corners $(VIEWS_CORNERS) --model '$(VIEWS_DIR)/mdet_{corner}.lib' \
		--flat '$(VIEWS_CHECK)/flat_{corner}.tsv' --delay-derate $(VIEWS_DELAY_DERATE)
	# the abstract check must refuse the writer's own LEF, whose obstructions cover the notch
	if FLOW_HOME=$(FLOW_HOME) VIEWS_LEF=$(VIEWS_DIR)/mdet.lef.raw LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def \
		$(OPENROAD) -no_init -exit flow/check_abstract.tcl > $(VIEWS_LOGS)/check_abstract_raw.log 2>&1; then \
		echo "the abstract check passed the unmended LEF"; exit 1; fi
	grep '^abstract check: [0-9]* pins' $(VIEWS_LOGS)/check_abstract_raw.log

DEFINED_STAGES += views
