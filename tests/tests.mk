# Own checks: make equivalence, scan-sim, xcheck, targets and eco-checks

include tools/equivalence.mk
include tools/sim.mk

# The placed design by default; make signoff passes the final netlist and DEF.
NETLIST ?= build/flow/5_spares/morlaix.v
LAYOUT_DEF ?= build/flow/5_spares/morlaix.def
SCAN_REPORT ?= build/flow/5_place/place.log
FLOORPLAN_DEF ?= build/flow/2_floorplan/morlaix.def
SYNTH_NETLIST ?= build/flow/1_synth/morlaix.v

CHECK_RTL := rtl/morlaix_pkg.sv $(filter-out rtl/morlaix_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS := tb/models/sram_model.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SRAM_VIEWS := build/flow/views
SRAM_512_LIB := $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_256_LIB := $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SYNTH_STAGES = $(dir $(SYNTH_NETLIST))stages
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

.PHONY: equivalence scan-sim xcheck xcheck-selftest targets power-split

# written beside their databases
build/flow/5_place/place.log: build/flow/5_place/morlaix.odb ;
build/flow/5_spares/morlaix.v build/flow/5_spares/morlaix.def: build/flow/5_spares/morlaix.odb ;
build/flow/2_floorplan/morlaix.def: build/flow/2_floorplan/morlaix.odb ;

# equivalence of the netlist with the RTL
equivalence: $(NETLIST) $(SYNTH_NETLIST) $(CHECK_RTL) tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,build/equivalence,$(NETLIST),$(SYNTH_STAGES),morlaix,$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(CHECK_RTL))

# scan shift through every chain, with the lengths that stitching reported
SCAN_BUILD ?= build/scan
scan-sim: $(NETLIST) $(SCAN_REPORT) tests/scan/scan_shift_tb.sv
	mkdir -p $(SCAN_BUILD)
	sed -nE 's/^scan: chain ([0-9]+), ([0-9]+) flops$$/+length\1=\2/p' $(SCAN_REPORT) > $(SCAN_BUILD)/lengths.f
	$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(NETLIST) $(SRAM_MODELS),-f $(SCAN_BUILD)/lengths.f,$(SCAN_BUILD)/scan_shift.log)

# Four-state reset, on the RTL and on the synthesized netlist. The probe script lists every clock
# gate and SRAM clock pin of each view for the bench. It fails when the design does not have
# XCHECK_SRAMS macros, each with a gate of its own on both clock pins, or when the netlist's list
# differs from the RTL's.
XCHECK_BUILD ?= build/xcheck
XCHECK_SRAMS := 9
XCHECK_FAULT := tests/xcheck/port_gate_unreset.patch
XCHECK_PROBES = python3 tests/xcheck/clock_probes.py --top morlaix --clock pix_clk --clock ring_clk \
    --srams $(XCHECK_SRAMS)

# $(call xcheck_run,FILES,PROBE_FOLDER,LOG)
xcheck_run = $(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(1) $(SRAM_MODELS),-DCLOCK_PROBES +incdir+$(2),$(3))

