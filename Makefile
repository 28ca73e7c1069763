SHELL := /bin/bash
.DEFAULT_GOAL := synth

# a stage reruns when the content of a source changes, not its date: each source is stood in for by a checksum file that is
# rewritten only when the source differs
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
.PHONY: FORCE

include tools/flow.mk
include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

ifeq ($(wildcard tools/layout.mk),)
.PHONY: place
place:
	@echo "make $@: the layout flow is not in this checkout yet" >&2
	@exit 1
endif

ifeq ($(wildcard tools/sim.mk),)
.PHONY: bench
bench:
	@echo "make $@: the simulation flow is not in this checkout yet" >&2
	@exit 1
endif

# a stage that an include defines is named in DEFINED_STAGES there, which retires its stub here
LATER_STAGES := route gds views
.PHONY: $(LATER_STAGES)
$(filter-out $(DEFINED_STAGES),$(LATER_STAGES)):
	@echo "make $@: this stage is not part of the flow yet" >&2
	@exit 1

.PHONY: clean
clean:
	rm -rf build/mdet build/mdet_pair

# continuous integration: the checks a landing must pass, in order of cost
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_DIR := build/ci

.PHONY: ci ci-model ci-function ci-flow ci-early ci-gates
# The function checks read only the RTL, the benches and the synthesized netlist, so they run beside the layout flow once
# synthesis is done; their output goes to build/ci/function.log and is printed at the end.
ci: ci-model
	$(MAKE) synth
	@mkdir -p $(CI_DIR); $(MAKE) ci-function > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) ci-flow ci-early ci-gates; flow=$$?; \
	wait $$function; checks=$$?; cat $(CI_DIR)/function.log; \
	echo "ci: layout and gates exit $$flow, function checks exit $$checks"; \
	test $$flow -eq 0 && test $$checks -eq 0 && echo "ci: every check passed"

ci-model:
	$(PYTHON) model/test_model.py

ci-function:
	$(SIGNOFF) run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function
	$(SIGNOFF) run signoff/mdet_pair.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_DIR)/pair_function

ci-flow: place check-floorplan cts route route-report eco eco-report views views-check pair-layout pair-flat
	$(PYTHON) scripts/stage_gate.py --stage place --log $(LAYOUT_LOGS)/report_place.log --figures setup_slack,hold_slack
	$(PYTHON) scripts/stage_gate.py --stage route --log $(LAYOUT_LOGS)/report_route.log --figures setup_slack,hold_slack,router_violations
	$(PYTHON) scripts/stage_gate.py --stage eco --log $(LAYOUT_LOGS)/report_eco.log --figures setup_slack,hold_slack,router_violations
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) flow/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_floorplan.def --placed $(LAYOUT_DIR)/6_eco.def \
		--spares-reference $(LAYOUT_DIR)/3_place.def

ci-early: ci-flow
	$(SIGNOFF) run signoff/mdet.toml --early $(LAYOUT_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/early
	$(SIGNOFF) run signoff/mdet_pair.toml --early build/mdet_pair/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_DIR)/pair_early

ci-gates: ci-flow equivalence-synth four-state pin-registers pin-registers-broken
	$(MAKE) scan-shift SCAN_DATABASE=$(LAYOUT_DIR)/6_eco.odb
	$(MAKE) shift-holds shift-holds-broken
	# the placed netlist is the last one whose logic the flow changes (scan); the tree and the ECO only buffer, size and copy gates
	$(MAKE) equivalence-layout NETLIST=$(LAYOUT_DIR)/3_place.odb
	# the final netlist against the placed one, register by register in the open tools, where the equivalence checker gave no answer
	$(MAKE) equivalence-final

# Ring and strobe ports are registered at the pin: in the synthesized and the final netlist every ring and strobe output
# port is driven by a flop through buffers and inverters only. The broken case is a netlist with a gate after the register.
PIN_REGISTERS_DIR := build/pin_registers
.PHONY: pin-registers pin-registers-broken
pin-registers: $(SYNTH_DIR)/mdet.v $(LAYOUT_DIR)/6_final.v
	$(PYTHON) scripts/pin_registers.py $(SYNTH_DIR)/mdet.v
	$(PYTHON) scripts/pin_registers.py $(LAYOUT_DIR)/6_final.v

