# Product bridge of the guard proof, proved on its own

IDENTITY_MK := $(lastword $(MAKEFILE_LIST))
IDENTITY_BUILD := build/formal/identity
IDENTITY_SBY := formal/guard/identity.sby
IDENTITY_SV := formal/guard/guard_identity.sv
IDENTITY_ASSUMED := formal/guard/guard_proof.sv
SBY ?= sby
SBY_JOBS ?= 4

.PHONY: formal-identity formal-identity-fault formal-identity-fault-check

# The bridge assumed by the guard proof and the one proved here must read
# the same, line for line, once assume is read as assert.
formal-identity:
	mkdir -p $(IDENTITY_BUILD)
	grep -A4 'if (dut.s6_valid$$' $(IDENTITY_ASSUMED) | sed 's/assume (/assert (/' > $(IDENTITY_BUILD)/bridge_assumed.sv
	grep -A4 'if (dut.s6_valid$$' $(IDENTITY_SV) | sed 's/bridge: assert (/assert (/' > $(IDENTITY_BUILD)/bridge_proved.sv
	test -s $(IDENTITY_BUILD)/bridge_assumed.sv
	diff $(IDENTITY_BUILD)/bridge_assumed.sv $(IDENTITY_BUILD)/bridge_proved.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(IDENTITY_BUILD)/identity $(IDENTITY_SBY) expanded regrouped bridge

# the delayed product sign-extended; this target fails
formal-identity-fault:
	$(SBY) -f -j $(SBY_JOBS) --prefix $(IDENTITY_BUILD)/identity $(IDENTITY_SBY) fault

# passes only when the proof finds the fault
formal-identity-fault-check:
	! $(MAKE) --no-print-directory -f $(IDENTITY_MK) formal-identity-fault
	grep -q '^FAIL' $(IDENTITY_BUILD)/identity_fault/status
