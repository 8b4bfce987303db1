# Morlaix-PLC: build, test and sign-off from the repository root

SIGNOFF := signoff
CONFIG := signoff/morlaix.toml
SIGNOFF_OUT := build/signoff
# --release for the release run, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

include flow/flow.mk
include tests/tests.mk
include tests/spares.mk
include tests/fifo_reset/fifo_reset.mk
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

# what runs on every landing, the table FIFO under a skewed ring reset, S and F through their spare
# cells with their own floorplan rules, S-A1's bench and faults, and F's fast arithmetic proofs
ci: bench mutants coverage formal formal-fault-check formal-b formal-b-fault-check formal-identity formal-identity-fault-check fifo-reset spares equivalence early s-spares bench-sa1 faults-sa1 f-spares f-proofs-fast

# Everything from a clean checkout: the base to GDS with its spare cells, the B stepping as an ECO on
# it, the C stepping as a metal-only change on B, S as a layout of its own, S-A1 as a metal-only
# change on S, and the F grade as a layout of its own; the whole sign-off of all six, our own checks
# on each final layout, the hand-off views, and all six against the release's recorded layouts (tests/release/release.mk). Three sign-offs run side by side, four cores each, started at least five minutes
# apart, the next as soon as one ends, the longest first (F, C, B, the base, S, S-A1): four started
# together reach their routing checks, about 10 GB each, in the same minutes, and one of them was
# killed for lack of memory. Our own checks run beside them on the other cores. The equivalence
# proofs and F's arithmetic proofs run after them, one after another. Every step runs even when one
# before it failed.
FINAL := $(FLOW_BUILD)/8_final
SIGNOFF_CORES := 4
# sign-offs side by side, and the least time between two starts (see flow/signoff_queue.sh)
SIGNOFF_SIDE := 3
SIGNOFF_GAP := 300
SIGNOFF_RUNS := full_f=signoff/morlaix_f.toml full_c=signoff/morlaix_c.toml full_b=signoff/morlaix_b.toml \
    full=$(CONFIG) full_s=signoff/morlaix_s.toml full_sa1=signoff/morlaix_sa1.toml
signoff: gds eco eco-sources eco-c eco-c-sources $(ECO_C_BUILD)/synth/$(FLOW_TOP).v s-gds eco-sa1 eco-sa1-sources $(SA1_SYNTH_NETLIST) f-gds
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	SIGNOFF=$(SIGNOFF) bash flow/signoff_queue.sh $(SIGNOFF_SIDE) $(SIGNOFF_GAP) $(SIGNOFF_CORES) $(SIGNOFF_OUT) \
	    '$(SIGNOFF_FLAGS)' $(SIGNOFF_RUNS) > $(SIGNOFF_OUT)/queue.log 2>&1 & queue=$$!; \
	for check in clocks clocks-b clocks-c xcheck formal-b fifo-reset xcheck-b xcheck-c eco-checks eco-c-checks s-checks sa1-own-checks \
	    f-checks views spare-checks-selftest mask-xor-selftest spare-reach spare-reach-selftest targets-selftest \
	    floorplan-selftest kept-modules kept-modules-selftest release-compare release-compare-selftest; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FINAL)/$(FLOW_TOP).v || status=1; \
	$(MAKE) --no-print-directory targets LAYOUT_DEF=$(FINAL)/$(FLOW_TOP).def || status=1; \
	wait $$queue || status=1; \
	cat $(SIGNOFF_OUT)/queue.log; \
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
