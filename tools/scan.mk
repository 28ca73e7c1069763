ifndef DESIGN_JSON
include tools/flow.mk
endif

SCAN_DIR := build/scan
SCAN_DATABASE ?= build/mdet/3_place.odb
# the stitch's order for the placed database, the order after the tree's restitch (flow/scan_reorder.tcl) for later ones
SCAN_ORDER ?= $(if $(filter %3_place.odb,$(SCAN_DATABASE)),build/mdet/scan_chains.txt,build/mdet/scan_chains_tree.txt)
SCAN_KIT_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(wildcard tb/models/*.sv)
SCAN_BENCH := tests/scan/mdet_scan_tb.sv
SCAN_BROKEN_CHAIN ?= 5

$(SCAN_DIR)/mdet_placed.v: $(SCAN_DATABASE)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(SCAN_DIR)/write_netlist.tcl
	$(LAYPNR) -threads $(THREADS) -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/write_netlist.log; exit 1; }

$(SCAN_DIR)/chains.memh: $(SCAN_ORDER) $(call content,tests/scan/chain_table.py)
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/chain_table.py --chains $< --output $@ > $(SCAN_DIR)/chains.txt

$(SCAN_DIR)/cells.v: $(SCAN_DIR)/mdet_placed.v $(call content,tests/scan/cell_models.py $(SCAN_MODELS))
	$(PYTHON) tests/scan/cell_models.py --netlist $< --kit $(SCAN_KIT_MODELS) --models $(SCAN_MODELS) --output $@

# $(1) netlist, $(2) run folder
scan_simulate = mkdir -p $(2) && \
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(1) $(SCAN_BENCH) > $(2)/files.f && \
	start=$$(date +%s); \
	$(POPPY) sim -f $(2)/files.f --top mdet_scan_tb --timescale 1ns/1ps -nospecify \
		--threads $(THREADS) --build-threads $(THREADS) +chains=$(SCAN_DIR)/chains.memh > $(2)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|[0-9]+ passed|FATAL)' $(2)/run.log || tail -20 $(2)/run.log; \
	echo "scan shift: exit $$status after $$(( $$(date +%s) - start )) s, log in $(2)/run.log"

.PHONY: scan-shift scan-shift-broken
scan-shift: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.memh $(SCAN_BENCH)
	@$(call scan_simulate,$(SCAN_DIR)/mdet_placed.v,$(SCAN_DIR)/run); \
		test $$status -eq 0 && [ "$$(grep -E '^[0-9]+ passed' $(SCAN_DIR)/run/run.log)" = "16 passed, 0 failed" ]

# Two scan inputs of one chain are swapped in a copy of the netlist. The check
# must then fail on that chain alone.
scan-shift-broken: $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.memh $(SCAN_BENCH)
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_DIR)/mdet_placed.v --chains $(SCAN_ORDER) \
		--chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_DIR)/mdet_broken.v
	@$(call scan_simulate,$(SCAN_DIR)/mdet_broken.v,$(SCAN_DIR)/broken); \
		test $$status -ne 0 && [ "$$(grep -c '^chain.*FAIL' $(SCAN_DIR)/broken/run.log)" = 1 ] \
		&& grep -q '^chain *$(SCAN_BROKEN_CHAIN) .*FAIL' $(SCAN_DIR)/broken/run.log

# the shift mode's hold exceptions, proved on the ECO database
SHIFT_HOLDS_DIR := build/shift_holds
SHIFT_HOLDS_SDC := constraints/mdet_shift.sdc

.PHONY: shift-holds shift-holds-broken
shift-holds: $(LAYOUT_DIR)/6_eco.odb
	$(call layout_stage,check_shift_holds,$<,,$(SHIFT_HOLDS_SDC))
	grep '^shift holds:' $(LAYOUT_LOGS)/check_shift_holds.log

# With scan_en held low instead of high, every endpoint must be a miss.
shift-holds-broken: $(LAYOUT_DIR)/6_eco.odb
	@mkdir -p $(SHIFT_HOLDS_DIR)
	printf 'source %s\nset_case_analysis 0 [get_ports scan_en]\n' $(SHIFT_HOLDS_SDC) > $(SHIFT_HOLDS_DIR)/broken.sdc
	! FLOW_HOME=$(FLOW_HOME) LAYOUT_INPUT=$< LAYOUT_SDC=$(SHIFT_HOLDS_DIR)/broken.sdc \
		$(LAYPNR) -threads $(THREADS) -exit flow/check_shift_holds.tcl > $(SHIFT_HOLDS_DIR)/broken.log 2>&1
	grep '^shift holds:' $(SHIFT_HOLDS_DIR)/broken.log
	grep -Eq '^shift holds: [0-9]+ exceptions, ([0-9]+) endpoints, \1 misses$$' $(SHIFT_HOLDS_DIR)/broken.log
