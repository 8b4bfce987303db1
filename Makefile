# Morlaix-PLC: build, test and sign-off from the repository root

SIGNOFF := signoff
CONFIG := signoff/morlaix.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include tests/tests.mk
include formal/formal.mk

.PHONY: all ci bench mutants coverage early signoff

all: place

# bench, lock and design on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place/$(FLOW_TOP).def --out $(SIGNOFF_OUT)/early

# what runs on every landing
ci: bench mutants formal formal-fault-check place eqcheck early

# every check
signoff:
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT)/full
