# Proofs of the F grade, run from the repository root: make -f formal/f/f.mk TARGET, or through
# the Makefile once it includes this file. Each part below keeps its own rules and variables.

SBY ?= sby
SBY_JOBS ?= 4

# ----------------------------------------------------------------------------------------------
# Frame controller, prefix adder and Booth multiplier

# The exhaustive runs call sim_exhaustive, a simulator command line that tools/sim.mk is to hold.
ifndef SIM_TOOL
include tools/sim.mk
endif

F_FRAME_MK := formal/f/f.mk
F_FRAME_BUILD := build/formal/f
F_FRAME_SEEDED := $(F_FRAME_BUILD)/seeded
F_FRAME_SA1 := build/eco_sa1/rtl

F_PREFIX_WIDTHS := 1 2 3 5 8 11
# A_WIDTH x B_WIDTH; 16 x 8 and 19 x 3 are the scaler's
F_MULTIPLIER_SHAPES := 16x8 19x3 8x8 12x12 11x13 13x11 7x9 2x16 16x2 3x3
F_MULTIPLIER_FILES := rtl_f/booth_multiplier.sv rtl_f/booth_digits.sv rtl_f/booth_product.sv rtl_f/prefix_adder.sv

.PHONY: f-frame-need-sim f-proof-prefix f-proof-prefix-fault f-proof-prefix-fault-check \
        f-proof-multiplier f-proof-multiplier-fault f-proof-multiplier-fault-check \
        f-proof-frame f-proof-frame-fault f-proof-frame-fault-check

# stops with an error where sim_exhaustive is missing
f-frame-need-sim:
	$(if $(value sim_exhaustive),,$(error sim_exhaustive is not defined: tools/sim.mk must hold it))

# prefix_adder against +: every input up to 11 bits in the simulator, z3 at 32 bits (the product's)
f-proof-prefix: f-frame-need-sim
	mkdir -p $(F_FRAME_BUILD)/exhaustive
	set -e; for width in $(F_PREFIX_WIDTHS); do \
	  $(call sim_exhaustive,prefix_exhaustive_tb,-GWIDTH=$$width,formal/f/prefix_exhaustive_tb.sv rtl_f/prefix_adder.sv,$(F_FRAME_BUILD)/exhaustive/prefix_$$width.log) || exit 1; \
	done
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/prefix formal/f/prefix.sby width32

