ifndef DESIGN_JSON
include tools/flow.mk
endif

FOUR_STATE_DIR := build/fourstate

# registers start unknown, as the simulator leaves them without an initial value
.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	$(POPPY) sim $(RTL) -f tests/four_state/files.f --top mdet_four_state_tb --seed 1 --timescale 1ns/1ps \
		--threads $(THREADS) > $(FOUR_STATE_DIR)/run.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|ERROR|FATAL)|passed, [0-9]+ failed' $(FOUR_STATE_DIR)/run.log; \
		test $$status -eq 0 || { echo "four-state check: exit $$status, see $(FOUR_STATE_DIR)/run.log"; exit 1; }
