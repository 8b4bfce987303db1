# Compact derivative S: the flow's stages on S's settings (make s-place, s-gds, s-clocks, ...)

S_BUILD := build/flow_s
S_MAKE = $(MAKE) --no-print-directory FLOW_LEVEL=s
S_STAGES := synth floorplan scan pdn place spares cts route gds clocks clocks-cts

.PHONY: $(addprefix s-,$(S_STAGES))

# S synthesizes the C stepping's patched copy of the RTL, which must exist before its stamp is read.
$(addprefix s-,$(S_STAGES)): $(ECO_C_RTL)/done
	$(S_MAKE) $(patsubst s-%,%,$@)

# Trial global route on the tree stage, for the base and for S: overflow, the met1 and met3 wires
# across the spine against their tracks, the spine's density along x, and the congestion map
.PHONY: trial s-trial

# $(call trial_run,FOLDER[,SETTINGS]): the route in the router, the map in OpenROAD's viewer
define trial_run
	@mkdir -p $(1)/trial
	$(if $(2),FLOW_LEVEL_SETTINGS=$(2)) $(call pnr_run,flow/congestion.tcl) > $(1)/trial/trial.log 2>&1 || \
	    { tail -20 $(1)/trial/trial.log; exit 1; }
	$(if $(2),FLOW_LEVEL_SETTINGS=$(2)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/congestion_map.tcl \
	    > $(1)/trial/map.log 2>&1 || { tail -20 $(1)/trial/map.log; exit 1; }
	@grep "^trial:\|GRT-0096\|verflow" $(1)/trial/trial.log
endef

trial: cts
	$(call trial_run,$(FLOW_BUILD))

s-trial: s-cts
	$(call trial_run,$(S_BUILD),flow/settings_s.tcl)

# Own checks of S, on its final layout and netlists
S_FINAL := $(S_BUILD)/8_final
S_UTILIZATION = $(shell sed -n 's/^set utilization //p' flow/settings_s.tcl)
S_ASPECT = $(shell sed -n 's/^set die_outline {\([0-9.]*\) \([0-9.]*\)}/\1\/\2/p' flow/settings_s.tcl)

.PHONY: s-targets s-scan-sim s-xcheck s-equivalence s-power-split s-checks

s-targets:
	$(MAKE) --no-print-directory targets FLOORPLAN_DEF=$(S_BUILD)/2_floorplan/$(FLOW_TOP).def \
	    LAYOUT_DEF=$(S_FINAL)/$(FLOW_TOP).def TARGETS_UTILIZATION=$(S_UTILIZATION) TARGETS_ASPECT=$(S_ASPECT) \
	    TARGETS_OUT=build/targets_s

s-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETLIST=$(S_FINAL)/$(FLOW_TOP).v SCAN_REPORT=$(S_BUILD)/5_place/place.log \
	    SCAN_BUILD=build/scan_s

s-xcheck: $(ECO_C_RTL)/done
	$(MAKE) --no-print-directory xcheck CHECK_RTL="$(ECO_C_RTL_FILES)" SYNTH_NETLIST=$(S_BUILD)/1_synth/$(FLOW_TOP).v \
	    XCHECK_BUILD=build/xcheck_s

# In two steps, as for the steppings: S's synthesis against the C stepping's RTL, then S's layout
# netlist against its synthesis. The layout netlist straight against the RTL, with the synthesis
# stages as hints, had no verdict after four minutes (signoff-q1).
s-equivalence: $(ECO_C_RTL)/done tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,build/equivalence_s_synth,$(S_BUILD)/1_synth/$(FLOW_TOP).v,$(S_BUILD)/1_synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(ECO_C_RTL_FILES))
	$(call equivalence_check,build/equivalence_s,$(S_FINAL)/$(FLOW_TOP).v,$(S_BUILD)/1_synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(S_BUILD)/1_synth/$(FLOW_TOP).v)

s-power-split:
	$(MAKE) --no-print-directory power-split POWER_RUN=$(SIGNOFF_OUT)/full_s POWER_LIMITS=signoff/morlaix_s.limits.toml

s-checks:
	status=0; \
	for check in s-clocks s-xcheck s-scan-sim s-targets; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Routed met1 and met3 wires across the spine of the base's and S's final layouts
ROUTE_ADJUSTMENTS = $(shell sed -n 's/^set route_layer_adjustments {met1 \([0-9.]*\) met2 [0-9.]* met3 \([0-9.]*\) .*/--adjustment met1=\1 --adjustment met3=\2/p' flow/settings.tcl)
SPINE_CUT = $(PYTHON_EXE) flow/spine_cut.py $(ROUTE_ADJUSTMENTS) --lef $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: spine-cut
spine-cut:
	mkdir -p build/spine_cut
	$(SPINE_CUT) --def $(FINAL)/$(FLOW_TOP).def > build/spine_cut/base.tsv
	$(SPINE_CUT) --def $(S_FINAL)/$(FLOW_TOP).def > build/spine_cut/s.tsv
	@tail -1 build/spine_cut/base.tsv | sed 's/^/base: /'
	@tail -1 build/spine_cut/s.tsv | sed 's/^/s: /'

# The floorplan rules of the spare stage take each level's outline and utilization: the base's rules
# must fail on S's placed layout, and S's on the base's, both on the outline.
FLOORPLAN_SELFTEST := build/floorplan_selftest

.PHONY: floorplan-selftest
floorplan-selftest:
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	@for layout in $(FLOW_BUILD)/5_spares/$(FLOW_TOP).odb $(S_BUILD)/5_spares/$(FLOW_TOP).odb; do \
	    test -f $$layout || { echo "floorplan-selftest: no layout $$layout"; exit 1; }; \
	done
	printf 'set stage_input %s\nsource flow/check_floorplan.tcl\n' $(S_BUILD)/5_spares/$(FLOW_TOP).odb \
	    > $(FLOORPLAN_SELFTEST)/s_by_base.tcl
	printf 'set stage_input %s\nsource flow/check_floorplan.tcl\n' $(FLOW_BUILD)/5_spares/$(FLOW_TOP).odb \
	    > $(FLOORPLAN_SELFTEST)/base_by_s.tcl
	@status=0; \
	for case in s_by_base base_by_s; do \
	    settings=; [ $$case = base_by_s ] && settings=FLOW_LEVEL_SETTINGS=flow/settings_s.tcl; \
	    if env $$settings $(call pnr_run,$(FLOORPLAN_SELFTEST)/$$case.tcl) > $(FLOORPLAN_SELFTEST)/$$case.log 2>&1; then \
	        echo "floorplan-selftest: $$case passed"; status=1; \
	    elif grep -q "outline .* is not .*:1 east-west" $(FLOORPLAN_SELFTEST)/$$case.log; then \
	        echo "floorplan-selftest: $$case fails on the outline, as expected"; \
	    else echo "floorplan-selftest: $$case failed, but not on the outline"; tail -5 $(FLOORPLAN_SELFTEST)/$$case.log; status=1; fi; \
	done; exit $$status
