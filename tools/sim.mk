VERILATOR ?= verilator
POPPY ?= poppy
PYTHON ?= python3
SIM_THREADS ?= 4
CORE_PERIOD_NS ?= 0.694

SIM_DIR := build/tb
SIM_DESIGN := designs/mdet.json
SIM_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_MODELS := $(wildcard tb/models/*.sv)
BENCH_RUNS ?= workload modulations packet strobe ring_traffic core_reset ring_reset backpressure missing extremes short copy_window
BENCH_BINARY := $(SIM_DIR)/verilator/Vmdet_tb

$(BENCH_BINARY): $(call content,$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH))
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module mdet_tb --Mdir $(SIM_DIR)/verilator -o Vmdet_tb --build-jobs $(SIM_THREADS) \
		$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator.log 2>&1 \
		|| { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

.PHONY: bench-build bench $(addprefix bench-,$(BENCH_RUNS)) poppy
bench-build: $(BENCH_BINARY)

# every run goes on after a failure so that one call reports them all, and the
# simulator's own closing lines (starting with a dash) are not the run's verdict
bench: $(BENCH_BINARY)
	@mkdir -p $(SIM_DIR)/runs
	@status=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/runs/$$run.log 2>&1; \
		end=$$(date +%s.%N); \
		last=$$(grep -v '^- ' $(SIM_DIR)/runs/$$run.log | tail -1); \
		cycles=$$(sed -n 's/^FIGURE cycles //p' $(SIM_DIR)/runs/$$run.log); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/runs/$$run.log; then verdict=pass; \
		else verdict=FAIL; status=1; fi; \
		printf "%-14s %-5s %8s cycles %6.1f s\n" $$run $$verdict "$$cycles" $$(echo "$$end - $$start" | bc); \
	done; \
	exit $$status

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	@mkdir -p $(SIM_DIR)/runs
	$(BENCH_BINARY) +test=$* +period_ns=$(CORE_PERIOD_NS) | tee $(SIM_DIR)/runs/$*.log | tail -40

# four-state run of the short case: no control output may be unknown once reset has acted
$(SIM_DIR)/poppy.f: $(call content,$(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH))
	@mkdir -p $(SIM_DIR)
	printf "%s\n" $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $@

poppy: $(SIM_DIR)/poppy.f
	$(POPPY) sim -f $(SIM_DIR)/poppy.f --top mdet_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
		--build-threads $(SIM_THREADS) +test=short +period_ns=$(CORE_PERIOD_NS) > $(SIM_DIR)/poppy.log 2>&1; \
	status=$$?; grep -m 10 -A1 '^ERROR' $(SIM_DIR)/poppy.log; tail -4 $(SIM_DIR)/poppy.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/poppy.log)" = "BENCH PASS" ]
