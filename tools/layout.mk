LAYOUT_DIR := build/mdet
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_NETLIST ?= $(SYNTH_DIR)/mdet.v
LAYOUT_SDC ?= constraints/mdet_flow.sdc
LAYOUT_REPORT_SDC ?= constraints/mdet_func.sdc
LAYOUT_COMMON := $(call content,flow/settings.tcl flow/libraries.tcl $(filter-out constraints/mdet_pair_% constraints/mdet_views.sdc,$(wildcard constraints/*.sdc)))

# $(1) stage script, $(2) input database, $(3) output database, $(4) constraints if not the flow's
layout_stage = mkdir -p $(LAYOUT_LOGS) && \
	FLOW_HOME=$(FLOW_HOME) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(or $(4),$(LAYOUT_SDC)) \
	LAYOUT_INPUT=$(2) LAYOUT_OUTPUT=$(3) \
	/usr/bin/time -f "$(1) %e s %M kB" -a -o $(LAYOUT_LOGS)/runtime.txt \
	$(LAYPNR) -threads $(THREADS) -exit flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }

# the netlist counts by content too: a synthesis that gives the same netlist again (an edit to assertions only) redoes no layout
$(LAYOUT_DIR)/2_1_floorplan.odb: $(call content,$(LAYOUT_NETLIST) flow/floorplan.tcl) $(LAYOUT_COMMON)
	rm -f $(LAYOUT_LOGS)/runtime.txt
	$(call layout_stage,floorplan,,$@)
	grep '^floorplan:' $(LAYOUT_LOGS)/floorplan.log

$(LAYOUT_DIR)/2_2_pins.odb: $(LAYOUT_DIR)/2_1_floorplan.odb $(call content,flow/pins.tcl)
	$(call layout_stage,pins,$<,$@)

$(LAYOUT_DIR)/2_3_pdn.odb: $(LAYOUT_DIR)/2_2_pins.odb $(call content,flow/pdn.tcl)
	$(call layout_stage,pdn,$<,$@)

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_3_pdn.odb $(call content,flow/scan_swap.tcl)
	$(call layout_stage,scan_swap,$<,$@)
	grep '^scan swap:' $(LAYOUT_LOGS)/scan_swap.log

$(LAYOUT_DIR)/3_1_stitch.odb: $(LAYOUT_DIR)/2_floorplan.odb $(call content,flow/scan_stitch.tcl)
	$(call layout_stage,scan_stitch,$<,$@)
	grep '^scan:' $(LAYOUT_LOGS)/scan_stitch.log

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_1_stitch.odb $(call content,flow/place.tcl)
	$(call layout_stage,place,$<,$@)

$(LAYOUT_DIR)/reports/3_place_setup.rpt: $(LAYOUT_DIR)/3_place.odb $(call content,flow/report_place.tcl)
	$(call layout_stage,report_place,$<,,$(LAYOUT_REPORT_SDC))
	grep -E '^(worst slack|tns|cells)' $(LAYOUT_LOGS)/report_place.log

$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb $(call content,flow/picture.tcl)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_DIR)/3_place.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }

.PHONY: floorplan place check-floorplan
floorplan: $(LAYOUT_DIR)/2_floorplan.odb

place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/reports/3_place_setup.rpt $(LAYOUT_DIR)/3_place.png
	cat $(LAYOUT_LOGS)/runtime.txt

check-floorplan: $(LAYOUT_DIR)/3_place.odb
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_floorplan.py \
		--floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/3_place.def

# the picture committed with the documents, from the placed layout
.PHONY: doc-picture
doc-picture: $(LAYOUT_DIR)/3_place.png
	convert $< -resize 40% -colors 64 doc/images/mdet_placed.png

# the routed picture beside it, from the ECO's layout
$(LAYOUT_DIR)/6_eco.png: $(LAYOUT_DIR)/6_eco.def $(call content,flow/picture.tcl)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture_routed.log 2>&1 \
	|| { tail -20 $(LAYOUT_LOGS)/picture_routed.log; exit 1; }

.PHONY: doc-picture-routed
doc-picture-routed: $(LAYOUT_DIR)/6_eco.png
	convert $< -resize 40% -colors 64 doc/images/mdet_routed.png
