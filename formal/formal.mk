# Formal proofs, run from the repository root

FORMAL_MK := $(lastword $(MAKEFILE_LIST))
FORMAL_BUILD := build/formal
SBY := sby
SBY_JOBS := 4
GUARD_SBY := formal/guard/guard.sby

.PHONY: formal formal-b formal-fault formal-fault-check

# retimed guard loop against the plain loop
formal:
	$(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_base base

# the same proof on the B stepping
formal-b:
	rm -rf $(FORMAL_BUILD)/hysteresis
	mkdir -p $(FORMAL_BUILD)/hysteresis/rtl
	cp rtl/inframe_guard.sv $(wildcard rtl/guard_*.sv) $(FORMAL_BUILD)/hysteresis/rtl/
	patch -p1 -d $(FORMAL_BUILD)/hysteresis < eco/guard_hysteresis.patch
	$(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_hysteresis hysteresis

# a guard that skips the delayed gain in empty clocks; this target fails
formal-fault:
	rm -rf $(FORMAL_BUILD)/fault
	mkdir -p $(FORMAL_BUILD)/fault/rtl
	cp rtl/inframe_guard.sv $(FORMAL_BUILD)/fault/rtl/
	patch -p1 -d $(FORMAL_BUILD)/fault < formal/guard/gap_fault.patch
	$(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_fault fault

# passes only when the proof finds the fault
formal-fault-check:
	! $(MAKE) --no-print-directory -f $(FORMAL_MK) formal-fault
	grep -q '^FAIL' $(FORMAL_BUILD)/guard_fault/status
