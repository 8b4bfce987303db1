# Morlaix-PLC: build, test and sign-off from the repository root

SIGNOFF := signoff
CONFIG := signoff/morlaix.toml
SIGNOFF_OUT := build/signoff
# --release for the release run, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

include flow/flow.mk
include tests/tests.mk
include tests/spares.mk
include formal/formal.mk
include formal/identity.mk
include eco/eco.mk
include eco/stepping_c.mk
include flow/compact.mk
include eco/stepping_sa1.mk
include flow/grade_f.mk
include formal/f/f.mk
include formal/f/products.mk
include tests/eco/sa1_checks.mk
include tests/release/release.mk
include flow/handoff.mk

.PHONY: all ci bench mutants coverage early signoff picture

all: place

# bench, lock and design on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# constraints and taps on the placed design with its spares
early: spares
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_spares/$(FLOW_TOP).def --out $(SIGNOFF_OUT)/early

# what runs on every landing, S and F through their spare cells with their own floorplan rules, S-A1's
# bench and faults, and F's fast arithmetic proofs
ci: bench mutants coverage formal formal-fault-check formal-b formal-b-fault-check formal-identity formal-identity-fault-check spares equivalence early s-spares bench-sa1 faults-sa1 f-spares f-proofs-fast

# Everything from a clean checkout: the base to GDS with its spare cells, the B stepping as an ECO on
# it, the C stepping as a metal-only change on B, S as a layout of its own, S-A1 as a metal-only
# change on S, and the F grade as a layout of its own; the whole sign-off of all six, our own checks
# on each final layout, the hand-off views, and the base, B, C, S and S-A1 against release 1.4's
# recorded layouts. Four sign-offs run side by side on 15 cores in all, since five at once would not
# fit in memory (four left under 10 GB free): S-A1's starts as soon as one of them ends and F's as
# soon as a second one does. The equivalence proofs and F's arithmetic proofs run after them, one
# after another. Every step runs even when one before it failed.
FINAL := $(FLOW_BUILD)/8_final
SIGNOFF_CORES := 4
SIGNOFF_CORES_C := 3
signoff: gds eco eco-sources eco-c eco-c-sources $(ECO_C_BUILD)/synth/$(FLOW_TOP).v s-gds eco-sa1 eco-sa1-sources $(SA1_SYNTH_NETLIST) f-gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/morlaix_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_b > $(SIGNOFF_OUT)/full_b.log 2>&1 & stepping=$$!; \
	$(SIGNOFF) run signoff/morlaix_c.toml -j $(SIGNOFF_CORES_C) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_c > $(SIGNOFF_OUT)/full_c.log 2>&1 & metal=$$!; \
	$(SIGNOFF) run signoff/morlaix_s.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_s > $(SIGNOFF_OUT)/full_s.log 2>&1 & compact=$$!; \
	running() { count=0; for pid in $$base $$stepping $$metal $$compact; do kill -0 $$pid 2> /dev/null && count=$$((count + 1)); done; echo $$count; }; \
	{ while [ $$(running) -ge 4 ]; do sleep 20; done; \
	  $(SIGNOFF) run signoff/morlaix_sa1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_sa1 > $(SIGNOFF_OUT)/full_sa1.log 2>&1; } & late=$$!; \
	{ while [ $$(running) -ge 3 ]; do sleep 20; done; \
	  $(SIGNOFF) run signoff/morlaix_f.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_f > $(SIGNOFF_OUT)/full_f.log 2>&1; } & grade=$$!; \
	for check in clocks clocks-b clocks-c xcheck formal-b xcheck-b xcheck-c eco-checks eco-c-checks s-checks sa1-own-checks \
	    f-checks views spare-checks-selftest mask-xor-selftest spare-reach spare-reach-selftest targets-selftest \
	    floorplan-selftest release-compare release-compare-selftest; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FINAL)/$(FLOW_TOP).v || status=1; \
	$(MAKE) --no-print-directory targets LAYOUT_DEF=$(FINAL)/$(FLOW_TOP).def || status=1; \
	wait $$base || status=1; \
	cat $(SIGNOFF_OUT)/full.log; \
	wait $$stepping || status=1; \
	cat $(SIGNOFF_OUT)/full_b.log; \
	wait $$metal || status=1; \
	cat $(SIGNOFF_OUT)/full_c.log; \
	wait $$compact || status=1; \
	cat $(SIGNOFF_OUT)/full_s.log; \
	wait $$late || status=1; \
	cat $(SIGNOFF_OUT)/full_sa1.log; \
	wait $$grade || status=1; \
	cat $(SIGNOFF_OUT)/full_f.log; \
	for check in eco-equivalence eco-c-equivalence s-equivalence sa1-equivalence f-equivalence f-proofs; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	for run in full full_b full_c; do \
	    $(MAKE) --no-print-directory power-split POWER_RUN=$(SIGNOFF_OUT)/$$run || status=1; \
	done; \
	$(MAKE) --no-print-directory s-power-split || status=1; \
	$(MAKE) --no-print-directory sa1-power-split || status=1; \
	$(MAKE) --no-print-directory f-power-split || status=1; \
	exit $$status

# the README's picture, a smaller copy of the final layout's
picture: gds
	convert $(FINAL)/$(FLOW_TOP).png -resize 800x -colors 64 runs/layout.png
