# Flow from RTL to GDS: make synth, floorplan, scan, pdn, place, spares, cts, route, gds, clocks (clocks-cts)

include tools/tools.mk

FLOW_TOP := morlaix
FLOW_VIEWS := build/flow/views

# The base's flow by default. FLOW_LEVEL=s runs the same stages on the compact derivative S, with
# S's settings over the base's and the C stepping's RTL, in a folder of its own; FLOW_LEVEL=f on the
# F grade, with F's settings and F's sources.
FLOW_LEVEL ?= base
ifeq ($(FLOW_LEVEL),base)
FLOW_BUILD := build/flow
FLOW_RTL := rtl
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl
else ifeq ($(FLOW_LEVEL),s)
FLOW_BUILD := build/flow_s
FLOW_RTL := build/eco_c/rtl
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/settings_s.tcl
export FLOW_LEVEL_SETTINGS := flow/settings_s.tcl
else ifeq ($(FLOW_LEVEL),f)
FLOW_BUILD := build/flow_f
FLOW_RTL := build/eco_f/rtl
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl flow/settings_f.tcl
export FLOW_LEVEL_SETTINGS := flow/settings_f.tcl
else
$(error FLOW_LEVEL $(FLOW_LEVEL) is neither base, s nor f)
endif
FLOW_SDC := constraints/morlaix.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Each stage reruns only when the content of its inputs changes. Its stamp holds a sha256 of its input
# files, of the tool's version and of the previous stage's stamp, and is rewritten only when that changes.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); $(if $(3),cat $(3);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth floorplan scan pdn place spares cts route gds clocks clocks-cts flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/2_floorplan/$(FLOW_TOP).odb
scan: $(FLOW_BUILD)/3_scan/$(FLOW_TOP).odb
pdn: $(FLOW_BUILD)/4_pdn/$(FLOW_TOP).odb
place: $(FLOW_BUILD)/5_place/$(FLOW_TOP).odb
spares: $(FLOW_BUILD)/5_spares/$(FLOW_TOP).odb
cts: $(FLOW_BUILD)/6_cts/$(FLOW_TOP).odb
route: $(FLOW_BUILD)/7_route/$(FLOW_TOP).odb
gds: $(FLOW_BUILD)/8_final/$(FLOW_TOP).gds
clocks: $(FLOW_BUILD)/8_final/clocks/done

# run-time SRAM views
$(FLOW_VIEWS).sha: FORCE
	$(call flow_stamp,flow/views.tcl flow/settings.tcl flow/load.tcl,true)

$(FLOW_VIEWS)/done: $(FLOW_VIEWS).sha
	$(TCL_SHELL) flow/views.tcl
	touch $@