xcheck: $(CHECK_RTL) $(SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py
	mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: RTL"
	$(XCHECK_PROBES) --rtl $(CHECK_RTL) --out $(XCHECK_BUILD)/rtl/clock_probes.svh
	$(call xcheck_run,$(CHECK_RTL),$(XCHECK_BUILD)/rtl,$(XCHECK_BUILD)/rtl.log)
	@echo "xcheck: $(SYNTH_NETLIST)"
	$(XCHECK_PROBES) --rtl $(CHECK_RTL) --netlist $(SYNTH_NETLIST) --out $(XCHECK_BUILD)/netlist/clock_probes.svh
	$(call xcheck_run,$(SYNTH_NETLIST),$(XCHECK_BUILD)/netlist,$(XCHECK_BUILD)/netlist.log)

# The check on a copy of the RTL with one SRAM port's delayed enable unreset: it must fail on that
# gate and its macro pin alone.
XCHECK_SELFTEST = $(XCHECK_BUILD)/selftest
XCHECK_SELFTEST_RTL = $(patsubst rtl/%,$(XCHECK_SELFTEST)/rtl/%,$(CHECK_RTL))
XCHECK_SELFTEST_GATE := u_scaler.u_code_mem.u_gate1.u_gate.u_cell.GCLK
XCHECK_SELFTEST_PIN := u_scaler.u_code_mem.u_macro.clk1

xcheck-selftest: $(CHECK_RTL) tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py $(XCHECK_FAULT)
	rm -rf $(XCHECK_SELFTEST)
	mkdir -p $(XCHECK_SELFTEST)/rtl
	cp rtl/*.sv $(XCHECK_SELFTEST)/rtl/
	patch -p1 -d $(XCHECK_SELFTEST) --no-backup-if-mismatch < $(XCHECK_FAULT)
	$(XCHECK_PROBES) --rtl $(XCHECK_SELFTEST_RTL) --out $(XCHECK_SELFTEST)/probes/clock_probes.svh
	@if ( $(call xcheck_run,$(XCHECK_SELFTEST_RTL),$(XCHECK_SELFTEST)/probes,$(XCHECK_SELFTEST)/fault.log) ); then \
	    echo "xcheck-selftest: the check passed on the fault"; exit 1; \
	fi; \
	log=$(XCHECK_SELFTEST)/fault.log; \
	grep -q "ERROR: .* $(XCHECK_SELFTEST_GATE) unknown in [1-9][0-9]* clocks after power-up" $$log && \
	grep -q "ERROR: .* $(XCHECK_SELFTEST_PIN) unknown in [1-9][0-9]* clocks after power-up" $$log && \
	grep -q "^[0-9]* passed, 2 failed$$" $$log || { echo "xcheck-selftest: not the expected failure"; exit 1; }; \
	echo "xcheck-selftest: the check fails on $(XCHECK_SELFTEST_GATE) and $(XCHECK_SELFTEST_PIN) alone, as expected"

# power of a whole sign-off run by part, and the estimate for the full raster
POWER_RUN ?= $(SIGNOFF_OUT)/full
POWER_LIMITS ?= signoff/morlaix.limits.toml
POWER_DESIGN ?= design.json
power-split: tests/power/power_split.py | $(SRAM_VIEWS)/done
	python3 tests/power/power_split.py --run $(POWER_RUN) --limits $(POWER_LIMITS) --design $(POWER_DESIGN) \
	    --lib sky130_sram_2kbyte_1rw1r_32x512_8=$(SRAM_512_LIB) --lib sky130_sram_1kbyte_1rw1r_32x256_8=$(SRAM_256_LIB)

# targets that sign-off does not judge; a missing report fails. The starting utilization and the
# outline's aspect ratio (a number or W/H) are the base's by default; S takes its own from its settings.
TARGETS_UTILIZATION ?= 0.46
TARGETS_ASPECT ?= 2.0
TARGETS_OUT ?= build/targets
TARGETS_SCRIPT ?= tests/targets/check_targets.py
TARGETS_LEFS = --lef $(CELL_LEF) --lef $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

targets: $(FLOORPLAN_DEF) $(LAYOUT_DEF) $(TARGETS_SCRIPT) | $(SRAM_VIEWS)/done
	mkdir -p $(TARGETS_OUT)
	python3 $(TARGETS_SCRIPT) --floorplan-def $(FLOORPLAN_DEF) --def $(LAYOUT_DEF) \
	    --utilization $(TARGETS_UTILIZATION) --aspect-ratio $(TARGETS_ASPECT) \
	    $(TARGETS_LEFS) > $(TARGETS_OUT)/targets.txt; \
	status=$$?; cat $(TARGETS_OUT)/targets.txt; exit $$status

# The check with one level's layouts and another level's figures must fail on the starting
# utilization and the outline. The base's layouts pass with the base's figures and fail with S's on
# those two items alone; S's layouts, once its flow has made them, fail with the base's. The layouts
# are not prerequisites, so that the self-test never starts a flow; a missing one fails it.
TARGETS_SELFTEST ?= build/targets_selftest
TARGETS_BASE_FLOORPLAN ?= build/flow/2_floorplan/morlaix.def
TARGETS_BASE_DEF ?= build/flow/8_final/morlaix.def
TARGETS_S_BUILD ?= build/flow_s
TARGETS_S_FLOORPLAN ?= $(TARGETS_S_BUILD)/2_floorplan/morlaix.def
TARGETS_S_DEF ?= $(TARGETS_S_BUILD)/8_final/morlaix.def
TARGETS_BASE_FIGURES := 0.46 2.0
TARGETS_S_FIGURES = $(S_UTILIZATION) $(S_ASPECT)

# $(call targets_expect,CASE,FLOORPLAN,LAYOUT,UTILIZATION ASPECT,pass or fail,FAILURES): a failure
# counts only when the utilization and the outline both fail, and if FAILURES is given, only when that
# many items failed in all
define targets_expect
missing=; for layout in $(2) $(3); do [ -f $$layout ] || missing="$$missing $$layout"; done; \
	set -- $(4); \
	if [ -n "$$missing" ]; then got="no layout$$missing"; \
	elif python3 $(TARGETS_SCRIPT) --floorplan-def $(2) --def $(3) --utilization $$1 --aspect-ratio $$2 \
	    $(TARGETS_LEFS) > $(TARGETS_SELFTEST)/$(1).txt 2>&1; then got=pass; \
	elif grep -q "^FAIL utilization:" $(TARGETS_SELFTEST)/$(1).txt && grep -q "^FAIL outline:" $(TARGETS_SELFTEST)/$(1).txt \
	    && grep -q "^[0-9]* passed, $(or $(6),[0-9]*) failed$$" $(TARGETS_SELFTEST)/$(1).txt; then got=fail; \
	else got="fail, not on the utilization and outline$(if $(6), alone)"; fi; \
	echo "targets-selftest: $(1) ($(4)): $$got, expected $(5)"; \
	[ "$$got" = $(5) ] || { status=1; [ -f $(TARGETS_SELFTEST)/$(1).txt ] && cat $(TARGETS_SELFTEST)/$(1).txt; };
endef

.PHONY: targets-selftest
targets-selftest: $(TARGETS_SCRIPT) | $(SRAM_VIEWS)/done
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)
	@status=0; \
	$(call targets_expect,base_figures_base,$(TARGETS_BASE_FLOORPLAN),$(TARGETS_BASE_DEF),$(TARGETS_BASE_FIGURES),pass,) \
	$(call targets_expect,base_figures_s,$(TARGETS_BASE_FLOORPLAN),$(TARGETS_BASE_DEF),$(TARGETS_S_FIGURES),fail,2) \
	if [ -d $(TARGETS_S_BUILD) ]; then \
	    $(call targets_expect,s_figures_base,$(TARGETS_S_FLOORPLAN),$(TARGETS_S_DEF),$(TARGETS_BASE_FIGURES),fail,) \
	    :; \
	else echo "targets-selftest: s_figures_base: skipped, no $(TARGETS_S_BUILD) yet"; fi; \
	exit $$status

# B stepping: the ECO against the base's final layout (make eco-checks)
ECO_CHECK_BASE_DEF ?= build/flow/8_final/morlaix.def
ECO_CHECK_DEF ?= build/eco/morlaix.def
ECO_CHECK_NETLIST ?= build/eco/morlaix.v
ECO_CHECK_LOG ?= build/eco/eco.log
ECO_CHECK_BUILD ?= build/eco_checks
ECO_CELL_LIMIT := 250
# An ECO that reuses its base's cells sets ECO_CHECK_REMOVED to fail, so that any removed cell fails
# the count, and ECO_CHECK_MAP to its map (RTL_REGISTER<tab>LAYOUT_INSTANCE) of the registers that it
# takes into use under their old names.
ECO_CHECK_REMOVED ?=
ECO_CHECK_MAP ?=
ECO_CHECK_LEFS = --lef $(CELL_LEF) --lef $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
    --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: eco-checks eco-count eco-clock-leaves scan-sim-b xcheck-b-netlist eco-checks-selftest

# The ECO's outputs are not prerequisites, so that these checks never start the ECO. A missing
# input fails the check that reads it.
eco-checks:
	status=0; \
	for check in eco-count eco-clock-leaves scan-sim-b xcheck-b-netlist; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# cells added, moved or resized, at most ECO_CELL_LIMIT; removed cells reported
eco-count: tests/eco/count_changes.py tests/eco/layout_files.py
	mkdir -p $(ECO_CHECK_BUILD)
	python3 tests/eco/count_changes.py --base-def $(ECO_CHECK_BASE_DEF) --eco-def $(ECO_CHECK_DEF) \
	    --limit $(ECO_CELL_LIMIT) --list $(ECO_CHECK_BUILD)/changes.txt$(if $(ECO_CHECK_REMOVED), --removed $(ECO_CHECK_REMOVED))

# new registers on the base's clock leaves, clock trees untouched
eco-clock-leaves: tests/eco/clock_leaves.py tests/eco/layout_files.py | $(SRAM_VIEWS)/done
	python3 tests/eco/clock_leaves.py --base-def $(ECO_CHECK_BASE_DEF) --eco-def $(ECO_CHECK_DEF) \
	    $(ECO_CHECK_LEFS) --clock pix_clk --clock ring_clk$(if $(ECO_CHECK_MAP), --new-registers $(ECO_CHECK_MAP))

# chains traced against the ECO's log, then shifted through at those lengths
scan-sim-b: tests/eco/scan_chains.py tests/eco/layout_files.py tests/scan/scan_shift_tb.sv | $(SRAM_VIEWS)/done
	mkdir -p $(ECO_CHECK_BUILD)/scan
	python3 tests/eco/scan_chains.py --netlist $(ECO_CHECK_NETLIST) --log $(ECO_CHECK_LOG) \
	    --base-def $(ECO_CHECK_BASE_DEF) $(ECO_CHECK_LEFS) --plusargs $(ECO_CHECK_BUILD)/scan/lengths.f$(if $(ECO_CHECK_MAP), --new-registers $(ECO_CHECK_MAP))
	$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(ECO_CHECK_NETLIST) $(SRAM_MODELS),-f $(ECO_CHECK_BUILD)/scan/lengths.f,$(ECO_CHECK_BUILD)/scan/scan_shift.log)

# four-state reset on the ECO's netlist
xcheck-b-netlist: tests/xcheck/xcheck_tb.sv
	mkdir -p $(ECO_CHECK_BUILD)/xcheck
	@test -f $(ECO_CHECK_NETLIST) || { echo "xcheck-b-netlist: no netlist $(ECO_CHECK_NETLIST)"; exit 1; }
	$(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(ECO_CHECK_NETLIST) $(SRAM_MODELS),,$(ECO_CHECK_BUILD)/xcheck/netlist.log)

# Each check on small generated inputs, good and bad: every case must come out as expected.
ECO_SELFTEST = $(ECO_CHECK_BUILD)/selftest
SELFTEST_COUNT = python3 tests/eco/count_changes.py --base-def $(ECO_SELFTEST)/count/base.def \
    --eco-def $(ECO_SELFTEST)/count
SELFTEST_CLOCK = python3 tests/eco/clock_leaves.py --base-def $(ECO_SELFTEST)/clock/base.def --lef $(CELL_LEF) \
    --clock pix_clk --eco-def $(ECO_SELFTEST)/clock
SELFTEST_TRACE = python3 tests/eco/scan_chains.py --log $(ECO_SELFTEST)/scan/good.log \
    --base-def $(ECO_SELFTEST)/scan/base.def --lef $(CELL_LEF) --plusargs $(ECO_SELFTEST)/scan/traced.f \
    --netlist $(ECO_SELFTEST)/scan

# The same checks with the options of an ECO that reuses cells. Every map case has a map, log, layout
# or netlist of its own, and map_absent has no map.
SELFTEST_COUNT_METAL = python3 tests/eco/count_changes.py --base-def $(ECO_SELFTEST)/count/base.def \
    --limit 0 --removed fail --eco-def $(ECO_SELFTEST)/count
SELFTEST_CLOCK_MAP = python3 tests/eco/clock_leaves.py --base-def $(ECO_SELFTEST)/clock/spare_base.def \
    --lef $(CELL_LEF) --clock pix_clk
SELFTEST_TRACE_MAP = python3 tests/eco/scan_chains.py --base-def $(ECO_SELFTEST)/scan/spare_base.def \
    --lef $(CELL_LEF) --plusargs $(ECO_SELFTEST)/scan/traced.f
CLOCK_MAP_CASES := map_good map_off_leaf map_new_net map_live map_not_register map_unlisted map_moved_register \
    map_other_pin map_missing_instance map_absent map_unparsable map_empty map_twice
SCAN_MAP_CASES := map_good map_off_chain map_logged_twice map_not_scan map_missing_instance map_absent \
    map_unparsable map_empty map_twice

# $(call eco_expect,pass or fail,CASE,COMMAND)
define eco_expect
if ( $(3) ) > $(ECO_SELFTEST)/$(2).log 2>&1; then result=pass; else result=fail; fi; \
	echo "selftest: $(2): $$result, expected $(1)"; [ $$result = $(1) ] || status=1;
endef

eco-checks-selftest: tests/eco/make_cases.py tests/eco/count_changes.py tests/eco/clock_leaves.py \
    tests/eco/scan_chains.py tests/eco/layout_files.py tests/scan/scan_shift_tb.sv tests/xcheck/xcheck_tb.sv
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	python3 tests/eco/make_cases.py $(ECO_SELFTEST)
	@status=0; \
	for case in moved_250 removed_300 moved_251 added_moved_251 resized_251; do \
	    expected=fail; case $$case in moved_250|removed_300) expected=pass;; esac; \
	    $(call eco_expect,$$expected,count_$$case,$(SELFTEST_COUNT)/$$case.def) \
	done; \
	for case in good new_buffer tap_driven logic_driven moved_tree; do \
	    expected=fail; [ $$case = good ] && expected=pass; \
	    $(call eco_expect,$$expected,clock_$$case,$(SELFTEST_CLOCK)/$$case.def) \
	done; \
	for case in good broken off_chain; do \
	    expected=fail; [ $$case = good ] && expected=pass; \
	    $(call eco_expect,$$expected,scan_trace_$$case,$(SELFTEST_TRACE)/$$case.v) \
	done; \
	for case in unchanged moved_1 removed_1 removed_filler; do \
	    expected=fail; [ $$case = unchanged ] && expected=pass; \
	    $(call eco_expect,$$expected,count_metal_$$case,$(SELFTEST_COUNT_METAL)/$$case.def) \
	done; \
	for case in $(CLOCK_MAP_CASES); do \
	    expected=fail; [ $$case = map_good ] && expected=pass; \
	    $(call eco_expect,$$expected,clock_$$case,$(SELFTEST_CLOCK_MAP) --eco-def $(ECO_SELFTEST)/clock/$$case.def \
	        --new-registers $(ECO_SELFTEST)/clock/$$case.tsv) \
	done; \
	for case in $(SCAN_MAP_CASES); do \
	    expected=fail; [ $$case = map_good ] && expected=pass; \
	    $(call eco_expect,$$expected,scan_trace_$$case,$(SELFTEST_TRACE_MAP) --log $(ECO_SELFTEST)/scan/$$case.log \
	        --netlist $(ECO_SELFTEST)/scan/$$case.v --new-registers $(ECO_SELFTEST)/scan/$$case.tsv) \
	done; \
	$(call eco_expect,pass,scan_sim_good,$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(ECO_SELFTEST)/scan/good.v,-f $(ECO_SELFTEST)/scan/good.f,$(ECO_SELFTEST)/scan/good_sim.log)) \
	$(call eco_expect,fail,scan_sim_broken,$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(ECO_SELFTEST)/scan/broken.v,-f $(ECO_SELFTEST)/scan/good.f,$(ECO_SELFTEST)/scan/broken_sim.log)) \
	$(call eco_expect,fail,scan_sim_wrong_length,$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(ECO_SELFTEST)/scan/good.v,-f $(ECO_SELFTEST)/scan/wrong_length.f,$(ECO_SELFTEST)/scan/wrong_length_sim.log)) \
	$(call eco_expect,pass,xcheck_good,$(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(ECO_SELFTEST)/xcheck/good.v,,$(ECO_SELFTEST)/xcheck/good_sim.log)) \
	$(call eco_expect,fail,xcheck_unreset,$(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(ECO_SELFTEST)/xcheck/unreset.v,,$(ECO_SELFTEST)/xcheck/unreset_sim.log)) \
	exit $$status

# Stage 8's products are kept modules (kept_modules in flow/settings.tcl): each must come out of the
# base's, B's, C's, S's and S-A1's synthesis the same, since B, C and S-A1 keep them as the base and S
# mapped them. The netlists are not prerequisites, so that the check never starts a synthesis; a
# missing one fails it.
KEPT_MODULES = $(shell sed -n 's/^set kept_modules {\(.*\)}$$/\1/p' flow/settings.tcl)
KEPT_NETLISTS = $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v $(ECO_BUILD)/synth/$(FLOW_TOP).v \
    $(ECO_C_BUILD)/synth/$(FLOW_TOP).v $(S_BUILD)/1_synth/$(FLOW_TOP).v $(SA1_SYNTH_NETLIST)
KEPT_SELFTEST := build/kept_modules_selftest

.PHONY: kept-modules kept-modules-selftest

kept-modules: tests/eco/kept_modules.py
	@test -n "$(KEPT_MODULES)" || { echo "kept-modules: no kept_modules in flow/settings.tcl"; exit 1; }
	python3 tests/eco/kept_modules.py $(foreach module,$(KEPT_MODULES),--module $(module)) $(KEPT_NETLISTS)

# A copy of the base's netlist with one cell of the first kept module a size larger, and one without
# the module, must each fail.
kept-modules-selftest: tests/eco/kept_modules.py
	@test -n "$(KEPT_MODULES)" || { echo "kept-modules-selftest: no kept_modules in flow/settings.tcl"; exit 1; }
	mkdir -p $(KEPT_SELFTEST)
	perl -0pe 's/(\nmodule $(firstword $(KEPT_MODULES))\b.*?\bsky130_fd_sc_hd__\w+?_)1 /$${1}2 /s' \
	    $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v > $(KEPT_SELFTEST)/resized.v
	! cmp -s $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v $(KEPT_SELFTEST)/resized.v
	perl -0pe 's/\nmodule $(firstword $(KEPT_MODULES))\b/\nmodule renamed_module/' \
	    $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v > $(KEPT_SELFTEST)/absent.v
	@status=0; for case in resized absent; do \
	    if python3 tests/eco/kept_modules.py --module $(firstword $(KEPT_MODULES)) $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v \
	        $(KEPT_SELFTEST)/$$case.v > $(KEPT_SELFTEST)/$$case.log 2>&1; then \
	        echo "kept-modules-selftest: $$case passed"; status=1; \
	    else echo "kept-modules-selftest: $$case fails, as expected"; fi; \
	done; exit $$status
