ifndef DESIGN_JSON
include tools/flow.mk
endif

EQCHECK_DIR := build/eqcheck
EQCHECK_BUDGET ?= 1800
EQCHECK_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# liberty files as a quoted, comma-separated list for the job
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIST := $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQCHECK_LIBS))))

# The checker refuses a path through a symbolic link and inputs in its own folder, so each job runs in the real
# folder behind build/ and reads its inputs from in/ below it.
define eqcheck_prepare
	rm -rf $(EQCHECK_DIR)/$(1)
	mkdir -p $(EQCHECK_DIR)/$(1)/in
	cp -al $(SYNTH_DIR)/mdet.stages $(EQCHECK_DIR)/$(1)/in/stages 2>/dev/null || cp -a $(SYNTH_DIR)/mdet.stages $(EQCHECK_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQCHECK_LIST)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
		tools/eqcheck/$(1).yaml > $(EQCHECK_DIR)/$(1)/job.yaml
endef

# an x, z or undriven net of the RTL shows up in the findings and mostly explains a failed proof
define eqcheck_run
	grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(EQCHECK_DIR)/$(1)/in/reference.findings || true
	cd "$$(cd $(EQCHECK_DIR)/$(1) && pwd -P)" && $(EQCHECK) --config job.yaml > run.txt 2>&1; \
		status=$$?; tail -3 run.txt; \
		test $$status -eq 0 || { echo "equivalence check $(1): exit $$status, see $(EQCHECK_DIR)/$(1)/eqcheck.log"; exit 1; }
endef

define write_verilog
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(abspath $(2)) > $(dir $(2))write_verilog.tcl
	$(LAYPNR) -threads $(THREADS) -exit $(dir $(2))write_verilog.tcl > $(dir $(2))write_verilog.log 2>&1 \
		|| { tail -5 $(dir $(2))write_verilog.log; exit 1; }
endef

.PHONY: equivalence-synth equivalence-layout equivalence-final equivalence-final-broken

equivalence-synth: $(SYNTH_DIR)/mdet.v
	$(call eqcheck_prepare,synth)
	cp $(SYNTH_DIR)/mdet.v $(EQCHECK_DIR)/synth/in/netlist.v
	$(GATESYN) ref --top mdet $(addprefix --lib ,$(EQCHECK_LIBS)) \
		-o $(EQCHECK_DIR)/synth/in/reference.v --findings $(EQCHECK_DIR)/synth/in/reference.findings \
		$(RTL) > $(EQCHECK_DIR)/synth/reference.log 2>&1 || { tail -5 $(EQCHECK_DIR)/synth/reference.log; exit 1; }
	$(call eqcheck_run,synth)

# A database is written out as Verilog first. scan_out is tied low in the RTL and driven by the chains in the
# layout, so it is taken off both sides.
LAYOUT_VERILOG = $(if $(filter %.odb,$(NETLIST)),$(EQCHECK_DIR)/layout/written.v,$(NETLIST))

equivalence-layout: | $(SYNTH_DIR)/mdet.v
	test -n "$(NETLIST)" || { echo "give NETLIST=, the placed or routed database or a netlist written from it"; exit 1; }
	$(call eqcheck_prepare,layout)
	$(if $(filter %.odb,$(NETLIST)),$(call write_verilog,$(NETLIST),$(LAYOUT_VERILOG)))
	$(PYTHON) tools/eqcheck/remove_port.py --top mdet --port scan_out $(LAYOUT_VERILOG) $(EQCHECK_DIR)/layout/in/netlist.v
	$(GATESYN) ref --top mdet $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
		-o $(EQCHECK_DIR)/layout/in/reference.v --findings $(EQCHECK_DIR)/layout/in/reference.findings \
		$(RTL) > $(EQCHECK_DIR)/layout/reference.log 2>&1 || { tail -5 $(EQCHECK_DIR)/layout/reference.log; exit 1; }
	$(call eqcheck_run,layout)

# eqcheck gave no answer on the netlist after the tree and the ECO, so that netlist is proved against the placed one
# by scripts/netlist_equivalence.py in ABC instead. The placed database is written out just as equivalence-layout
# writes it, and the proof drops its taps as the flow's final netlist does. The chains are stitched again after the tree
# (flow/scan_reorder.tcl), so the proof holds scan_en low, leaves scan_out out, as equivalence-layout does against the
# RTL, and leaves out the input of the lockup latch, which only a scan input reads; the scan shift simulation on the final
# database checks the chains themselves.
FINAL_EQUIVALENCE_DIR := build/equivalence
FINAL_EQUIVALENCE_BUDGET ?= 600
PLACED_DATABASE ?= $(LAYOUT_DIR)/3_place.odb
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
prove_final = $(PYTHON) scripts/netlist_equivalence.py --top mdet --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	--remove-cells 'TAPCELL*' 'FILLER*' --hold scan_en=0 --remove-port scan_out --scan-only 'scan_lockup_*' \
	--budget $(FINAL_EQUIVALENCE_BUDGET) --reference $(1)/placed.v --revised $(2) --work $(1)

equivalence-final:
	test -f $(PLACED_DATABASE) && test -f $(FINAL_NETLIST) || { echo "no $(PLACED_DATABASE) or $(FINAL_NETLIST)"; exit 1; }
	rm -rf $(FINAL_EQUIVALENCE_DIR)/final
	mkdir -p $(FINAL_EQUIVALENCE_DIR)/final
	$(call write_verilog,$(PLACED_DATABASE),$(FINAL_EQUIVALENCE_DIR)/final/placed.v)
	grep '^wrote' $(FINAL_EQUIVALENCE_DIR)/final/write_verilog.log
	$(call prove_final,$(FINAL_EQUIVALENCE_DIR)/final,$(FINAL_NETLIST))

# the first AND2 of the final netlist made an OR2, which the proof must reject as not equivalent; the spare cells'
# outputs are open, so the first AND2 outside them
equivalence-final-broken:
	test -f $(PLACED_DATABASE) && test -f $(FINAL_NETLIST) || { echo "no $(PLACED_DATABASE) or $(FINAL_NETLIST)"; exit 1; }
	rm -rf $(FINAL_EQUIVALENCE_DIR)/broken
	mkdir -p $(FINAL_EQUIVALENCE_DIR)/broken
	$(call write_verilog,$(PLACED_DATABASE),$(FINAL_EQUIVALENCE_DIR)/broken/placed.v)
	perl -pe 'if (!$$done && /^\s*AND2x2_ASAP7_75t_\w+\s+(?!\\?spare_)/) { s/AND2x2_ASAP7_75t_/OR2x2_ASAP7_75t_/; $$done = 1 }' \
		$(FINAL_NETLIST) > $(FINAL_EQUIVALENCE_DIR)/broken/final.v
	! cmp -s $(FINAL_NETLIST) $(FINAL_EQUIVALENCE_DIR)/broken/final.v
	! $(call prove_final,$(FINAL_EQUIVALENCE_DIR)/broken,$(FINAL_EQUIVALENCE_DIR)/broken/final.v) \
		> $(FINAL_EQUIVALENCE_DIR)/broken/result.txt
	cat $(FINAL_EQUIVALENCE_DIR)/broken/result.txt
	grep -q '^abc: Networks are NOT EQUIVALENT' $(FINAL_EQUIVALENCE_DIR)/broken/result.txt