# booth_multiplier against *: the word-level steps at 16 x 16 on z3, and every input of the shapes
# of up to 24 bits in the simulator
f-proof-multiplier: f-frame-need-sim
	mkdir -p $(F_FRAME_BUILD)/exhaustive
	set -e; for shape in $(F_MULTIPLIER_SHAPES); do \
	  $(call sim_exhaustive,frame_multiplier_exhaustive_tb,-GA_WIDTH=$${shape%x*} -GB_WIDTH=$${shape#*x},formal/f/frame_multiplier_exhaustive_tb.sv $(F_MULTIPLIER_FILES),$(F_FRAME_BUILD)/exhaustive/multiplier_$$shape.log) || exit 1; \
	done
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/multiplier formal/f/frame_multiplier.sby \
	    digits row0 row1 row2 row3 row4 row5 row6 row7 row8 \
	    compress0_0 compress0_1 compress0_2 compress1_0 compress1_1 compress2_0 compress3_0 \
	    levels regroup split extras bridge final_add whole

# S-A1's frame controller under another name, its product as a named wire that the miter can cut
$(F_FRAME_BUILD)/frame_ctl_sa1.sv: $(F_FRAME_SA1)/frame_ctl.sv
	mkdir -p $(F_FRAME_BUILD)
	sed -e 's/^module frame_ctl$$/module frame_ctl_sa1/' \
	    -e "s/^    product <= 16'(({16'd0, operand} \* {16'd0, scale}) >> 16);$$/    product <= product_full[31:16];/" \
	    -e "s/^  logic \[15:0\] product;$$/  logic [15:0] product;\n  logic [31:0] product_full;\n\n  assign product_full = {16'd0, operand} * {16'd0, scale};/" \
	    $< > $@.part
	test "$$(grep -c -e '^module frame_ctl_sa1$$' -e 'product <= product_full\[31:16\];' -e 'assign product_full =' $@.part)" = 3
	mv $@.part $@

# F's frame_ctl against S-A1's, a miter over the ports with induction
f-proof-frame: $(F_FRAME_BUILD)/frame_ctl_sa1.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/frame formal/f/frame.sby miter

# seeded faults: the bench faults applied to copies; each of these targets fails
f-proof-prefix-fault:
	mkdir -p $(F_FRAME_SEEDED)
	patch -s -o - rtl_f/prefix_adder.sv < tests/faults/f_prefix_carry.patch > $(F_FRAME_SEEDED)/prefix_adder.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/prefix formal/f/prefix.sby fault

f-proof-multiplier-fault:
	mkdir -p $(F_FRAME_SEEDED)
	patch -s -o - rtl_f/booth_product.sv < tests/faults/f_frame_booth_sign.patch > $(F_FRAME_SEEDED)/booth_product.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/multiplier formal/f/frame_multiplier.sby fault

f-proof-frame-fault: $(F_FRAME_BUILD)/frame_ctl_sa1.sv
	mkdir -p $(F_FRAME_SEEDED)
	patch -s -o - rtl_f/frame_ctl.sv < tests/faults/f_frame_clear.patch > $(F_FRAME_SEEDED)/frame_ctl.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_FRAME_BUILD)/frame formal/f/frame.sby fault

# pass only when the proof finds the fault
f-proof-prefix-fault-check:
	rm -f $(F_FRAME_BUILD)/prefix_fault/status
	! $(MAKE) --no-print-directory -f $(F_FRAME_MK) f-proof-prefix-fault
	grep -q '^FAIL' $(F_FRAME_BUILD)/prefix_fault/status

f-proof-multiplier-fault-check:
	rm -f $(F_FRAME_BUILD)/multiplier_fault/status
	! $(MAKE) --no-print-directory -f $(F_FRAME_MK) f-proof-multiplier-fault
	grep -q '^FAIL' $(F_FRAME_BUILD)/multiplier_fault/status

f-proof-frame-fault-check:
	rm -f $(F_FRAME_BUILD)/frame_fault/status
	! $(MAKE) --no-print-directory -f $(F_FRAME_MK) f-proof-frame-fault
	grep -q '^FAIL' $(F_FRAME_BUILD)/frame_fault/status

# ----------------------------------------------------------------------------------------------
# Stage 10 of the scaler: the Booth tree and S-A1's tree against their operator, then the subpixel and
# the scaler against S-A1's

F_STAGE10_BUILD := build/formal/f_stage10
F_STAGE10_SA1 := build/eco_sa1/rtl
F_STAGE10_SEEDED := $(F_STAGE10_BUILD)/seeded
F_STAGE10_RENAMED := $(F_STAGE10_BUILD)/sa1/sa1_scaler_subpixel.sv $(F_STAGE10_BUILD)/sa1/sa1_pixel_scaler.sv
F_STAGE10_TREE_STEPS := rows algebra groups1 groups2 groups3 groups4 groups5 groups6 levels regroup low total
F_STAGE10_REFERENCE_STEPS := rows algebra groups1 groups2 groups3 groups4 groups5 groups6 groups7 levels \
    regroup carries low bound total

.PHONY: f-proof-stage10 f-proof-stage10-tree f-proof-stage10-reference f-proof-stage10-subpixel \
        f-proof-stage10-scaler f-proof-stage10-fault-check

f-proof-stage10: f-proof-stage10-tree f-proof-stage10-reference f-proof-stage10-subpixel f-proof-stage10-scaler

# S-A1's subpixel and scaler under names of their own, so that F's modules can sit beside them
$(F_STAGE10_BUILD)/sa1/sa1_scaler_subpixel.sv: $(F_STAGE10_SA1)/scaler_subpixel.sv
	mkdir -p $(@D)
	sed 's/^module scaler_subpixel #($$/module sa1_scaler_subpixel #(/' $< > $@.part
	test "$$(grep -c '^module sa1_scaler_subpixel #($$' $@.part)" = 1
	mv $@.part $@

$(F_STAGE10_BUILD)/sa1/sa1_pixel_scaler.sv: $(F_STAGE10_SA1)/pixel_scaler.sv
	mkdir -p $(@D)
	sed -e 's/^module pixel_scaler$$/module sa1_pixel_scaler/' -e 's/^    scaler_subpixel #($$/    sa1_scaler_subpixel #(/' \
	    $< > $@.part
	test "$$(grep -c -e '^module sa1_pixel_scaler$$' -e '^    sa1_scaler_subpixel #($$' $@.part)" = 2
	mv $@.part $@

# the Booth tree against x * P * 2^F + (x * frac) * K, one word-level step a task
f-proof-stage10-tree:
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_STAGE10_BUILD)/tree formal/f/stage10_tree.sby $(F_STAGE10_TREE_STEPS)

