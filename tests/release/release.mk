# Today's layouts against release 1.10's digests: make release-compare, release-compare-selftest and
# release-digests. Release 1.2 rebuilt from its commit: make release-build

RELEASE_TOP := morlaix
RELEASE_LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
RELEASE_DIGEST = $(PYTHON_EXE) tests/release/layout_digest.py
# Release 1.3's, 1.4's, 1.6's, 1.8's and 1.9's digests stay committed for the record, and no rule reads them.
RELEASE_DIGESTS := tests/release/release110.digests
RELEASE_OUT := build/release110

# each level's DEF and GDS inside a build folder, without the extension
RELEASE_LEVELS := base b c s sa1 f
RELEASE_PATH_base := flow/8_final/$(RELEASE_TOP)
RELEASE_PATH_b := eco/$(RELEASE_TOP)
RELEASE_PATH_c := eco_c/$(RELEASE_TOP)
RELEASE_PATH_s := flow_s/8_final/$(RELEASE_TOP)
RELEASE_PATH_sa1 := eco_sa1/$(RELEASE_TOP)
RELEASE_PATH_f := flow_f/8_final/$(RELEASE_TOP)

.PHONY: release-digests release-compare release-compare-selftest release-build

# $(call release_digest,LEVEL,BUILD,FOLDER): the level's layout in BUILD digested into FOLDER/LEVEL.digests
release_digest = $(RELEASE_DIGEST) digest --level $(1) --layout $(2)/$(RELEASE_PATH_$(1)) --top $(RELEASE_TOP) \
    --out $(3)/$(1).digests

# digest file
# The levels are digested side by side and joined behind a header that names the build's commit.
# The file is replaced only when every level was read.
RELEASE_DIGEST_BUILD ?= build
RELEASE_DIGEST_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)

release-digests: tests/release/layout_digest.py
	@rm -rf $(RELEASE_OUT)/digests; mkdir -p $(RELEASE_OUT)/digests || exit 1; status=0; pids=""; \
	$(foreach level,$(RELEASE_LEVELS),$(call release_digest,$(level),$(RELEASE_DIGEST_BUILD),$(RELEASE_OUT)/digests) \
	    > $(RELEASE_OUT)/digests/$(level).txt 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(RELEASE_LEVELS); do tail -n 1 $(RELEASE_OUT)/digests/$$level.txt || status=1; done; \
	[ $$status = 0 ] || exit 1; \
	$(RELEASE_DIGEST) join --out $(RELEASE_DIGESTS) --commit "$(RELEASE_DIGEST_COMMIT)" \
	    --command "make release-digests RELEASE_DIGEST_BUILD=$(RELEASE_DIGEST_BUILD) RELEASE_DIGEST_COMMIT=$(RELEASE_DIGEST_COMMIT)" \
	    $(foreach level,$(RELEASE_LEVELS),$(RELEASE_OUT)/digests/$(level).digests)

# comparison
# Today's layouts in build/ are digested and compared with the committed digests, the levels side by
# side. No layout is a prerequisite, so that a comparison never starts a flow run, and a missing file
# fails its level.
release-compare: $(RELEASE_DIGESTS) tests/release/layout_digest.py
	@rm -rf $(RELEASE_OUT)/compare; mkdir -p $(RELEASE_OUT)/compare || exit 1; status=0; pids=""; \
	$(foreach level,$(RELEASE_LEVELS),{ $(call release_digest,$(level),build,$(RELEASE_OUT)/compare) && \
	    $(RELEASE_DIGEST) compare --release $(RELEASE_DIGESTS) --level $(level) \
	        --current $(RELEASE_OUT)/compare/$(level).digests --layers $(RELEASE_LAYER_MAP); \
	    } > $(RELEASE_OUT)/compare/$(level).txt 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(RELEASE_LEVELS); do tail -n 1 $(RELEASE_OUT)/compare/$$level.txt || status=1; done; \
	exit $$status

# S's digests against the base's layout, the base against a copy with one met1 shape moved, a GDS cut
# short, no layout, a digest line cut short and a layer left out: each must fail as expected.
release-compare-selftest: $(RELEASE_DIGESTS) tests/release/layout_digest.py tests/release/move_shape.py \
    tests/release/selftest.sh
	@PYTHON_EXE=$(PYTHON_EXE) bash tests/release/selftest.sh $(RELEASE_DIGESTS) build/$(RELEASE_PATH_base) \
	    $(RELEASE_TOP) $(RELEASE_LAYER_MAP) 68/20 $(RELEASE_OUT)/selftest

# release 1.2
# No check reads this rebuild. It is kept so that release 1.2's layouts can be looked at.
RELEASE12_COMMIT := 0579508
RELEASE12_BUILD := build/release12
RELEASE12_SOURCE := $(RELEASE12_BUILD)/source
RELEASE12_LAYOUTS := $(foreach level,base b c,$(RELEASE12_SOURCE)/build/$(RELEASE_PATH_$(level)).def \
    $(RELEASE12_SOURCE)/build/$(RELEASE_PATH_$(level)).gds)

release-build: $(RELEASE12_LAYOUTS)

# The tree is unpacked beside its place and moved in whole, so that a failed unpack is never taken
# for the release.
$(RELEASE12_SOURCE)/Makefile:
	rm -rf $(RELEASE12_SOURCE) $(RELEASE12_SOURCE).new $(RELEASE12_BUILD)/source.tar
	mkdir -p $(RELEASE12_SOURCE).new/build
	git archive --format=tar --output=$(RELEASE12_BUILD)/source.tar $(RELEASE12_COMMIT)
	tar -x -f $(RELEASE12_BUILD)/source.tar -C $(RELEASE12_SOURCE).new
	git rev-parse $(RELEASE12_COMMIT) > $(RELEASE12_BUILD)/commit
	mv $(RELEASE12_SOURCE).new $(RELEASE12_SOURCE)

# The release is built by a make of its own with a cleared environment, so that no variable given
# to this make (FLOW_LEVEL, say) and nothing it exports reaches the old tree. The kit, the flow
# scripts and Python are handed over by name.
RELEASE12_ENVIRONMENT = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 \
    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE)

$(RELEASE12_LAYOUTS) &: | $(RELEASE12_SOURCE)/Makefile
	@test -d "$(PDK_ROOT)" && test -d "$(FLOW_HOME)" || { echo "release-build: PDK_ROOT and FLOW_HOME must name the kit and the flow scripts"; exit 1; }
	@echo "release-build: make gds eco eco-c in $(RELEASE12_SOURCE), log in $(RELEASE12_BUILD)/build.log"
	$(RELEASE12_ENVIRONMENT) make -C $(RELEASE12_SOURCE) gds eco eco-c > $(RELEASE12_BUILD)/build.log 2>&1 || \
	    { tail -30 $(RELEASE12_BUILD)/build.log; exit 1; }
	@ls -l $(RELEASE12_LAYOUTS)
