# Make reads this file ahead of layout.mk, so the layout folder is named here too.
LAYOUT_DIR ?= build/mdet
FINISH_THREADS ?= 8

# the ECO's database, the last one that changes the netlist
FINISH_INPUT ?= $(LAYOUT_DIR)/6_eco.odb

$(LAYOUT_DIR)/6_final.odb: private THREADS = $(FINISH_THREADS)
$(LAYOUT_DIR)/6_final.odb: $(FINISH_INPUT) $(call content,flow/finish.tcl flow/settings.tcl flow/libraries.tcl)
	$(call layout_stage,finish,$<,$@)
	grep -E '^(fill:|wiring faults)|DPL-0001' $(LAYOUT_LOGS)/finish.log

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

# the SRAMs have no layout, so only their LEF goes to the stream, for their place
GDS_MACRO_LEFS := $(patsubst $(LIB_DIR)/%.lib,$(PLATFORM_DIR)/lef/%.lef,$(MACRO_LIBS))

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def $(call content,flow/gds.py)
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "gds %e s %M kB" -a -o $(LAYOUT_LOGS)/runtime.txt \
	$(PYTHON) flow/gds.py --def $< --gds $@ --lef $(GDS_MACRO_LEFS) > $(LAYOUT_LOGS)/gds.log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/gds.log; rm -f $@; exit 1; }
	grep '^gds:' $(LAYOUT_LOGS)/gds.log

.PHONY: finish gds
finish: $(LAYOUT_DIR)/6_final.odb

gds: $(LAYOUT_DIR)/6_final.gds

DEFINED_STAGES += gds
