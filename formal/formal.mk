# Formal proofs, run from the repository root

FORMAL_MK := $(lastword $(MAKEFILE_LIST))
FORMAL_BUILD := build/formal
SBY := sby
SBY_JOBS := 4
GUARD_SBY := formal/guard/guard.sby

.PHONY: formal formal-b formal-fault formal-fault-check formal-b-fault formal-b-fault-check

# retimed guard loop against the plain loop
formal:
	$(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_base base

# the same proof on the B stepping, every margin and the margin's ring reset included
formal-b:
	rm -rf $(FORMAL_BUILD)/hysteresis
	mkdir -p $(FORMAL_BUILD)/hysteresis/rtl
	cp rtl/*.sv $(FORMAL_BUILD)/hysteresis/rtl/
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

# a B stepping guard whose up step ignores the margin; this target fails
formal-b-fault:
	rm -rf $(FORMAL_BUILD)/margin_fault
	mkdir -p $(FORMAL_BUILD)/margin_fault/rtl
	cp rtl/*.sv $(FORMAL_BUILD)/margin_fault/rtl/
	patch -p1 -d $(FORMAL_BUILD)/margin_fault < eco/guard_hysteresis.patch
	patch -p1 -d $(FORMAL_BUILD)/margin_fault < formal/guard/margin_fault.patch
	$(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_margin_fault margin_fault

# passes only when the proof finds the margin fault
formal-b-fault-check:
	! $(MAKE) --no-print-directory -f $(FORMAL_MK) formal-b-fault
	grep -q '^FAIL' $(FORMAL_BUILD)/guard_margin_fault/status
