# Release 1.2 rebuilt from its commit, and today's layouts compared with it: make release-build,
# release-compare, release-compare-selftest

RELEASE_COMMIT := 0579508
RELEASE_BUILD := build/release12
RELEASE_SOURCE := $(RELEASE_BUILD)/source
RELEASE_COMPARE := $(RELEASE_BUILD)/compare
RELEASE_TOP := morlaix
RELEASE_LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

# Each level is named by the path of its DEF and GDS without the extension.
RELEASE_LEVELS := base b c
RELEASE_base := $(RELEASE_SOURCE)/build/flow/8_final/$(RELEASE_TOP)
RELEASE_b := $(RELEASE_SOURCE)/build/eco/$(RELEASE_TOP)
RELEASE_c := $(RELEASE_SOURCE)/build/eco_c/$(RELEASE_TOP)
RELEASE_CURRENT_base ?= build/flow/8_final/$(RELEASE_TOP)
RELEASE_CURRENT_b ?= build/eco/$(RELEASE_TOP)
RELEASE_CURRENT_c ?= build/eco_c/$(RELEASE_TOP)
RELEASE_LAYOUTS := $(foreach level,$(RELEASE_LEVELS),$(RELEASE_$(level)).def $(RELEASE_$(level)).gds)

.PHONY: release-build release-compare release-compare-selftest

# release layouts
release-build: $(RELEASE_LAYOUTS)

# The tree is unpacked beside its place and moved in whole, so that a failed unpack is never taken
# for the release.
$(RELEASE_SOURCE)/Makefile:
	rm -rf $(RELEASE_SOURCE) $(RELEASE_SOURCE).new $(RELEASE_BUILD)/source.tar
	mkdir -p $(RELEASE_SOURCE).new/build
	git archive --format=tar --output=$(RELEASE_BUILD)/source.tar $(RELEASE_COMMIT)
	tar -x -f $(RELEASE_BUILD)/source.tar -C $(RELEASE_SOURCE).new
	git rev-parse $(RELEASE_COMMIT) > $(RELEASE_BUILD)/commit
	mv $(RELEASE_SOURCE).new $(RELEASE_SOURCE)

# The release is built by a make of its own with a cleared environment, so that no variable given
# to this make (FLOW_LEVEL, say) and nothing it exports reaches the old tree. The kit, the flow
# scripts and Python are handed over by name.
RELEASE_ENVIRONMENT = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 \
    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)

$(RELEASE_LAYOUTS) &: | $(RELEASE_SOURCE)/Makefile
	@test -d "$(PDK_ROOT)" && test -d "$(FLOW_HOME)" || { echo "release-build: PDK_ROOT and FLOW_HOME must name the kit and the flow scripts"; exit 1; }
	@echo "release-build: make gds eco eco-c in $(RELEASE_SOURCE), log in $(RELEASE_BUILD)/build.log"
	$(RELEASE_ENVIRONMENT) make -C $(RELEASE_SOURCE) gds eco eco-c > $(RELEASE_BUILD)/build.log 2>&1 || \
	    { tail -30 $(RELEASE_BUILD)/build.log; exit 1; }
	@ls -l $(RELEASE_LAYOUTS)

# Comparison of each level with the release. Neither layout is a prerequisite, so that a comparison
# never starts a flow run: today's come from make gds eco eco-c, the release's from make
# release-build, and a missing file fails the level. The levels run side by side.
RELEASE_CHECK = PYTHON_EXE=$(PYTHON_EXE) bash tests/release/compare_level.sh

# $(call release_compare,FOLDER,LEVELS)
release_compare = rm -rf $(1); mkdir -p $(1) || exit 1; status=0; pids=""; \
    $(foreach level,$(2),$(RELEASE_CHECK) $(level) $(RELEASE_CURRENT_$(level)) $(RELEASE_$(level)) \
        $(RELEASE_TOP) $(RELEASE_LAYER_MAP) $(1)/$(level).txt & pids="$$pids $$!";) \
    for pid in $$pids; do wait $$pid || status=1; done; \
    for level in $(2); do tail -n 1 $(1)/$$level.txt || status=1; done; \
    exit $$status

release-compare: tests/release/compare_level.sh tests/release/layer_xor.py
	@$(call release_compare,$(RELEASE_COMPARE),$(RELEASE_LEVELS))

# The base's layout given as today's B stepping, and a C stepping that does not exist: the comparison
# must fail, on both files of B and on the missing files of C.
RELEASE_SELFTEST := $(RELEASE_BUILD)/selftest
release-compare-selftest: RELEASE_CURRENT_b = $(RELEASE_CURRENT_base)
release-compare-selftest: RELEASE_CURRENT_c = $(RELEASE_SELFTEST)/none/$(RELEASE_TOP)
release-compare-selftest: tests/release/compare_level.sh tests/release/layer_xor.py
	@if ( $(call release_compare,$(RELEASE_SELFTEST),b c) ); then \
	    echo "release-compare-selftest: the comparison passed the base as the B stepping"; exit 1; fi
	@grep -qx "b: DEF differs, GDS differs on [1-9][0-9]* of [0-9]* layers" $(RELEASE_SELFTEST)/b.txt && \
	grep -qx "c: missing $(RELEASE_SELFTEST)/none/$(RELEASE_TOP).def $(RELEASE_SELFTEST)/none/$(RELEASE_TOP).gds" $(RELEASE_SELFTEST)/c.txt || \
	    { echo "release-compare-selftest: not the expected failure"; exit 1; }
	@echo "release-compare-selftest: fails on B's DEF and masks and on C's missing files, as expected"
