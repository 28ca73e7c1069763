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
VIEWS_SDC_SOURCES := $(VIEWS_SDC) constraints/mdet_functional.sdc constraints/mdet_margins.sdc constraints/mdet_crossings.sdc
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mdet_$(corner).lib)
VIEWS_CLOCK_PARTS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/logs/clock_$(corner).toml)

# each session also measures the clock arrival at the registers of its corner
$(VIEWS_DIR)/mdet_%.lib: $(LAYOUT_DIR)/6_final.odb $(VIEWS_SPEF) \
		$(call content,flow/timing_model.tcl flow/settings.tcl $(VIEWS_SDC_SOURCES))
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$< VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIB=$@.tmp \
	VIEWS_CLOCKS=$(VIEWS_LOGS)/clock_$*.toml \
	/usr/bin/time -f "model $* %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/timing_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/model_$*.log; rm -f $@.tmp; exit 1; }
	grep -A20 -E '^model:' $(VIEWS_LOGS)/model_$*.log | grep -E '^(model:|scan_|path delay|core_clk|ring_clk)'
	grep '^clock:' $(VIEWS_LOGS)/model_$*.log
	mv $@.tmp $@

$(VIEWS_CLOCK_PARTS): $(VIEWS_LOGS)/clock_%.toml: $(VIEWS_DIR)/mdet_%.lib ;

# clock arrival of every corner in one file, for the top's constraints
$(VIEWS_DIR)/mdet_clock.toml: $(VIEWS_CLOCK_PARTS)
	{ echo "# clock arrival at the registers of the routed macro, in ps from the clock port's edge"; \
	  echo "# written by flow/timing_model.tcl from $(LAYOUT_DIR)/6_final.odb and $(VIEWS_SPEF) under $(VIEWS_SDC)"; \
	  echo; cat $^; } > $@.tmp
	mv $@.tmp $@

# netlist and parasitics
# The final netlist is written without fillers and taps, and the fillers add no nets to the extraction after the ECO.
$(VIEWS_DIR)/mdet.v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(VIEWS_DIR)/mdet.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# constraints of each mode written out flat, with the port budgets resolved against the routed tree
VIEWS_MODES := func shift
VIEWS_MODE_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mdet_$(mode).sdc)
VIEWS_MODE_SOURCES := constraints/mdet_functional.sdc constraints/mdet_margins.sdc constraints/mdet_crossings.sdc

$(VIEWS_MODE_SDCS): $(VIEWS_DIR)/mdet_%.sdc: $(LAYOUT_DIR)/6_final.v $(VIEWS_SPEF) \
		$(call content,constraints/mdet_%.sdc flow/functional_sdc.tcl flow/settings.tcl $(VIEWS_MODE_SOURCES))
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_NETLIST=$< VIEWS_SPEF=$(VIEWS_SPEF) LAYOUT_SDC=constraints/mdet_$*.sdc \
	VIEWS_SDC_OUTPUT=$@.tmp /usr/bin/time -f "sdc $* %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/functional_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/sdc_$*.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# pin order for the top's pin placement
$(VIEWS_DIR)/mdet_pin_order.txt: $(VIEWS_DIR)/mdet.lef $(LAYOUT_DIR)/6_final.def $(call content,flow/pin_order.py)
	$(PYTHON) flow/pin_order.py --lef $< --def $(LAYOUT_DIR)/6_final.def --output $@

.PHONY: views views-check
.NOTPARALLEL: views views-check
views: $(VIEWS_DIR)/mdet.lef $(VIEWS_LIBS) $(VIEWS_DIR)/mdet_clock.toml $(VIEWS_DIR)/mdet.v $(VIEWS_DIR)/mdet.spef \
		$(VIEWS_MODE_SDCS) $(VIEWS_DIR)/mdet_pin_order.txt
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

# the scan arcs against shift mode alone, whose derates are the same
VIEWS_SHIFT_SDC := constraints/mdet_views_shift.sdc
VIEWS_SHIFT_SOURCES := $(VIEWS_SHIFT_SDC) constraints/mdet_shift.sdc constraints/mdet_margins.sdc constraints/mdet_crossings.sdc

$(VIEWS_CHECK)/shift_%.tsv: $(LAYOUT_DIR)/6_final.v $(VIEWS_SPEF) \
		$(call content,flow/boundary_timing.tcl flow/settings.tcl $(VIEWS_SHIFT_SOURCES))
	@mkdir -p $(@D) $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$* VIEWS_NETLIST=$< VIEWS_SDC=$(VIEWS_SHIFT_SDC) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_FLAT=$@ \
	/usr/bin/time -f "flat shift $* %e s %M kB" -a -o $(VIEWS_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/boundary_timing.tcl > $(VIEWS_LOGS)/shift_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/shift_$*.log; exit 1; }

