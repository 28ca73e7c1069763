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

.PHONY: views views-check
views: $(VIEWS_DIR)/mdet.lef

DEFINED_STAGES += views
