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

# S-A1's sign-off configuration names its two spare flops by hand, in the [frozen] except list and in
# the staging bit's crossing. They must be the flops of the ECO's map, which a new plan may change.
SA1_NAMES = python3 tests/eco/sa1_names.py
SA1_NAMES_CONFIG := signoff/morlaix_sa1.toml
SA1_NAMES_BUILD ?= build/sa1_names

.PHONY: sa1-names sa1-names-selftest

sa1-names: tests/eco/sa1_names.py
	$(SA1_NAMES) --config $(SA1_NAMES_CONFIG) --map $(SA1_CHECK_MAP)

# $(call sa1_names_expect,CASE,STATUS,PATTERN,CONFIG,MAP): the compare must end with STATUS, its last
# line matching PATTERN
define sa1_names_expect
$(SA1_NAMES) --config $(4) --map $(5) > $(SA1_NAMES_BUILD)/$(1).log 2>&1; got=$$?; \
	last=$$(tail -n 1 $(SA1_NAMES_BUILD)/$(1).log); grep DIFFERS $(SA1_NAMES_BUILD)/$(1).log; \
	if [ $$got = $(2) ] && echo "$$last" | grep -Eq '$(3)'; then \
	    echo "sa1-names-selftest: $(1) ends with $$got as expected: $$last"; \
	else echo "sa1-names-selftest: $(1) ends with $$got, not $(2) with '$(3)': $$last"; status=1; fi;
endef

# One flop renamed in a copy of the except list and of the crossing, the map's two flops swapped, no
# map and a map line cut short must each fail; the real files must pass.
sa1-names-selftest: tests/eco/sa1_names.py $(SA1_NAMES_CONFIG)
	rm -rf $(SA1_NAMES_BUILD)
	mkdir -p $(SA1_NAMES_BUILD)
	@test -f $(SA1_CHECK_MAP) || { echo "sa1-names-selftest: no map $(SA1_CHECK_MAP)"; exit 1; }
	sed -E 's/^except = \["spare_g[0-9]+_flop"/except = ["spare_g99_flop"/' $(SA1_NAMES_CONFIG) > $(SA1_NAMES_BUILD)/except_renamed.toml
	sed -E '/^from = /s/"spare_g[0-9]+_flop"/"spare_g99_flop"/' $(SA1_NAMES_CONFIG) \
	    > $(SA1_NAMES_BUILD)/crossing_renamed.toml
	awk -F '\t' -v OFS='\t' '/^#/ || !NF { print; next } { register[++n] = $$1; instance[n] = $$2 } \
	    END { for (k = 1; k <= n; k++) print register[k], instance[n + 1 - k] }' $(SA1_CHECK_MAP) > $(SA1_NAMES_BUILD)/swapped.tsv
	sed -E '0,/\tspare_g[0-9]+_flop$$/s/\tspare_g[0-9]+_flop$$//' $(SA1_CHECK_MAP) > $(SA1_NAMES_BUILD)/cut.tsv
	@for copy in except_renamed.toml:$(SA1_NAMES_CONFIG) crossing_renamed.toml:$(SA1_NAMES_CONFIG) \
	    swapped.tsv:$(SA1_CHECK_MAP) cut.tsv:$(SA1_CHECK_MAP); do \
	    ! cmp -s $(SA1_NAMES_BUILD)/$${copy%%:*} $${copy#*:} || { echo "sa1-names-selftest: $${copy%%:*} was not changed"; exit 1; }; \
	done
	@status=0; \
	$(call sa1_names_expect,real,0,agree$$,$(SA1_NAMES_CONFIG),$(SA1_CHECK_MAP)) \
	$(call sa1_names_expect,except_renamed,1,DIFFER$$,$(SA1_NAMES_BUILD)/except_renamed.toml,$(SA1_CHECK_MAP)) \
	$(call sa1_names_expect,crossing_renamed,1,DIFFER$$,$(SA1_NAMES_BUILD)/crossing_renamed.toml,$(SA1_CHECK_MAP)) \
	$(call sa1_names_expect,map_swapped,1,DIFFER$$,$(SA1_NAMES_CONFIG),$(SA1_NAMES_BUILD)/swapped.tsv) \
	$(call sa1_names_expect,no_map,2,map not read,$(SA1_NAMES_CONFIG),$(SA1_NAMES_BUILD)/none.tsv) \
	$(call sa1_names_expect,map_cut,2,line [0-9]+ not read,$(SA1_NAMES_CONFIG),$(SA1_NAMES_BUILD)/cut.tsv) \
	exit $$status