# the comparison is kept only when it passes, so the hand-off can depend on it
$(VIEWS_CHECK)/compare.txt: $(VIEWS_LIBS) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/flat_$(corner).tsv) \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/shift_$(corner).tsv) $(call content,flow/compare_models.py)
	$(PYTHON) flow/compare_models.py --corners $(VIEWS_CORNERS) --model '$(VIEWS_DIR)/mdet_{corner}.lib' \
		--flat '$(VIEWS_CHECK)/flat_{corner}.tsv' --shift-flat '$(VIEWS_CHECK)/shift_{corner}.tsv' \
		--delay-derate $(VIEWS_DELAY_DERATE) > $@.tmp \
	|| { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# probe of the model writer's minimum period arc on core_clk against the timer's minimum period of the registers, with the
# clock redefined at each period of the list; figures for the views' document, not a check
VIEWS_PROBE_PERIODS ?= 650 694 720 740 800 1000

$(VIEWS_CHECK)/min_period_%.txt: $(LAYOUT_DIR)/6_final.odb $(VIEWS_SPEF) \
		$(call content,flow/probe_min_period.tcl flow/settings.tcl $(VIEWS_SDC_SOURCES))
	@mkdir -p $(@D) $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$< VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_PERIODS="$(VIEWS_PROBE_PERIODS)" VIEWS_PROBE=$(VIEWS_LOGS)/min_period_$* \
	$(LAYPNR) -threads $(THREADS) -exit flow/probe_min_period.tcl > $(VIEWS_LOGS)/min_period_$*.log 2>&1 \
	|| { tail -20 $(VIEWS_LOGS)/min_period_$*.log; exit 1; }
	grep '^min_period:' $(VIEWS_LOGS)/min_period_$*.log > $@

.PHONY: views-min-period
views-min-period: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/min_period_$(corner).txt)
	cat $^

views-check: $(VIEWS_CHECK)/compare.txt $(VIEWS_DIR)/mdet.lef
	cat $<
	# the abstract check must refuse the writer's own LEF, whose obstructions cover the notch
	if FLOW_HOME=$(FLOW_HOME) VIEWS_LEF=$(VIEWS_DIR)/mdet.lef.raw LAYOUT_DEF=$(LAYOUT_DIR)/6_final.def \
		$(OPENROAD) -no_init -exit flow/check_abstract.tcl > $(VIEWS_LOGS)/check_abstract_raw.log 2>&1; then \
		echo "the abstract check passed the unmended LEF"; exit 1; fi
	grep '^abstract check: [0-9]* pins' $(VIEWS_LOGS)/check_abstract_raw.log

# hand-off
HANDOFF_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_VIEWS := mdet.lef $(notdir $(VIEWS_LIBS)) mdet_pin_order.txt mdet_clock.toml mdet.v mdet.spef \
	$(notdir $(VIEWS_MODE_SDCS))
HANDOFF_FILES := $(HANDOFF_DIR)/mdet.gds $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# copies, not links, so that a later rewrite of a source in place cannot change a file that the manifest has summed
$(HANDOFF_DIR)/mdet.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEWS_DIR)/%
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# the checkout's commit and uncommitted changes, rewritten only when they differ
HANDOFF_SOURCE := $(LAYOUT_LOGS)/handoff_source.txt
$(HANDOFF_SOURCE): FORCE
	@mkdir -p $(@D)
	@{ echo "commit $$(git rev-parse HEAD)"; git status --porcelain | sed 's/^/changed /'; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# The models reach the hand-off only once they agree with flat timing.
$(HANDOFF_DIR)/manifest.toml: $(HANDOFF_FILES) $(HANDOFF_SOURCE) $(VIEWS_CHECK)/compare.txt
	{ echo "# hand-off of mdet to the chip's top, written by make handoff"; \
	  echo "design = \"mdet\""; \
	  echo "commit = \"$$(sed -n 's/^commit //p' $(HANDOFF_SOURCE))\""; \
	  if grep -q '^changed ' $(HANDOFF_SOURCE); then \
	    echo "uncommitted_changes = true"; \
	    echo "changed = [$$(sed -n 's/^changed ...\(.*\)/"\1"/p' $(HANDOFF_SOURCE) | paste -sd, -)]"; \
	  else \
	    echo "uncommitted_changes = false"; \
	  fi; \
	  echo "layout = \"$(LAYOUT_DIR)/6_final.odb\""; \
	  echo "parasitics = \"$(VIEWS_SPEF)\""; \
	  for file in $(HANDOFF_FILES); do \
	    echo; echo "[[file]]"; \
	    echo "name = \"$$(basename $$file)\""; \
	    echo "sha256 = \"$$(sha256sum $$file | cut -d' ' -f1)\""; \
	    echo "bytes = $$(stat -c %s $$file)"; \
	  done; } > $@.tmp
	mv $@.tmp $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.toml
	grep -E '^(commit|uncommitted_changes)' $<
	ls -l $(HANDOFF_DIR)

DEFINED_STAGES += views
