# Flow from RTL through global placement: make synth, floorplan, scan, pdn, place

include tools/tools.mk

FLOW_BUILD := build/flow
FLOW_TOP := morlaix
FLOW_SETTINGS := flow/settings.tcl flow/load.tcl
FLOW_SDC := constraints/morlaix.sdc

# Each stage reruns only when the content of its inputs changes. Its stamp holds a sha256 of its input
# files, of the tool's version and of the previous stage's stamp, and is rewritten only when that changes.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); $(if $(3),cat $(3);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth floorplan scan pdn place flow-clean FORCE

synth: $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v
floorplan: $(FLOW_BUILD)/2_floorplan/$(FLOW_TOP).odb
scan: $(FLOW_BUILD)/3_scan/$(FLOW_TOP).odb
pdn: $(FLOW_BUILD)/4_pdn/$(FLOW_TOP).odb
place: $(FLOW_BUILD)/5_place/$(FLOW_TOP).odb

# run-time SRAM views
$(FLOW_BUILD)/views.sha: FORCE
	$(call flow_stamp,flow/views.tcl $(FLOW_SETTINGS),true)

$(FLOW_BUILD)/views/done: $(FLOW_BUILD)/views.sha
	$(TCL_SHELL) flow/views.tcl
	touch $@

# synthesis
$(FLOW_BUILD)/1_synth.sha: $(FLOW_BUILD)/views.sha FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv)) $(FLOW_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS),$(SYNTH_VERSION),$<)

$(FLOW_BUILD)/1_synth/$(FLOW_TOP).v: $(FLOW_BUILD)/1_synth.sha | $(FLOW_BUILD)/views/done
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

# global placement, then the gates and the floorplan rules on its result
PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/ci_gates.tcl flow/check_floorplan.tcl
$(FLOW_BUILD)/5_place.sha: $(FLOW_BUILD)/4_pdn.sha FORCE
	$(call flow_stamp,$(PLACE_INPUTS) $(FLOW_SDC) tools/tools.mk $(FLOW_SETTINGS),$(PNR_VERSION),$<)

$(FLOW_BUILD)/5_place/$(FLOW_TOP).odb: $(FLOW_BUILD)/5_place.sha | $(FLOW_BUILD)/4_pdn/$(FLOW_TOP).odb
	@mkdir -p $(@D)
	$(call pnr_run,flow/place.tcl) > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; rm -f $@; exit 1; }
	$(call pnr_run,flow/ci_gates.tcl) > $(@D)/ci_gates.log 2>&1 || { tail -20 $(@D)/ci_gates.log; rm -f $@; exit 1; }
	$(call pnr_run,flow/check_floorplan.tcl) > $(@D)/check_floorplan.log 2>&1 || { tail -20 $(@D)/check_floorplan.log; rm -f $@; exit 1; }

flow-clean:
	rm -rf $(FLOW_BUILD)
