# B stepping of morlaix, an ECO on the routed base: make eco, eco-equivalence, eco-sources, bench-b, xcheck-b

ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_PATCH := eco/guard_hysteresis.patch
ECO_RTL_FILES = $(ECO_RTL)/morlaix_pkg.sv $(filter-out %/morlaix_pkg.sv,$(sort $(wildcard $(ECO_RTL)/*.sv)))

.PHONY: eco eco-equivalence eco-sources bench-b xcheck-b clocks-b

eco: $(ECO_BUILD)/$(FLOW_TOP).gds

# patched copy of the RTL
$(ECO_RTL)/done: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL by the base's script
$(ECO_BUILD)/synth/$(FLOW_TOP).v: $(ECO_RTL)/done $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS) | $(FLOW_BUILD)/views/done
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(ECO_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the patched submodules put into the routed base, then DEF, netlist and GDS
$(ECO_BUILD)/$(FLOW_TOP).odb: $(ECO_BUILD)/synth/$(FLOW_TOP).v $(FLOW_BUILD)/7_route/$(FLOW_TOP).odb flow/eco.tcl flow/spare_rule.tcl tools/tools.mk $(FLOW_SETTINGS)
	$(call pnr_run,flow/eco.tcl) > $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; rm -f $@; exit 1; }
	@grep "^eco: cells added" $(ECO_BUILD)/eco.log

$(ECO_BUILD)/$(FLOW_TOP).def $(ECO_BUILD)/$(FLOW_TOP).v: $(ECO_BUILD)/$(FLOW_TOP).odb ;

# the clock check on the B stepping's layout, whose new registers load the guard's leaves
clocks-b: $(ECO_BUILD)/$(FLOW_TOP).odb
	$(call clock_check,$(ECO_BUILD)/$(FLOW_TOP).def,$(ECO_BUILD)/clocks)

$(ECO_BUILD)/$(FLOW_TOP).gds: $(ECO_BUILD)/$(FLOW_TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/$(FLOW_TOP).def $(ECO_BUILD)/partial.gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	mv -f $(ECO_BUILD)/partial.gds $@

# Equivalence of the ECO netlist with the patched RTL, in two proofs: the patched synthesis against
# the RTL, then the ECO netlist against that synthesis. A direct proof of a routed netlist against the
# RTL runs out of its budget on the stage 5 multiplier, on the base's routed netlist as well.
eco-equivalence: $(ECO_BUILD)/$(FLOW_TOP).v $(ECO_BUILD)/synth/$(FLOW_TOP).v tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,$(ECO_BUILD)/equivalence_synth,$(ECO_BUILD)/synth/$(FLOW_TOP).v,$(ECO_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(ECO_RTL_FILES))
	$(call equivalence_check,$(ECO_BUILD)/equivalence,$(ECO_BUILD)/$(FLOW_TOP).v,$(ECO_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(ECO_BUILD)/synth/$(FLOW_TOP).v)

# Patched copies of the reference model and the testbench, which designs/morlaix_b.json names.
# signoff reads that file as it stands, so bench-b and the B sign-off build the copies first.
ECO_MODEL := $(ECO_BUILD)/model
ECO_TB := $(ECO_BUILD)/tb
ECO_XCHECK := $(ECO_BUILD)/xcheck

eco-sources: $(ECO_RTL)/done $(ECO_MODEL)/done $(ECO_TB)/done

# $(call patched_copy,FOLDER,SOURCE,PATCH) for a rule whose target is FOLDER/done
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < $(3)
	touch $@
endef

$(ECO_MODEL)/done: model/morlaix_model.sv eco/model_hysteresis.patch
	$(call patched_copy,$(ECO_MODEL),model/morlaix_model.sv,eco/model_hysteresis.patch)

$(ECO_TB)/done: tb/morlaix_tb.sv eco/bench_hysteresis.patch
	$(call patched_copy,$(ECO_TB),tb/morlaix_tb.sv,eco/bench_hysteresis.patch)

# testbench, lock and design of the B stepping
bench-b: eco-sources
	$(SIGNOFF) run signoff/morlaix_b.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_b

# four-state reset on the patched RTL, with a commit that leaves GUARD_MARGIN unwritten
$(ECO_XCHECK)/done: tests/xcheck/xcheck_tb.sv eco/xcheck_margin.patch
	rm -rf $(ECO_XCHECK)
	mkdir -p $(ECO_XCHECK)
	cp tests/xcheck/xcheck_tb.sv $(ECO_XCHECK)/
	patch -p3 -d $(ECO_XCHECK) --no-backup-if-mismatch < eco/xcheck_margin.patch
	touch $@

xcheck-b: $(ECO_RTL)/done $(ECO_XCHECK)/done
	@echo "xcheck-b: $(ECO_RTL)"
	$(call sim_run,xcheck_tb,$(ECO_XCHECK)/xcheck_tb.sv $(ECO_RTL_FILES) $(SRAM_MODELS),,$(ECO_XCHECK)/rtl.log)
