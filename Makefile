SHELL := /bin/bash
.DEFAULT_GOAL := synth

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
LATER_STAGES := route gds views signoff
.PHONY: $(LATER_STAGES)
$(filter-out $(DEFINED_STAGES),$(LATER_STAGES)):
	@echo "make $@: this stage is not part of the flow yet" >&2
	@exit 1

.PHONY: clean
clean:
	rm -rf build/mdet