pin-registers-broken:
	@mkdir -p $(PIN_REGISTERS_DIR)
	! $(PYTHON) scripts/pin_registers.py tests/pin_registers/gated.v > $(PIN_REGISTERS_DIR)/broken.log 2>&1
	cat $(PIN_REGISTERS_DIR)/broken.log
	grep -q '^FAIL strobe_out: AND2' $(PIN_REGISTERS_DIR)/broken.log
	grep -q '^pin registers: 2 ports, 1 not driven' $(PIN_REGISTERS_DIR)/broken.log

# the whole sign-off of every level from the sources, then the project's own checks; its failures are the next work.
# To fit one session the work runs in two lanes: the macro's whole run, and beside it the pair's run of the other checks,
# followed by the project's scripts. The pair's levels, power and ir checks read the macro's run of the same GDS (each
# instance draws the power that run reports), so they run once both lanes are done, with a folder of their own. Every step runs, the target fails at the end if any did, build/signoff/LANE.log keeps each
# lane's output and build/signoff/duration.txt each step's time.
SIGNOFF_WHOLE_JOBS ?= 8
SIGNOFF_SIDE_JOBS ?= 4
PAIR_CHECKS_BESIDE := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,$\
	grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,goals,$\
	faults,record
SIGNOFF_MACRO_STEPS := \
	"$(SIGNOFF) run signoff/mdet.toml -j $(SIGNOFF_WHOLE_JOBS) --record"
SIGNOFF_SIDE_STEPS := \
	"$(SIGNOFF) run signoff/mdet_pair.toml --only $(PAIR_CHECKS_BESIDE) -j $(SIGNOFF_SIDE_JOBS) --record" \
	"$(PYTHON) flow/report_clock.py $(LAYOUT_DIR)/reports/6_eco_clock.rpt --stage eco --pending signoff/pending" \
	"$(MAKE) four-state" \
	"$(MAKE) pin-registers pin-registers-broken" \
	"$(MAKE) scan-shift SCAN_DATABASE=$(LAYOUT_DIR)/6_eco.odb" \
	"$(MAKE) shift-holds shift-holds-broken" \
	"$(MAKE) equivalence-layout NETLIST=$(LAYOUT_DIR)/3_place.odb" \
	"$(MAKE) equivalence-final"
SIGNOFF_LAST_STEPS := \
	"$(SIGNOFF) run signoff/mdet_pair.toml --only levels,power,ir -j $(SIGNOFF_SIDE_JOBS) --out build/signoff/mdet_pair_levels"

# $(1) lane name, $(2) its steps: each step's verdict and time go to the duration file, and the lane's status to LANE.status
signoff_lane = failed=0; for step in $(2); do \
		start=$$(date +%s); echo "== $$step"; \
		if $$step; then verdict=pass; else verdict=FAIL; failed=1; fi; \
		echo "$$verdict $$(( $$(date +%s) - start )) s $(1): $$step" >> build/signoff/duration.txt; \
	done; echo $$failed > build/signoff/$(1).status

.PHONY: signoff
signoff: ci-flow gds
	@mkdir -p build/signoff; : > build/signoff/duration.txt; rm -f build/signoff/*.status; \
	( $(call signoff_lane,macro,$(SIGNOFF_MACRO_STEPS)) ) > build/signoff/macro.log 2>&1 & \
	( $(call signoff_lane,side,$(SIGNOFF_SIDE_STEPS)) ) > build/signoff/side.log 2>&1 & \
	wait; \
	( $(call signoff_lane,last,$(SIGNOFF_LAST_STEPS)) ) > build/signoff/last.log 2>&1; \
	tail -n 3 build/signoff/macro.log build/signoff/side.log build/signoff/last.log; \
	cat build/signoff/duration.txt; \
	test "$$(cat build/signoff/macro.status build/signoff/side.status build/signoff/last.status)" = "$$(printf '0\n0\n0')"
