PAIR_JSON := designs/mdet_pair.json
PAIR_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PAIR_JSON)"))["files"]))')
PAIR_SYNTH_DIR := build/mdet_pair/synth
PAIR_SDC := constraints/mdet_pair_func.sdc constraints/mdet_pair_margins.sdc constraints/mdet_pair_registers.sdc

# mdet is a hardened macro at this level, so synthesis keeps both instances as black boxes and builds only the pair's own nets
$(PAIR_SYNTH_DIR)/mdet_pair.v: $(call content,$(PAIR_RTL) $(PAIR_JSON) $(PAIR_SDC) tools/pair.mk)
	@mkdir -p $(@D)
	@echo "synthesis of mdet_pair, log in $(@D)/mdet_pair.log"
	@$(GATESYN) --top mdet_pair --blackbox mdet \
		$(foreach library,$(SLOW_LIBS),--lib $(library)) \
		$(foreach cell,$(DONT_USE_CELLS),--dont-use '$(cell)') \
		--sdc $(firstword $(PAIR_SDC)) --sdc-dir $(SDC_SOURCE_DIR) \
		--same-polarity --threads $(THREADS) \
		-o $@ $(PAIR_RTL) > $(@D)/mdet_pair.log 2>&1 || { tail -20 $(@D)/mdet_pair.log; exit 1; }

.PHONY: pair-synth
pair-synth: $(PAIR_SYNTH_DIR)/mdet_pair.v
