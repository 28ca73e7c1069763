GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SDC_SOURCE_DIR ?= /opt/signoff

# cell libraries of one corner, every threshold flavour
VT_FLAVOURS ?= LVT SLVT RVT
cell_libraries = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call cell_libraries,SS)
TYPICAL_LIBS := $(call cell_libraries,TT)
FAST_LIBS := $(call cell_libraries,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

# scan flops are swapped in after the floorplan, so synthesis uses only flops that have a scan twin.
# clock gates come from the RTL alone, and the platform's thinnest cells are barred, as its own flow does, to ease routing congestion.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*

DESIGN_JSON := designs/mdet.json
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_DIR := build/mdet/synth
UNITS ?= mdet_rbuf mdet_sbuf mdet_seq mdet_bm mdet_acs mdet_resid mdet_llr

synth_command = @echo "synthesis of $(1), log in $(2)/$(1).log"; \
	SYNTH_TOP=$(1) SYNTH_DIR=$(2) SYNTH_SDC=$(3) \
	SYNTH_SOURCES="$(wildcard $(RTL))" SYNTH_LIBERTY="$(SLOW_LIBS) $(MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) SDC_SOURCE_DIR=$(SDC_SOURCE_DIR) \
	$(GATESYN) tools/synth.tcl > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
cell_report = @$(PYTHON) flow/cell_report.py --netlist $(1).v --liberty $(SLOW_LIBS) $(MACRO_LIBS) > $(1).report.txt

# the list of sources is a prerequisite too, so that a changed list or library set rebuilds the netlist
$(SYNTH_DIR)/inputs.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(RTL) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS)" | cmp -s - $@ || echo "$(RTL) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS)" > $@

SYNTH_SDC := constraints/mdet_func.sdc constraints/mdet_functional.sdc constraints/mdet_margins.sdc constraints/mdet_crossings.sdc

$(SYNTH_DIR)/mdet.v: $(call content,$(RTL) $(SYNTH_SDC) tools/synth.tcl) $(SYNTH_DIR)/inputs.txt
	@mkdir -p $(SYNTH_DIR)
	$(call synth_command,mdet,$(SYNTH_DIR),$(firstword $(SYNTH_SDC)))
	$(call cell_report,$(SYNTH_DIR)/mdet)
	@cat $(SYNTH_DIR)/mdet.report.txt

$(SYNTH_DIR)/units/%.v: rtl/%.sv $(wildcard $(RTL)) constraints/mdet_unit.sdc tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)/units
	$(call synth_command,$*,$(SYNTH_DIR)/units,constraints/mdet_unit.sdc)
	$(call cell_report,$(SYNTH_DIR)/units/$*)

.PHONY: synth synth-units synth-unit-% FORCE
synth: $(SYNTH_DIR)/mdet.v

synth-unit-%: $(SYNTH_DIR)/units/%.v
	@cat $(SYNTH_DIR)/units/$*.report.txt

synth-units: $(foreach unit,$(UNITS),$(SYNTH_DIR)/units/$(unit).v)
	@cat $(foreach unit,$(UNITS),$(SYNTH_DIR)/units/$(unit).report.txt)
