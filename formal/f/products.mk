# F's current estimator and gain interpolation, proved from the repository root: the carry-save
# trees, the Booth carry-save product and the prefix adders at the sizes that F uses, the Booth
# multipliers by every pair of operands, and the current estimator, gain fetch and interpolation
# against S-A1's

F_PRODUCTS_MK := $(lastword $(MAKEFILE_LIST))
F_PRODUCTS_BUILD := build/formal/f_products
F_PRODUCTS_DIR := formal/f/products
SA1_RTL ?= build/eco_sa1/rtl
F_RTL ?= build/eco_f/rtl
F_PRODUCTS_RTL ?= $(F_RTL)
SBY ?= sby
SBY_JOBS ?= 4

ifndef sim_run
include tools/sim.mk
endif

F_PRODUCTS_FAMILIES := tree booth adders multipliers modules

.PHONY: f-proof-products f-proof-products-fault-check \
    $(addprefix f-proof-products-,$(F_PRODUCTS_FAMILIES)) \
    $(addprefix f-proof-products-,$(addsuffix -fault,$(F_PRODUCTS_FAMILIES))) \
    $(addprefix f-proof-products-,$(addsuffix -fault-check,$(F_PRODUCTS_FAMILIES)))

f-proof-products: $(addprefix f-proof-products-,$(F_PRODUCTS_FAMILIES))

# $(call f_products_stage,FOLDER): F's modules in FOLDER/f, and S-A1's in FOLDER/sa1 with the
# three that F replaces renamed sa1_*, beside S-A1's scaler_lerp as it is
define f_products_stage
	rm -rf $(1)
	mkdir -p $(1)/f $(1)/sa1
	cp $(F_PRODUCTS_RTL)/*.sv $(1)/f/
	cp $(SA1_RTL)/scaler_lerp.sv $(1)/sa1/
	for module in current_est scaler_gain_fetch scaler_lerp; do \
	    sed "s/^module $$module\b/module sa1_$$module/" $(SA1_RTL)/$$module.sv > $(1)/sa1/sa1_$$module.sv; \
	    grep -q "^module sa1_$$module\b" $(1)/sa1/sa1_$$module.sv || exit 1; \
	done
endef

# $(call f_products_sby,SOURCES,SBY_FILE,RUN_PREFIX,TASKS)
f_products_sby = F_PRODUCTS_SRC=$(1) $(SBY) -f -j $(SBY_JOBS) --prefix $(3) $(2) $(4)

$(F_PRODUCTS_BUILD)/src/done: $(F_PRODUCTS_RTL)/done $(SA1_RTL)/done
	$(call f_products_stage,$(@D))
	touch $@

f-proof-products-tree: $(F_PRODUCTS_BUILD)/src/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/src,$(F_PRODUCTS_DIR)/tree.sby,$(F_PRODUCTS_BUILD)/tree)

f-proof-products-booth: $(F_PRODUCTS_BUILD)/src/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/src,$(F_PRODUCTS_DIR)/booth.sby,$(F_PRODUCTS_BUILD)/booth)

f-proof-products-adders: $(F_PRODUCTS_BUILD)/src/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/src,$(F_PRODUCTS_DIR)/adders.sby,$(F_PRODUCTS_BUILD)/adders)

f-proof-products-modules: $(F_PRODUCTS_BUILD)/src/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/src,$(F_PRODUCTS_DIR)/modules.sby,$(F_PRODUCTS_BUILD)/modules)

# The two Booth multipliers have 24 and 22 operand bits, few enough to simulate every pair.
# $(call f_products_multiplier,SOURCES,AxB,LOG)
f_products_multiplier = $(call sim_run,frame_multiplier_exhaustive_tb,formal/f/frame_multiplier_exhaustive_tb.sv \
    $(addprefix $(1)/f/,booth_multiplier.sv booth_product.sv booth_digits.sv prefix_adder.sv),\
    -G A_WIDTH=$(word 1,$(subst x, ,$(2))) -G B_WIDTH=$(word 2,$(subst x, ,$(2))),$(3))

f-proof-products-multipliers: $(F_PRODUCTS_BUILD)/src/done
	mkdir -p $(F_PRODUCTS_BUILD)/multipliers
	$(call f_products_multiplier,$(F_PRODUCTS_BUILD)/src,16x8,$(F_PRODUCTS_BUILD)/multipliers/16x8.log)
	$(call f_products_multiplier,$(F_PRODUCTS_BUILD)/src,19x3,$(F_PRODUCTS_BUILD)/multipliers/19x3.log)

# Seeded faults, one a family, each a patch on a staged copy of F's modules; each of these targets
# fails. The tree's carry drops one of its three products, a Booth row loses the +1 of the row
# below, an adder node drops the generate below it, and the raw pair load takes one carry word
# twice. The multipliers are simulated with that adder.
$(F_PRODUCTS_BUILD)/fault_%/done: $(F_PRODUCTS_DIR)/fault_%.patch $(F_PRODUCTS_RTL)/done $(SA1_RTL)/done
	$(call f_products_stage,$(@D))
	patch -p1 -d $(@D)/f < $<
	touch $@

f-proof-products-tree-fault: $(F_PRODUCTS_BUILD)/fault_tree/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/fault_tree,$(F_PRODUCTS_DIR)/tree.sby,$(F_PRODUCTS_BUILD)/tree_fault,compress_19)

f-proof-products-booth-fault: $(F_PRODUCTS_BUILD)/fault_booth/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/fault_booth,$(F_PRODUCTS_DIR)/booth.sby,$(F_PRODUCTS_BUILD)/booth_fault,rows_22)

f-proof-products-adders-fault: $(F_PRODUCTS_BUILD)/fault_adder/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/fault_adder,$(F_PRODUCTS_DIR)/adders.sby,$(F_PRODUCTS_BUILD)/adders_fault,adder_19)

f-proof-products-multipliers-fault: $(F_PRODUCTS_BUILD)/fault_adder/done
	mkdir -p $(F_PRODUCTS_BUILD)/multipliers_fault
	$(call f_products_multiplier,$(F_PRODUCTS_BUILD)/fault_adder,16x8,$(F_PRODUCTS_BUILD)/multipliers_fault/16x8.log)

f-proof-products-modules-fault: $(F_PRODUCTS_BUILD)/fault_modules/done
	$(call f_products_sby,$(F_PRODUCTS_BUILD)/fault_modules,$(F_PRODUCTS_DIR)/modules.sby,$(F_PRODUCTS_BUILD)/modules_fault,current)

# Each passes only when its fault's proof or simulation fails, and fails for what it checks: a
# proof with FAIL, not an error or a time-out, and a simulation that ran every case.
f-proof-products-tree-fault-check f-proof-products-booth-fault-check f-proof-products-adders-fault-check \
f-proof-products-modules-fault-check: f-proof-products-%-fault-check:
	! $(MAKE) --no-print-directory -f $(F_PRODUCTS_MK) f-proof-products-$*-fault
	grep -q '^FAIL' $(F_PRODUCTS_BUILD)/$*_fault_*/status

f-proof-products-multipliers-fault-check:
	! $(MAKE) --no-print-directory -f $(F_PRODUCTS_MK) f-proof-products-multipliers-fault
	grep -q '^booth_multiplier 16x8: 16777216 cases$$' $(F_PRODUCTS_BUILD)/multipliers_fault/16x8.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(F_PRODUCTS_BUILD)/multipliers_fault/16x8.log

f-proof-products-fault-check: $(addprefix f-proof-products-,$(addsuffix -fault-check,$(F_PRODUCTS_FAMILIES)))