# S-A1's tree against the same operator, exactly, and the bound that keeps its total under 2^33
f-proof-stage10-reference: $(F_STAGE10_BUILD)/sa1/sa1_scaler_subpixel.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_STAGE10_BUILD)/reference formal/f/stage10_reference.sby \
	    $(F_STAGE10_REFERENCE_STEPS)

# scaler_subpixel against S-A1's at the ports, both trees standing in by the two proofs above
f-proof-stage10-subpixel: $(F_STAGE10_BUILD)/sa1/sa1_scaler_subpixel.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_STAGE10_BUILD)/subpixel formal/f/stage10_subpixel.sby ports

# pixel_scaler against S-A1's at the ports, by induction
f-proof-stage10-scaler: $(F_STAGE10_BUILD)/sa1/sa1_pixel_scaler.sv
	$(SBY) -f -j $(SBY_JOBS) --prefix $(F_STAGE10_BUILD)/scaler formal/f/stage10_scaler.sby ports

# One seeded fault for each of the four proofs: the bench fault f_booth_sign for the tree and faults of
# their own for the others. Passes only when each proof fails on its fault.
f-proof-stage10-fault-check: $(F_STAGE10_RENAMED)
	mkdir -p $(F_STAGE10_SEEDED)
	patch -s -o - rtl_f/scaler_booth_tree.sv < tests/faults/f_booth_sign.patch > $(F_STAGE10_SEEDED)/scaler_booth_tree.sv
	patch -s -o - $(F_STAGE10_BUILD)/sa1/sa1_scaler_subpixel.sv < formal/f/stage10_reference_fault.patch \
	    > $(F_STAGE10_SEEDED)/sa1_scaler_subpixel.sv
	patch -s -o - rtl_f/scaler_subpixel.sv < formal/f/stage10_subpixel_fault.patch > $(F_STAGE10_SEEDED)/scaler_subpixel.sv
	patch -s -o - rtl_f/pixel_scaler.sv < formal/f/stage10_scaler_fault.patch > $(F_STAGE10_SEEDED)/pixel_scaler.sv
	for proof in tree reference subpixel scaler; do \
	  rm -f $(F_STAGE10_BUILD)/$${proof}_fault/status; \
	  if $(SBY) -f --prefix $(F_STAGE10_BUILD)/$$proof formal/f/stage10_$$proof.sby fault; then \
	    echo "f-proof-stage10-fault-check: the $$proof proof passed on its seeded fault"; exit 1; \
	  fi; \
	  grep -q '^FAIL' $(F_STAGE10_BUILD)/$${proof}_fault/status || exit 1; \
	done