# synthesis
$(FLOW_BUILD)/1_synth.sha: $(FLOW_VIEWS).sha FORCE
	$(call flow_stamp,$(sort $(wildcard $(FLOW_RTL)/*.sv)) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS),$(SYNTH_VERSION),$<)

$(FLOW_BUILD)/1_synth/$(FLOW_TOP).v: $(FLOW_BUILD)/1_synth.sha | $(FLOW_VIEWS)/done
	@mkdir -p $(@D)
	$(call synth_run,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# floorplan, scan flops and power grid
$(FLOW_BUILD)/2_floorplan.sha: $(FLOW_BUILD)/1_synth.sha FORCE
	$(call flow_stamp,flow/floorplan.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/2_floorplan/$(FLOW_TOP).odb: $(FLOW_BUILD)/2_floorplan.sha | $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v
	@mkdir -p $(@D)
	$(call pnr_run,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/3_scan.sha: $(FLOW_BUILD)/2_floorplan.sha FORCE
	$(call flow_stamp,flow/scan.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/3_scan/$(FLOW_TOP).odb: $(FLOW_BUILD)/3_scan.sha | $(FLOW_BUILD)/2_floorplan/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/scan.tcl) > $(@D)/scan.log 2>&1 || { tail -20 $(@D)/scan.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/4_pdn.sha: $(FLOW_BUILD)/3_scan.sha FORCE
	$(call flow_stamp,flow/pdn.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/4_pdn/$(FLOW_TOP).odb: $(FLOW_BUILD)/4_pdn.sha | $(FLOW_BUILD)/3_scan/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/pdn.tcl) > $(@D)/pdn.log 2>&1 || { tail -20 $(@D)/pdn.log; rm -f $@; exit 1; }

# global placement
PLACE_INPUTS := flow/place.tcl flow/scan.tcl
$(FLOW_BUILD)/5_place.sha: $(FLOW_BUILD)/4_pdn.sha FORCE
	$(call flow_stamp,$(PLACE_INPUTS) $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/5_place/$(FLOW_TOP).odb: $(FLOW_BUILD)/5_place.sha | $(FLOW_BUILD)/4_pdn/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/place.tcl) > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; rm -f $@; exit 1; }

# spare cell groups, then the gates and the floorplan rules on the placed design with its spares
SPARES_INPUTS := flow/spares.tcl flow/spare_rule.tcl flow/ci_gates.tcl flow/check_floorplan.tcl
$(FLOW_BUILD)/5_spares.sha: $(FLOW_BUILD)/5_place.sha FORCE
	$(call flow_stamp,$(SPARES_INPUTS) $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/5_spares/$(FLOW_TOP).odb: $(FLOW_BUILD)/5_spares.sha | $(FLOW_BUILD)/5_place/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/spares.tcl) > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; rm -f $@; exit 1; }
	$(call pnr_run,flow/ci_gates.tcl) > $(@D)/ci_gates.log 2>&1 || { tail -20 $(@D)/ci_gates.log; rm -f $@; exit 1; }
	$(call pnr_run,flow/check_floorplan.tcl) > $(@D)/check_floorplan.log 2>&1 || { tail -20 $(@D)/check_floorplan.log; rm -f $@; exit 1; }

# clock trees, timing repair and legalization
$(FLOW_BUILD)/6_cts.sha: $(FLOW_BUILD)/5_spares.sha FORCE
	$(call flow_stamp,flow/cts.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/6_cts/$(FLOW_TOP).odb: $(FLOW_BUILD)/6_cts.sha | $(FLOW_BUILD)/5_spares/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/cts.tcl) > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; rm -f $@; exit 1; }

# global and detailed routing, fill, final netlist
$(FLOW_BUILD)/7_route.sha: $(FLOW_BUILD)/6_cts.sha FORCE
	$(call flow_stamp,flow/route.tcl flow/route_eco.tcl flow/route_clock_eco.tcl flow/wiring.tcl tools/pnr_hooks.tcl $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/7_route/$(FLOW_TOP).odb: $(FLOW_BUILD)/7_route.sha | $(FLOW_BUILD)/6_cts/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/route.tcl) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; rm -f $@; exit 1; }

# final DEF and netlist, GDS with the kit's cells and SRAMs, and the picture
$(FLOW_BUILD)/8_final.sha: $(FLOW_BUILD)/7_route.sha FORCE
	$(call flow_stamp,flow/gds.py flow/picture.tcl $(FLOW_SETTINGS),$(PYTHON_EXE) -c 'import klayout.db as db; print(db.__version__)'; $(OPENROAD) -version,$<)

$(FLOW_BUILD)/8_final/$(FLOW_TOP).gds: $(FLOW_BUILD)/8_final.sha | $(FLOW_BUILD)/7_route/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/7_route/$(FLOW_TOP).def $(FLOW_BUILD)/7_route/$(FLOW_TOP).v $(@D)/
	$(PYTHON_EXE) flow/gds.py $(@D)/$(FLOW_TOP).def $(@D)/partial.gds > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	mv -f $(@D)/partial.gds $@

# clock insertion, skew and slew at each corner and mode, on extracted wires
$(FLOW_BUILD)/clocks.sha: $(FLOW_BUILD)/7_route.sha FORCE
	$(call flow_stamp,flow/clock_check.tcl flow/spare_rule.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(OPENROAD) -version,$<)

# $(call clock_check,DEF,FOLDER): every corner of a routed layout, each mode inside
define clock_check
	@mkdir -p $(2)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(1) CLOCK_REPORTS=$(2) $(OPENROAD) -exit flow/clock_check.tcl \
		    > $(2)/$$corner.log 2>&1 || status=1; \
		cat $(2)/$$corner.rpt 2>/dev/null || tail -20 $(2)/$$corner.log; \
	done; exit $$status
endef

$(FLOW_BUILD)/8_final/clocks/done: $(FLOW_BUILD)/clocks.sha | $(FLOW_BUILD)/7_route/$(FLOW_TOP).odb
	$(call clock_check,$(FLOW_BUILD)/7_route/$(FLOW_TOP).def,$(@D))
	touch $@

# the same check on the tree stage, on placement estimates, ahead of routing
clocks-cts: $(FLOW_BUILD)/6_cts/$(FLOW_TOP).odb
	@mkdir -p $(FLOW_BUILD)/6_cts/clocks
	@status=0; for corner in $(CLOCK_CORNERS); do \
		CLOCK_STAGE=cts CLOCK_CORNER=$$corner $(call pnr_run,flow/clock_check.tcl) > $(FLOW_BUILD)/6_cts/clocks/$$corner.log 2>&1 || status=1; \
		cat $(FLOW_BUILD)/6_cts/clocks/$$corner.rpt 2>/dev/null || tail -20 $(FLOW_BUILD)/6_cts/clocks/$$corner.log; \
	done; exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)
