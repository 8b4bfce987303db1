# Hand-off views of the base, the B and C steppings, S, S-A1 and F for the chip: make views

STA ?= sta
VIEWS_BUILD := build/views
VIEWS_BASE_FLOW ?= $(FLOW_BUILD)
VIEWS_ECO_BUILD ?= $(ECO_BUILD)
VIEWS_ECO_C_BUILD ?= $(ECO_C_BUILD)
VIEWS_S_FLOW ?= $(S_BUILD)
VIEWS_F_FLOW ?= $(F_BUILD)
VIEWS_SA1_BUILD ?= $(SA1_BUILD)
VIEWS_SRAM_VIEWS ?= $(VIEWS_BASE_FLOW)/views
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift capture
VIEWS_INPUTS := flow/handoff.tcl flow/handoff_check.tcl flow/handoff.mk flow/settings.tcl $(FLOW_SDC) tools/tools.mk

.PHONY: views

views: $(VIEWS_BUILD)/base/done $(VIEWS_BUILD)/b/done $(VIEWS_BUILD)/c/done $(VIEWS_BUILD)/s/done $(VIEWS_BUILD)/sa1/done $(VIEWS_BUILD)/f/done

# each revision from its final database and GDS
$(VIEWS_BUILD)/base/done: $(VIEWS_BASE_FLOW)/7_route/$(FLOW_TOP).odb $(VIEWS_BASE_FLOW)/8_final/$(FLOW_TOP).gds
$(VIEWS_BUILD)/b/done: $(VIEWS_ECO_BUILD)/$(FLOW_TOP).odb $(VIEWS_ECO_BUILD)/$(FLOW_TOP).gds
$(VIEWS_BUILD)/c/done: $(VIEWS_ECO_C_BUILD)/$(FLOW_TOP).odb $(VIEWS_ECO_C_BUILD)/$(FLOW_TOP).gds
$(VIEWS_BUILD)/s/done: $(VIEWS_S_FLOW)/7_route/$(FLOW_TOP).odb $(VIEWS_S_FLOW)/8_final/$(FLOW_TOP).gds
$(VIEWS_BUILD)/sa1/done: $(VIEWS_SA1_BUILD)/$(FLOW_TOP).odb $(VIEWS_SA1_BUILD)/$(FLOW_TOP).gds
$(VIEWS_BUILD)/f/done: $(VIEWS_F_FLOW)/7_route/$(FLOW_TOP).odb $(VIEWS_F_FLOW)/8_final/$(FLOW_TOP).gds

# F's views take F's settings, and with them its pixel period
$(VIEWS_BUILD)/f/done: flow/settings_f.tcl
$(VIEWS_BUILD)/f/done: export FLOW_LEVEL_SETTINGS := flow/settings_f.tcl

views_env = HANDOFF_OUT=$(@D) HANDOFF_DB=$(filter %.odb,$^) HANDOFF_SRAM_VIEWS=$(VIEWS_SRAM_VIEWS)

# A read-back fails on its exit code and on any warning or error in its log, which is how the
# readers report names that match nothing.
views_complaint := ^(\[(WARNING|ERROR)|Warning|Error)

$(VIEWS_BUILD)/%/done: $(VIEWS_INPUTS) | $(VIEWS_SRAM_VIEWS)/done
	rm -rf $(@D)
	mkdir -p $(@D)/work
	cp $(filter %.gds,$^) $(@D)/$(FLOW_TOP).gds

# netlists and abstract, then parasitics and a timing model at each corner, then each mode's constraints
	$(views_env) HANDOFF_STEP=layout $(call pnr_run,flow/handoff.tcl) > $(@D)/work/layout.log 2>&1 || { tail -20 $(@D)/work/layout.log; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
		log=$(@D)/work/$$corner.log; \
		echo "views: $* at $$corner"; \
		$(views_env) HANDOFF_STEP=corner HANDOFF_CORNER=$$corner $(call pnr_run,flow/handoff.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for mode in $(VIEWS_MODES); do \
		log=$(@D)/work/$$mode.log; \
		echo "views: $* in mode $$mode"; \
		$(views_env) HANDOFF_STEP=mode HANDOFF_MODE=$$mode $(call pnr_run,flow/handoff.tcl) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done

# read back: abstract and model in openroad, netlist, parasitics and constraints in sta
	@status=0; for corner in $(VIEWS_CORNERS); do \
		log=$(@D)/work/library_$$corner.log; \
		$(views_env) HANDOFF_CHECK=library HANDOFF_CORNER=$$corner $(OPENROAD) -no_init -exit flow/handoff_check.tcl > $$log 2>&1 \
			&& ! grep -E '$(views_complaint)' $$log || { tail -20 $$log; status=1; }; \
		grep '^handoff_check: ' $$log; \
		for mode in $(VIEWS_MODES); do \
			log=$(@D)/work/timing_$${corner}_$$mode.log; \
			$(views_env) HANDOFF_CHECK=timing HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(STA) -no_init -no_splash -exit flow/handoff_check.tcl > $$log 2>&1 \
				&& ! grep -E '$(views_complaint)' $$log || { tail -20 $$log; status=1; }; \
			grep '^handoff_check: ' $$log; \
		done; \
	done; exit $$status
	touch $@
