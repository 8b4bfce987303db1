# F grade of morlaix (80 Hz, pix_clk at 10.818 ns): its sources and the flow's stages on F's settings
# (make f-synth, f-place, f-gds, f-clocks, ...), in build/flow_f

F_BUILD := build/flow_f
F_SOURCES := build/eco_f
F_RTL := $(F_SOURCES)/rtl
F_RTL_FILES = $(F_RTL)/morlaix_pkg.sv $(filter-out %/morlaix_pkg.sv,$(sort $(wildcard $(F_RTL)/*.sv)))
F_MAKE = $(MAKE) --no-print-directory FLOW_LEVEL=f
F_STAGES := synth floorplan scan pdn place spares cts route gds clocks clocks-cts

.PHONY: eco-f-sources $(addprefix f-,$(F_STAGES))

# F's sources: S-A1's patched copy of the RTL, with each of F's modules (rtl_f/, whole files)
# replacing the module of the same name. The bench and model are S-A1's.
eco-f-sources: $(F_RTL)/done

$(F_RTL)/done: $(SA1_RTL)/done $(wildcard rtl_f/*.sv)
	rm -rf $(F_RTL)
	mkdir -p $(F_RTL)
	cp $(SA1_RTL)/*.sv $(F_RTL)/
	$(if $(wildcard rtl_f/*.sv),cp rtl_f/*.sv $(F_RTL)/)
	touch $@

# F's flow, which synthesizes F's sources; they must exist before its stamp is read.
$(addprefix f-,$(F_STAGES)): $(F_RTL)/done
	$(F_MAKE) $(patsubst f-%,%,$@)

# Own checks of F, on its final layout and netlists
F_FINAL := $(F_BUILD)/8_final
F_UTILIZATION = $(shell sed -n 's/^set utilization //p' flow/settings_f.tcl)
F_ASPECT := 2.0

.PHONY: f-targets f-targets-selftest f-scan-sim f-xcheck f-spare-reach f-equivalence f-power-split f-checks

f-targets:
	$(MAKE) --no-print-directory targets FLOORPLAN_DEF=$(F_BUILD)/2_floorplan/$(FLOW_TOP).def \
	    LAYOUT_DEF=$(F_FINAL)/$(FLOW_TOP).def TARGETS_UTILIZATION=$(F_UTILIZATION) TARGETS_ASPECT=$(F_ASPECT) \
	    TARGETS_OUT=build/targets_f

# F's figures must fail on S's layouts, on the utilization and the outline, and S's on F's. The
# layouts are not prerequisites; a missing one fails.
f-targets-selftest: $(TARGETS_SCRIPT) | $(SRAM_VIEWS)/done
	rm -rf build/targets_selftest_f
	mkdir -p build/targets_selftest_f
	@status=0; \
	$(call targets_expect,f_figures_f,$(F_BUILD)/2_floorplan/$(FLOW_TOP).def,$(F_FINAL)/$(FLOW_TOP).def,$(F_UTILIZATION) $(F_ASPECT),pass,) \
	$(call targets_expect,f_figures_s,$(TARGETS_S_FLOORPLAN),$(TARGETS_S_DEF),$(F_UTILIZATION) $(F_ASPECT),fail,) \
	$(call targets_expect,s_figures_f,$(F_BUILD)/2_floorplan/$(FLOW_TOP).def,$(F_FINAL)/$(FLOW_TOP).def,$(TARGETS_S_FIGURES),fail,) \
	exit $$status

f-targets-selftest: TARGETS_SELFTEST := build/targets_selftest_f

f-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(F_FINAL)/$(FLOW_TOP).v SCAN_REPORT=$(F_BUILD)/5_place/place.log \
	    SCAN_BUILD=build/scan_f

# Four-state reset of F's RTL and synthesized netlist, with S-A1's probes (the active VS_LOW register
# beside the clock gates and SRAM clock pins)
F_XCHECK := build/xcheck_f
F_SYNTH_NETLIST := $(F_BUILD)/1_synth/$(FLOW_TOP).v

f-xcheck: $(F_RTL)/done tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py
	mkdir -p $(F_XCHECK)
	@echo "f-xcheck: RTL"
	$(SA1_PROBES) --register $(SA1_VS_LOW)=pix_clk --rtl $(F_RTL_FILES) --out $(F_XCHECK)/rtl/clock_probes.svh
	$(call sa1_xcheck_run,$(F_RTL_FILES),$(F_XCHECK)/rtl,$(F_XCHECK)/rtl.log)
	@echo "f-xcheck: $(F_SYNTH_NETLIST)"
	@test -f $(F_SYNTH_NETLIST) || { echo "f-xcheck: no netlist $(F_SYNTH_NETLIST)"; exit 1; }
	$(SA1_PROBES) --register $(SA1_VS_LOW)=pix_clk --rtl $(F_RTL_FILES) --netlist $(F_SYNTH_NETLIST) \
	    --out $(F_XCHECK)/netlist/clock_probes.svh
	$(call sa1_xcheck_run,$(F_SYNTH_NETLIST),$(F_XCHECK)/netlist,$(F_XCHECK)/netlist.log)

# every register of F within 300 um of a spare group's centre
f-spare-reach: tests/spares/spare_reach.py | $(SRAM_VIEWS)/done
	mkdir -p $(SPARE_REACH_OUT)
	@status=0; summary=; \
	$(call spare_reach_level,f,$(F_FINAL)/$(FLOW_TOP).def,$(SPARE_REACH_LIMIT)) \
	echo "f-spare-reach:$$summary"; exit $$status

# In two steps, as for S: F's synthesis against F's RTL, then F's layout netlist against its synthesis
f-equivalence: $(F_RTL)/done tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,build/equivalence_f_synth,$(F_SYNTH_NETLIST),$(F_BUILD)/1_synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(F_RTL_FILES))
	$(call equivalence_check,build/equivalence_f,$(F_FINAL)/$(FLOW_TOP).v,$(F_BUILD)/1_synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(F_SYNTH_NETLIST))

# power by part and the full raster at 80 Hz, from F's sign-off run
f-power-split:
	$(MAKE) --no-print-directory power-split POWER_RUN=$(SIGNOFF_OUT)/full_f POWER_LIMITS=signoff/morlaix_f.limits.toml \
	    POWER_DESIGN=designs/morlaix_f.json

f-checks:
	status=0; \
	for check in f-clocks f-xcheck f-scan-sim f-targets f-targets-selftest f-spare-reach; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The guard's loop proof on F's copy of the guard, whose three files are S-A1's (the B stepping's
# hysteresis), with the bridge it assumes checked line for line against the one proved on its own;
# and the same proof on F's copy with the up step ignoring the margin, which must fail.
F_GUARD_FILES := guard_settings.sv guard_step.sv inframe_guard.sv

.PHONY: f-proof-guard f-proof-guard-fault f-proof-guard-fault-check f-proofs-fast f-proofs

f-proof-guard: $(F_RTL)/done
	rm -rf $(FORMAL_BUILD)/hysteresis
	mkdir -p $(FORMAL_BUILD)/hysteresis/rtl
	cp $(addprefix $(F_RTL)/,$(F_GUARD_FILES)) $(FORMAL_BUILD)/hysteresis/rtl/
	timeout 3600 $(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_f hysteresis
	$(MAKE) --no-print-directory formal-identity

f-proof-guard-fault: $(F_RTL)/done
	rm -rf $(FORMAL_BUILD)/margin_fault
	mkdir -p $(FORMAL_BUILD)/margin_fault/rtl
	cp $(addprefix $(F_RTL)/,$(F_GUARD_FILES)) $(FORMAL_BUILD)/margin_fault/rtl/
	patch -p1 -d $(FORMAL_BUILD)/margin_fault < formal/guard/margin_fault.patch
	timeout 3600 $(SBY) -f -j $(SBY_JOBS) $(GUARD_SBY) -d $(FORMAL_BUILD)/guard_f_margin_fault margin_fault

# passes only when the proof finds the fault
f-proof-guard-fault-check:
	! $(MAKE) --no-print-directory f-proof-guard-fault
	grep -q '^FAIL' $(FORMAL_BUILD)/guard_f_margin_fault/status

# F's arithmetic proofs with their seeded faults (each with a time budget in its configuration, and
# a run without a verdict fails), then the guard's; every one runs even when one before it failed
F_ARITHMETIC_PROOFS := f-proof-prefix f-proof-prefix-fault-check f-proof-multiplier f-proof-multiplier-fault-check \
    f-proof-frame f-proof-frame-fault-check f-proof-stage10 f-proof-stage10-fault-check \
    f-proof-products f-proof-products-fault-check

f-proofs-fast:
	status=0; \
	for proof in $(F_ARITHMETIC_PROOFS); do \
	    $(MAKE) --no-print-directory $$proof || { echo "f-proofs: $$proof failed"; status=1; }; \
	done; \
	exit $$status

f-proofs:
	status=0; \
	for proof in f-proofs-fast f-proof-guard f-proof-guard-fault-check; do \
	    $(MAKE) --no-print-directory $$proof || { echo "f-proofs: $$proof failed"; status=1; }; \
	done; \
	exit $$status

# F's endpoints within F_ENDPOINT_SLACK of the period at a stage, by closure class (runs records
# f-trial1 and f-closure1 took 5_place at 0 and 7_route at 0.6 ns)
F_ENDPOINT_STAGE ?= 7_route
F_ENDPOINT_SLACK ?= 0.6

.PHONY: f-endpoints
f-endpoints:
	@test -f $(F_BUILD)/$(F_ENDPOINT_STAGE)/$(FLOW_TOP).odb || { echo "f-endpoints: no $(F_ENDPOINT_STAGE) database"; exit 1; }
	ENDPOINT_STAGE=$(F_ENDPOINT_STAGE) ENDPOINT_SLACK=$(F_ENDPOINT_SLACK) FLOW_LEVEL_SETTINGS=flow/settings_f.tcl \
	    $(call pnr_run,flow/endpoints.tcl) > $(F_BUILD)/$(F_ENDPOINT_STAGE)/endpoints.log 2>&1 || \
	    { tail -20 $(F_BUILD)/$(F_ENDPOINT_STAGE)/endpoints.log; exit 1; }
	python3 flow/endpoint_classes.py $(F_BUILD)/$(F_ENDPOINT_STAGE)/endpoints/setup_paths.rpt
