# S-A1 stepping of morlaix: S with the vertical sync's polarity selectable by CONTROL bit 2 (VS_LOW)

SA1_BUILD ?= build/eco_sa1
SA1_RTL := $(SA1_BUILD)/rtl
SA1_MODEL := $(SA1_BUILD)/model
SA1_TB := $(SA1_BUILD)/tb
SA1_RTL_FILES = $(SA1_RTL)/morlaix_pkg.sv $(filter-out %/morlaix_pkg.sv,$(sort $(wildcard $(SA1_RTL)/*.sv)))

.PHONY: eco-sa1-sources bench-sa1

# Copies of the C stepping's patched sources (S's), with the VS_LOW patches, which
# designs/morlaix_sa1.json names
eco-sa1-sources: $(SA1_RTL)/done $(SA1_MODEL)/done $(SA1_TB)/done

# $(call sa1_copy,FOLDER,SOURCES,PATCH) for a rule whose target is FOLDER/done
define sa1_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp $(2) $(1)/
	patch -p1 -d $(SA1_BUILD) --no-backup-if-mismatch < $(3)
	touch $@
endef

$(SA1_RTL)/done: $(ECO_C_RTL)/done eco/vs_low.patch
	$(call sa1_copy,$(SA1_RTL),$(ECO_C_RTL)/*.sv,eco/vs_low.patch)

$(SA1_MODEL)/done: $(ECO_C_MODEL)/done eco/model_vs_low.patch
	$(call sa1_copy,$(SA1_MODEL),$(ECO_C_MODEL)/morlaix_model.sv,eco/model_vs_low.patch)

$(SA1_TB)/done: $(ECO_C_TB)/done eco/bench_vs_low.patch
	$(call sa1_copy,$(SA1_TB),$(ECO_C_TB)/morlaix_tb.sv,eco/bench_vs_low.patch)

# testbench, lock and design of S-A1, and the faults its bench must catch
.PHONY: faults-sa1
bench-sa1: eco-sa1-sources
	$(SIGNOFF) run signoff/morlaix_sa1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_sa1

faults-sa1: eco-sa1-sources
	$(SIGNOFF) run signoff/morlaix_sa1.toml --only faults --out $(SIGNOFF_OUT)/faults_sa1

# synthesis of the S-A1 RTL by the base's script, on S's settings as S's own synthesis
$(SA1_BUILD)/synth/$(FLOW_TOP).v: $(SA1_RTL)/done $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS) flow/settings_s.tcl | $(FLOW_BUILD)/views/done
	@mkdir -p $(@D)
	FLOW_LEVEL_SETTINGS=flow/settings_s.tcl $(call synth_run,$(@D),$(SA1_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Four-state reset of S-A1 on its RTL and on its layout's netlist. Beside the clock gates and SRAM
# clock pins, the probes take the active VS_LOW register and the frame-start register. The layout
# puts VS_LOW on a spare flop under its spare name, so that probe reads its instance from the ECO's
# map, and a missing map or entry fails. The layout's outputs are not prerequisites, so that the
# check never starts the ECO. The clock tree's copies of a gate are probed as that gate.
SA1_XCHECK := $(SA1_BUILD)/xcheck
SA1_NETLIST ?= $(SA1_BUILD)/$(FLOW_TOP).v
SA1_MAP ?= $(SA1_BUILD)/eco_map.tsv
SA1_SYNTH_NETLIST := $(SA1_BUILD)/synth/$(FLOW_TOP).v
SA1_VS_LOW := u_ring.u_active.set_vs_low
SA1_PROBES = $(XCHECK_PROBES) --register u_video_in.s1_frame_start=pix_clk

# A fourth case: VS_LOW written 1 through the ring and committed, then a pixel reset while it is 1
sa1_xcheck_run = $(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(1) $(SRAM_MODELS),-DCLOCK_PROBES -DVS_LOW_CASE +incdir+$(2),$(3))

.PHONY: xcheck-sa1 xcheck-sa1-synth xcheck-sa1-selftest

xcheck-sa1: $(SA1_RTL)/done tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py
	mkdir -p $(SA1_XCHECK)
	@echo "xcheck-sa1: RTL"
	$(SA1_PROBES) --register $(SA1_VS_LOW)=pix_clk --rtl $(SA1_RTL_FILES) --out $(SA1_XCHECK)/rtl/clock_probes.svh
	$(call sa1_xcheck_run,$(SA1_RTL_FILES),$(SA1_XCHECK)/rtl,$(SA1_XCHECK)/rtl.log)
	@echo "xcheck-sa1: $(SA1_NETLIST)"
	@test -f $(SA1_NETLIST) || { echo "xcheck-sa1: no netlist $(SA1_NETLIST)"; exit 1; }
	$(SA1_PROBES) --mapped-register $(SA1_VS_LOW)=pix_clk --register-map $(SA1_MAP) --gate-copies \
	    --rtl $(SA1_RTL_FILES) --netlist $(SA1_NETLIST) --out $(SA1_XCHECK)/layout/clock_probes.svh
	$(call sa1_xcheck_run,$(SA1_NETLIST),$(SA1_XCHECK)/layout,$(SA1_XCHECK)/layout.log)

# the same probes on the synthesized netlist, where every register keeps its RTL name
xcheck-sa1-synth: $(SA1_RTL)/done $(SA1_SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py
	mkdir -p $(SA1_XCHECK)
	$(SA1_PROBES) --register $(SA1_VS_LOW)=pix_clk --rtl $(SA1_RTL_FILES) --netlist $(SA1_SYNTH_NETLIST) \
	    --out $(SA1_XCHECK)/synth/clock_probes.svh
	$(call sa1_xcheck_run,$(SA1_SYNTH_NETLIST),$(SA1_XCHECK)/synth,$(SA1_XCHECK)/synth.log)

# The check on a copy of the RTL whose active VS_LOW register has no reset gate must fail on that
# register. The map lookup is tried on the synthesized netlist: a map that names the register's flop
# passes, and no map or a map without the register fails.
SA1_SELFTEST = $(SA1_XCHECK)/selftest
SA1_SELFTEST_RTL = $(patsubst $(SA1_RTL)/%,$(SA1_SELFTEST)/rtl/%,$(SA1_RTL_FILES))
SA1_XCHECK_FAULT := tests/xcheck/vs_low_unreset.patch
SA1_MAP_PROBES = $(SA1_PROBES) --mapped-register $(SA1_VS_LOW)=pix_clk --rtl $(SA1_RTL_FILES) \
    --netlist $(SA1_SYNTH_NETLIST)

# $(call sa1_map_expect,CASE,MAP,pass or fail,MESSAGE)
define sa1_map_expect
if $(SA1_MAP_PROBES) --register-map $(2) --out $(SA1_SELFTEST)/$(1)/clock_probes.svh > $(SA1_SELFTEST)/$(1).log 2>&1; \
	then got=pass; elif grep -q "$(4)" $(SA1_SELFTEST)/$(1).log; then got=fail; else got="fail, not on the map"; fi; \
	echo "xcheck-sa1-selftest: $(1): $$got, expected $(3)"; \
	[ "$$got" = $(3) ] || { status=1; cat $(SA1_SELFTEST)/$(1).log; };
endef

xcheck-sa1-selftest: $(SA1_RTL)/done $(SA1_SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv tests/xcheck/clock_probes.py $(SA1_XCHECK_FAULT)
	rm -rf $(SA1_SELFTEST)
	mkdir -p $(SA1_SELFTEST)/rtl
	cp $(SA1_RTL)/*.sv $(SA1_SELFTEST)/rtl/
	patch -p1 -d $(SA1_SELFTEST) --no-backup-if-mismatch < $(SA1_XCHECK_FAULT)
	$(SA1_PROBES) --register $(SA1_VS_LOW)=pix_clk --rtl $(SA1_SELFTEST_RTL) --out $(SA1_SELFTEST)/probes/clock_probes.svh
	@status=0; \
	if ( $(call sa1_xcheck_run,$(SA1_SELFTEST_RTL),$(SA1_SELFTEST)/probes,$(SA1_SELFTEST)/fault.log) ); then \
	    echo "xcheck-sa1-selftest: the check passed on the fault"; status=1; \
	elif grep -q "ERROR: .* $(SA1_VS_LOW) unknown in [1-9][0-9]* clocks after power-up" $(SA1_SELFTEST)/fault.log; then \
	    echo "xcheck-sa1-selftest: the check fails on $(SA1_VS_LOW), as expected"; \
	else echo "xcheck-sa1-selftest: the check failed, but not on $(SA1_VS_LOW)"; status=1; fi; \
	printf '# register\tinstance\n$(SA1_VS_LOW)\tu_ring.u_active.set_vs_low$$_DFF_P_\n' > $(SA1_SELFTEST)/good_map.tsv; \
	printf '# register\tinstance\nu_ring.u_settings.stage_vs_low\tspare_g10_flop\n' > $(SA1_SELFTEST)/no_entry_map.tsv; \
	$(call sa1_map_expect,map_good,$(SA1_SELFTEST)/good_map.tsv,pass,) \
	$(call sa1_map_expect,map_no_entry,$(SA1_SELFTEST)/no_entry_map.tsv,fail,register $(SA1_VS_LOW) is not in the register map) \
	$(call sa1_map_expect,map_missing,$(SA1_SELFTEST)/missing_map.tsv,fail,register map: .*No such file) \
	exit $$status

# Layout: spare cells rewired on S's routed layout. The plan picks the cells, leaves and scan links
# and writes the net edits; the lost pins' branches are trimmed from S's DEF, the new nets and the
# touched nets' branches are routed with every other wire held, and the wiring is spliced back.
# Where the router moved a touched net's own wiring, the plan is made again without that net where
# another copy of its signal serves, and where a rejoined tie net breaks a spacing rule, without that
# spare group, up to SA1_ROUNDS times. Then the rules are checked on the
# spliced layout, and database, netlist and GDS are written.
.PHONY: eco-sa1 clocks-sa1 leaves-sa1

SA1_ROUNDS := 4
SA1_START := $(S_FINAL)/$(FLOW_TOP).def
SA1_SCRIPTS := flow/eco_sa1_plan.tcl flow/eco_sa1_route.tcl flow/eco_sa1_check.tcl flow/eco_sa1_finish.tcl \
    flow/def_branch.py flow/drive_reach.py flow/wiring.tcl flow/reach.tcl tools/tools.mk $(FLOW_SETTINGS) flow/settings_s.tcl
SA1_PNR = SA1_BUILD=$(SA1_BUILD) FLOW_LEVEL_SETTINGS=flow/settings_s.tcl PYTHON_EXE=$(PYTHON_EXE) $(call pnr_run,$(1)) >> $(SA1_BUILD)/eco_sa1.log 2>&1
SA1_LEAF_GATES := u_ring.u_active.u_settings_gate.u_cell* u_ring.u_settings.u_stage_gate.u_cell*

# S's layout and clock check come first, from S's own flow; they are no prerequisites of the rules
# below, since this make has no rules for S's files. The sign-off configuration's spare flop names
# are then compared with the map that the plan wrote.
eco-sa1:
	$(S_MAKE) gds clocks
	$(MAKE) --no-print-directory $(SA1_BUILD)/$(FLOW_TOP).gds
	$(MAKE) --no-print-directory sa1-names SA1_CHECK_MAP=$(SA1_BUILD)/eco_map.tsv

# $(call sa1_leaves,DEF,SPEF FOLDER,CORNER,REPORT)
sa1_leaves = LEAF_CORNER=$(3) LEAF_LAYOUT=$(1) LEAF_SPEF=$(2)/$(3).spef LEAF_GATES="$(SA1_LEAF_GATES)" LEAF_REPORT=$(4) \
    FLOW_LEVEL_SETTINGS=flow/settings_s.tcl $(call pnr_run,flow/leaf_report.tcl) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

# S's leaves of the two gates, at the typical and slow corners, from S's own clock check, made again
# with each new layout of S
$(SA1_BUILD)/leaves_s_%.tsv: flow/leaf_report.tcl $(SA1_START) $(S_FINAL)/clocks/done
	@mkdir -p $(@D)
	$(call sa1_leaves,$(SA1_START),$(S_FINAL)/clocks,$*,$@)

$(SA1_BUILD)/$(FLOW_TOP).odb: $(SA1_START) $(SA1_BUILD)/leaves_s_tt_025C_1v80.tsv $(SA1_SCRIPTS) | $(SRAM_VIEWS)/done
	@mkdir -p $(SA1_BUILD)/reports
	rm -f $(SA1_BUILD)/avoid.txt $(SA1_BUILD)/eco_sa1.log $@
	@round=1; while :; do \
	    echo "eco-sa1: round $$round"; \
	    $(call SA1_PNR,flow/eco_sa1_plan.tcl) || { tail -20 $(SA1_BUILD)/eco_sa1.log; exit 1; }; \
	    python3 flow/def_branch.py trim --def $(SA1_START) --edits $(SA1_BUILD)/edits.tsv \
	        --out $(SA1_BUILD)/trimmed.def --joins $(SA1_BUILD)/reconnect.tsv >> $(SA1_BUILD)/eco_sa1.log 2>&1 || \
	        { tail -20 $(SA1_BUILD)/eco_sa1.log; exit 1; }; \
	    rm -f $(SA1_BUILD)/moved.txt $(SA1_BUILD)/reports/route_drc.rpt; \
	    if $(call SA1_PNR,flow/eco_sa1_route.tcl); then break; fi; \
	    if [ -f $(SA1_BUILD)/reports/route_drc.rpt ]; then \
	        sed -n 's/.*net:\(spare_g[0-9]*\)_lo.*/\1/p' $(SA1_BUILD)/reports/route_drc.rpt | sort -u >> $(SA1_BUILD)/moved.txt; fi; \
	    if [ ! -s $(SA1_BUILD)/moved.txt ] || [ $$round -ge $(SA1_ROUNDS) ]; then tail -20 $(SA1_BUILD)/eco_sa1.log; exit 1; fi; \
	    echo "eco-sa1: planned again without $$(tr "\n" " " < $(SA1_BUILD)/moved.txt)"; \
	    cat $(SA1_BUILD)/moved.txt >> $(SA1_BUILD)/avoid.txt; \
	    round=$$((round + 1)); \
	done
	python3 flow/def_branch.py splice --def $(SA1_BUILD)/trimmed.def --routed $(SA1_BUILD)/branches.def \
	    --edits $(SA1_BUILD)/edits.tsv $(SA1_BUILD)/reconnect.tsv --out $(SA1_BUILD)/$(FLOW_TOP).def >> $(SA1_BUILD)/eco_sa1.log 2>&1 || \
	    { tail -20 $(SA1_BUILD)/eco_sa1.log; exit 1; }
	$(call SA1_PNR,flow/eco_sa1_check.tcl) || { tail -20 $(SA1_BUILD)/eco_sa1.log; exit 1; }
	@test -f $(SA1_BUILD)/reports/route_check.rpt || { echo "eco-sa1: no route check report"; exit 1; }
	@violations=$$(grep -c '^violation type' $(SA1_BUILD)/reports/route_check.rpt); \
	    echo "eco-sa1: route check of the spliced layout: $$violations violations"; \
	    [ "$$violations" = 0 ] || exit 1
	$(call SA1_PNR,flow/eco_sa1_finish.tcl) || { tail -20 $(SA1_BUILD)/eco_sa1.log; rm -f $@; exit 1; }
	@grep -E "^(eco_sa1|eco_sa1_route|eco_sa1_finish|def_branch): " $(SA1_BUILD)/eco_sa1.log | grep -v "keeps 0 shapes" | tail -40

$(SA1_BUILD)/$(FLOW_TOP).def $(SA1_BUILD)/$(FLOW_TOP).v $(SA1_BUILD)/eco_map.tsv: $(SA1_BUILD)/$(FLOW_TOP).odb ;

$(SA1_BUILD)/$(FLOW_TOP).gds: $(SA1_BUILD)/$(FLOW_TOP).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(SA1_BUILD)/$(FLOW_TOP).def $(SA1_BUILD)/partial.gds > $(SA1_BUILD)/gds.log 2>&1 || { tail -20 $(SA1_BUILD)/gds.log; exit 1; }
	mv -f $(SA1_BUILD)/partial.gds $@

# S-A1's clock check at every corner and mode, then the two gates' leaves before and after
clocks-sa1: $(SA1_BUILD)/$(FLOW_TOP).odb
	$(call clock_check,$(SA1_BUILD)/$(FLOW_TOP).def,$(SA1_BUILD)/clocks)

leaves-sa1: $(SA1_BUILD)/leaves_s_tt_025C_1v80.tsv $(SA1_BUILD)/leaves_s_ss_100C_1v60.tsv
	@test -f $(SA1_BUILD)/clocks/ss_100C_1v60.spef || { echo "leaves-sa1: run make clocks-sa1 first"; exit 1; }
	$(call sa1_leaves,$(SA1_BUILD)/$(FLOW_TOP).def,$(SA1_BUILD)/clocks,tt_025C_1v80,$(SA1_BUILD)/leaves_sa1_tt_025C_1v80.tsv)
	$(call sa1_leaves,$(SA1_BUILD)/$(FLOW_TOP).def,$(SA1_BUILD)/clocks,ss_100C_1v60,$(SA1_BUILD)/leaves_sa1_ss_100C_1v60.tsv)
	python3 tests/eco/joined_leaves.py --plan $(SA1_BUILD)/reports/plan.txt --before $(SA1_BUILD)/leaves_s_tt_025C_1v80.tsv \
	    $(SA1_BUILD)/leaves_s_ss_100C_1v60.tsv --after $(SA1_BUILD)/leaves_sa1_tt_025C_1v80.tsv $(SA1_BUILD)/leaves_sa1_ss_100C_1v60.tsv

# The vin_vs path into the frame-start register at ss, on S's and S-A1's layouts of a build whose
# sign-off ran (SA1_PATH_BUILD), with that run's parasitics and the constraints it read back. The
# sign-off reports list only the worst paths, and its list of endpoints gives no arrival or gates.
.PHONY: sa1-vs-path

SA1_PATH_BUILD ?= build
SA1_PATH_OUT ?= build/sa1_vs_path
SA1_PATH_CORNER := ss_100C_1v60

# $(call sa1_path,NAME,DEF,SIGN-OFF FOLDER)
sa1_path = PATH_CORNER=$(SA1_PATH_CORNER) PATH_LAYOUT=$(2) PATH_SPEF=$(3)/parasitics/$(SA1_PATH_CORNER).spef \
    PATH_SDC=$(3)/timing/func/$(SA1_PATH_CORNER)/effective.sdc PATH_FROM=vin_vs \
    PATH_TO='u_video_in.s1_frame_start$$_DFF_PP0_/D' PATH_REPORT=$(SA1_PATH_OUT)/$(1).rpt \
    $(OPENROAD) -no_splash -exit flow/path_report.tcl > $(SA1_PATH_OUT)/$(1).log 2>&1 || \
    { grep -v "WARNING STA-1648" $(SA1_PATH_OUT)/$(1).log | tail -20; exit 1; }

sa1-vs-path: flow/path_report.tcl
	rm -rf $(SA1_PATH_OUT)
	mkdir -p $(SA1_PATH_OUT)
	$(call sa1_path,s,$(SA1_PATH_BUILD)/flow_s/8_final/$(FLOW_TOP).def,$(SA1_PATH_BUILD)/signoff/full_s)
	$(call sa1_path,sa1,$(SA1_PATH_BUILD)/eco_sa1/$(FLOW_TOP).def,$(SA1_PATH_BUILD)/signoff/full_sa1)
	@for level in s sa1; do \
	    grep -E "^(slack|arrival|gates)" $(SA1_PATH_OUT)/$$level.rpt | sed "s/^/$$level: /"; \
	done

# Equivalence of S-A1 in two steps, as for S: its synthesis against its RTL, then the layout netlist
# against its synthesis, with the two spare flops under their registers' names from the ECO's map
.PHONY: sa1-equivalence
sa1-equivalence: $(SA1_RTL)/done $(SA1_SYNTH_NETLIST) tools/equivalence_job.yml tests/equivalence/rename_registers.py | $(SRAM_VIEWS)/done
	@test -f $(SA1_NETLIST) && test -f $(SA1_MAP) || { echo "sa1-equivalence: no layout netlist or map"; exit 1; }
	$(call equivalence_check,$(SA1_BUILD)/equivalence_synth,$(SA1_SYNTH_NETLIST),$(SA1_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(SA1_RTL_FILES))
	python3 tests/equivalence/rename_registers.py --map $(SA1_MAP) --reference $(SA1_SYNTH_NETLIST) \
	    $(SA1_NETLIST) $(SA1_BUILD)/mapped.v
	$(call equivalence_check,$(SA1_BUILD)/equivalence,$(SA1_BUILD)/mapped.v,$(SA1_BUILD)/synth/stages,$(FLOW_TOP),$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(SA1_SYNTH_NETLIST))

# The masks that differ from S's: only the metal and via layers up to met3 may change.
.PHONY: mask-xor-sa1
mask-xor-sa1: tests/eco/mask_xor.py
	mkdir -p $(SA1_BUILD)/checks
	$(call mask_xor,$(S_FINAL)/$(FLOW_TOP).gds,$(SA1_BUILD)/$(FLOW_TOP).gds,$(SA1_BUILD)/checks/masks.txt)

# outline and utilization as S's, on S-A1's layout; power by part of S-A1's sign-off run
.PHONY: sa1-targets sa1-power-split sa1-own-checks
sa1-targets:
	$(MAKE) --no-print-directory targets FLOORPLAN_DEF=$(S_BUILD)/2_floorplan/$(FLOW_TOP).def \
	    LAYOUT_DEF=$(SA1_BUILD)/$(FLOW_TOP).def TARGETS_UTILIZATION=$(S_UTILIZATION) TARGETS_ASPECT=$(S_ASPECT) \
	    TARGETS_OUT=build/targets_sa1

sa1-power-split:
	$(MAKE) --no-print-directory power-split POWER_RUN=$(SIGNOFF_OUT)/full_sa1 POWER_LIMITS=signoff/morlaix_s.limits.toml

# S-A1's own checks, each run even when one before it failed
sa1-own-checks:
	status=0; \
	for check in clocks-sa1 leaves-sa1 xcheck-sa1 xcheck-sa1-selftest sa1-checks sa1-names-selftest mask-xor-sa1 sa1-targets; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
