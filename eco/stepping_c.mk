# C stepping of morlaix: the B stepping with the scaler's dither matrix read transposed

ECO_C_BUILD := build/eco_c
ECO_C_RTL := $(ECO_C_BUILD)/rtl
ECO_C_MODEL := $(ECO_C_BUILD)/model
ECO_C_TB := $(ECO_C_BUILD)/tb
ECO_C_XCHECK := $(ECO_C_BUILD)/xcheck
ECO_C_PATCH := eco/dither_transpose.patch
ECO_C_RTL_FILES = $(ECO_C_RTL)/morlaix_pkg.sv $(filter-out %/morlaix_pkg.sv,$(sort $(wildcard $(ECO_C_RTL)/*.sv)))

.PHONY: eco-c-sources bench-c xcheck-c

# Copies of the B stepping's patched sources, which designs/morlaix_c.json names. The bench is B's
# as it stands, so its copy takes no patch.
eco-c-sources: $(ECO_C_RTL)/done $(ECO_C_MODEL)/done $(ECO_C_TB)/done

# $(call eco_c_copy,FOLDER,SOURCES[,PATCH]) for a rule whose target is FOLDER/done
define eco_c_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/
	$(if $(3),patch -p1 -d $(ECO_C_BUILD) --no-backup-if-mismatch < $(3))
	touch $@
endef

$(ECO_C_RTL)/done: $(ECO_RTL)/done $(ECO_C_PATCH)
	$(call eco_c_copy,$(ECO_C_RTL),$(ECO_RTL)/*.sv,$(ECO_C_PATCH))

$(ECO_C_MODEL)/done: $(ECO_MODEL)/done eco/model_dither_transpose.patch
	$(call eco_c_copy,$(ECO_C_MODEL),$(ECO_MODEL)/morlaix_model.sv,eco/model_dither_transpose.patch)

$(ECO_C_TB)/done: $(ECO_TB)/done
	$(call eco_c_copy,$(ECO_C_TB),$(ECO_TB)/morlaix_tb.sv)

# synthesis of the C RTL by the base's script
$(ECO_C_BUILD)/synth/$(FLOW_TOP).v: $(ECO_C_RTL)/done $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS) | $(FLOW_BUILD)/views/done
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(ECO_C_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# testbench, lock and design of the C stepping
bench-c: eco-c-sources
	$(SIGNOFF) run signoff/morlaix_c.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_c

# four-state reset on the C RTL, with B's copy of the test
xcheck-c: $(ECO_C_RTL)/done $(ECO_XCHECK)/done
	@echo "xcheck-c: $(ECO_C_RTL)"
	mkdir -p $(ECO_C_XCHECK)
	$(call sim_run,xcheck_tb,$(ECO_XCHECK)/xcheck_tb.sv $(ECO_C_RTL_FILES) $(SRAM_MODELS),,$(ECO_C_XCHECK)/rtl.log)

# Layout: spare cells rewired on the B stepping's routed layout, the patch nets routed on met1 to met3
# with every other net's wiring held; then GDS.
.PHONY: eco-c clocks-c

# B's GDS too, which C's mask check and B's sign-off read: built from B's database by make eco alone,
# it was left from an earlier B where only eco-c was made (runs records signoff-r18 and signoff-r19).
eco-c: $(ECO_C_BUILD)/$(FLOW_TOP).gds $(ECO_BUILD)/$(FLOW_TOP).gds

# A spare group whose pin the router finds shut in by the wiring around it is left out, and the change
# planned again from the B stepping, three tries at most.
$(ECO_C_BUILD)/$(FLOW_TOP).odb: $(ECO_BUILD)/$(FLOW_TOP).odb flow/eco_c.tcl flow/wiring.tcl flow/reach.tcl flow/drive_reach.py tools/tools.mk $(FLOW_SETTINGS)
	@mkdir -p $(ECO_C_BUILD)/reports
	@shut=""; for try in 1 2 3; do \
	    if ECO_C_SHUT_GROUPS="$$shut" $(call pnr_run,flow/eco_c.tcl) > $(ECO_C_BUILD)/eco_c.log 2>&1; then \
	        grep "^eco_c: " $(ECO_C_BUILD)/eco_c.log; exit 0; fi; \
	    group=$$(sed -n 's/.*No access point for \(spare_g[0-9]*\)_.*/\1/p' $(ECO_C_BUILD)/eco_c.log | head -n 1); \
	    [ -n "$$group" ] || break; \
	    echo "eco-c: try $$try: $$group has a pin with no access, planned again without it"; \
	    cp $(ECO_C_BUILD)/eco_c.log $(ECO_C_BUILD)/eco_c_try$$try.log; \
	    shut="$$shut $$group"; \
	done; \
	tail -30 $(ECO_C_BUILD)/eco_c.log; rm -f $@; exit 1

$(ECO_C_BUILD)/$(FLOW_TOP).def $(ECO_C_BUILD)/$(FLOW_TOP).v: $(ECO_C_BUILD)/$(FLOW_TOP).odb ;

$(ECO_C_BUILD)/$(FLOW_TOP).gds: $(ECO_C_BUILD)/$(FLOW_TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_C_BUILD)/$(FLOW_TOP).def $(ECO_C_BUILD)/partial.gds > $(ECO_C_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_C_BUILD)/gds.log; exit 1; }
	mv -f $(ECO_C_BUILD)/partial.gds $@

# the clock check on the C stepping's layout
clocks-c: $(ECO_C_BUILD)/$(FLOW_TOP).odb
	$(call clock_check,$(ECO_C_BUILD)/$(FLOW_TOP).def,$(ECO_C_BUILD)/clocks)

# Own checks of the C stepping: the B stepping's checks on the C layout and netlist (cells against
# the base, clock leaves, scan chains and shift, four-state reset), and the masks that differ from B
ECO_C_MASK_LAYERS = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
ECO_C_METAL_LAYERS := mcon met1 via met2 via2 met3 via3

.PHONY: eco-c-checks mask-xor-c mask-xor-selftest eco-c-equivalence

eco-c-checks:
	status=0; \
	$(MAKE) --no-print-directory eco-checks ECO_CHECK_DEF=$(ECO_C_BUILD)/$(FLOW_TOP).def \
	    ECO_CHECK_NETLIST=$(ECO_C_BUILD)/$(FLOW_TOP).v ECO_CHECK_BUILD=$(ECO_C_BUILD)/checks || status=1; \
	$(MAKE) --no-print-directory mask-xor-c || status=1; \
	exit $$status

# $(call mask_xor,BEFORE,AFTER,LOG)
mask_xor = $(PYTHON_EXE) tests/eco/mask_xor.py --before $(1) --after $(2) --top $(FLOW_TOP) \
    --layers $(ECO_C_MASK_LAYERS) --may-change $(ECO_C_METAL_LAYERS) > $(3) 2>&1; status=$$?; cat $(3); exit $$status

mask-xor-c: tests/eco/mask_xor.py
	mkdir -p $(ECO_C_BUILD)/checks
	$(call mask_xor,$(ECO_BUILD)/$(FLOW_TOP).gds,$(ECO_C_BUILD)/$(FLOW_TOP).gds,$(ECO_C_BUILD)/checks/masks.txt)

# The base against the B stepping, which adds cells, must fail on the base layers.
mask-xor-selftest: tests/eco/mask_xor.py
	mkdir -p $(ECO_C_BUILD)/checks
	@if ( $(call mask_xor,$(FLOW_BUILD)/8_final/$(FLOW_TOP).gds,$(ECO_BUILD)/$(FLOW_TOP).gds,$(ECO_C_BUILD)/checks/masks_selftest.txt) ); then \
	    echo "mask-xor-selftest: the check passed on the B stepping's new cells"; exit 1; fi
	@grep -q "MUST NOT CHANGE" $(ECO_C_BUILD)/checks/masks_selftest.txt && echo "mask-xor-selftest: fails on the base layers, as expected"

# Equivalence of the C stepping, as for B: the C synthesis against the C RTL, then the C layout's
# netlist, which keeps the B netlist's names outside the patch, against the C synthesis
eco-c-equivalence: $(ECO_C_BUILD)/$(FLOW_TOP).v $(ECO_C_BUILD)/synth/$(FLOW_TOP).v tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,$(ECO_C_BUILD)/equivalence_synth,$(ECO_C_BUILD)/synth/$(FLOW_TOP).v,$(ECO_C_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(ECO_C_RTL_FILES))
	$(call equivalence_check,$(ECO_C_BUILD)/equivalence,$(ECO_C_BUILD)/$(FLOW_TOP).v,$(ECO_C_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(ECO_C_BUILD)/synth/$(FLOW_TOP).v)
