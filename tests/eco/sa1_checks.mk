# S-A1 stepping: layout checks against S's final layout

# S-A1 changes metal alone, so no cell may be added, moved, resized or removed. Its two new flops
# are spares that S already has, so the checks take them from the ECO's map, and the chain lengths
# from S's own stitching log.
SA1_CHECK_LAYOUT ?= build/eco_sa1
SA1_CHECK_MAP ?= $(SA1_CHECK_LAYOUT)/eco_map.tsv
SA1_CHECK_SETTINGS = ECO_CHECK_BASE_DEF=$(S_FINAL)/$(FLOW_TOP).def ECO_CHECK_DEF=$(SA1_CHECK_LAYOUT)/$(FLOW_TOP).def \
    ECO_CHECK_NETLIST=$(SA1_CHECK_LAYOUT)/$(FLOW_TOP).v ECO_CHECK_LOG=$(S_BUILD)/5_place/place.log \
    ECO_CHECK_BUILD=$(SA1_CHECK_LAYOUT)/checks ECO_CELL_LIMIT=0 ECO_CHECK_REMOVED=fail \
    ECO_CHECK_MAP=$(SA1_CHECK_MAP)

.PHONY: sa1-checks

# The four-state reset check on the netlist is not run here, because xcheck-sa1 covers it.
sa1-checks:
	status=0; \
	for check in eco-count eco-clock-leaves scan-sim-b; do \
	    $(MAKE) --no-print-directory $$check $(SA1_CHECK_SETTINGS) || status=1; \
	done; \
	exit $$status
