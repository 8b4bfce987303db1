# Spare cells in our own checks: make spare-checks-selftest

# The layouts are not prerequisites, so that the self-test never starts the flow. A missing one
# fails the self-test.
SPARES_ODB ?= build/flow/5_spares/morlaix.odb
SPARES_ROUTED_ODB ?= build/flow/7_route/morlaix.odb
SPARES_SELFTEST ?= build/spares_selftest
# The sink rule does not depend on the corner. At ff the check's other limits are the farthest off,
# and the typical corner's pin slew limit does not apply.
SPARES_CORNER := ff_n40C_1v95

.PHONY: spare-checks-selftest

# $(call spare_script,NAME,SCRIPT,VARIABLE VALUE ...): a script in the self-test's folder that sets
# the variables and then sources SCRIPT
spare_script = printf 'set %s %s\n' $(3) > $(SPARES_SELFTEST)/$(1).tcl && echo 'source $(2)' >> $(SPARES_SELFTEST)/$(1).tcl

# $(call spare_expect,pass or fail,CASE,COMMAND): a failure counts only when its log names the spare
# in $$spare, which the case wired up
define spare_expect
if ( $(3) ) > $(SPARES_SELFTEST)/$(2).log 2>&1; then got=pass; \
	elif grep -q "$$spare" $(SPARES_SELFTEST)/$(2).log; then got=fail; else got="fail, not on $$spare"; fi; \
	echo "spare-checks-selftest: $(2): $$got, expected $(1)"; [ "$$got" = $(1) ] || status=1;
endef

# the cases of each layout: one spare flop with its scan enable or clock on the nearest register's net
define spare_cases
	$(call spare_script,$(1)_cases,tests/spares/make_cases.tcl,stage_input $(2) case_folder $(SPARES_SELFTEST)/$(1) case_format $(3))
	$(call pnr_run,$(SPARES_SELFTEST)/$(1)_cases.tcl) > $(SPARES_SELFTEST)/$(1)_cases.log 2>&1 || \
	    { tail -5 $(SPARES_SELFTEST)/$(1)_cases.log; exit 1; }
	grep "^spare cases:" $(SPARES_SELFTEST)/$(1)_cases.log
endef

SPARES_SCAN = python3 tests/eco/scan_chains.py --log $(SPARES_SELFTEST)/eco/scan/good.log \
    --base-def $(SPARES_SELFTEST)/eco/scan/base.def --lef $(CELL_LEF) --plusargs $(SPARES_SELFTEST)/scan/traced.f \
    --netlist $(SPARES_SELFTEST)/scan

# Each check that leaves spares out passes the layout with its spares and fails on a copy in which
# one spare flop has a live input. The B ECO's choice of scan enable passes on a small layout, and
# fails there once the spare rule is taken out of it.
spare-checks-selftest: flow/spare_rule.tcl flow/ci_gates.tcl flow/check_floorplan.tcl flow/clock_check.tcl flow/eco.tcl \
    tests/eco/scan_chains.py tests/eco/layout_files.py tests/eco/make_cases.py tests/spares/make_cases.py \
    tests/spares/make_cases.tcl tests/spares/nearest_register.tcl | $(SRAM_VIEWS)/done
	rm -rf $(SPARES_SELFTEST)
	mkdir -p $(SPARES_SELFTEST)
	python3 tests/eco/make_cases.py $(SPARES_SELFTEST)/eco
	python3 tests/spares/make_cases.py $(SPARES_SELFTEST)
	$(call spare_cases,placed,$(SPARES_ODB),odb)
	$(call spare_cases,routed,$(SPARES_ROUTED_ODB),def)
	@status=0; spare=$$(cat $(SPARES_SELFTEST)/placed/spare); \
	for case in good live_enable clocked; do \
	    layout=$(SPARES_SELFTEST)/placed/$$case.odb; expected=fail; \
	    [ $$case = good ] && { layout=$(SPARES_ODB); expected=pass; }; \
	    $(call spare_script,check_floorplan_$$case,flow/check_floorplan.tcl,stage_input $$layout); \
	    $(call spare_expect,$$expected,check_floorplan_$$case,$(call pnr_run,$(SPARES_SELFTEST)/check_floorplan_$$case.tcl)) \
	    [ $$case = clocked ] && continue; \
	    $(call spare_script,ci_gates_$$case,flow/ci_gates.tcl,stage_input $$layout); \
	    $(call spare_expect,$$expected,ci_gates_$$case,$(call pnr_run,$(SPARES_SELFTEST)/ci_gates_$$case.tcl)) \
	done; \
	spare=$$(cat $(SPARES_SELFTEST)/routed/spare); \
	for case in good live_enable; do \
	    layout=$(SPARES_SELFTEST)/routed/$$case.def; expected=fail; \
	    [ $$case = good ] && { layout=$(SPARES_ROUTED_ODB:.odb=.def); expected=pass; }; \
	    $(call spare_script,clock_check_$$case,flow/clock_check.tcl,layout_def $$layout reports $(SPARES_SELFTEST)/clocks_$$case); \
	    $(call spare_expect,$$expected,clock_check_$$case,CLOCK_CORNER=$(SPARES_CORNER) $(OPENROAD) -exit $(SPARES_SELFTEST)/clock_check_$$case.tcl) \
	done; \
	spare=spare_g01_flop; \
	for case in good live_enable live_clock; do \
	    expected=fail; [ $$case = good ] && expected=pass; \
	    $(call spare_expect,$$expected,scan_chains_$$case,$(SPARES_SCAN)/$$case.v) \
	done; \
	for case in good:1:scan_en:pass good:0:scan_en:fail live_spare:1:scan_en_local:pass; do \
	    set -- $$(echo $$case | tr : ' '); layout=$$1; rule=$$2; enable=$$3; expected=$$4; \
	    name=eco_nearest_$${layout}_rule$$rule; \
	    $(call spare_script,$$name,tests/spares/nearest_register.tcl,case_def $(SPARES_SELFTEST)/nearest/$$layout.def case_rule $$rule case_enable $$enable); \
	    $(call spare_expect,$$expected,$$name,$(call pnr_run,$(SPARES_SELFTEST)/$$name.tcl)) \
	done; \
	exit $$status

# Spare reach: make spare-reach, spare-reach-selftest
# Each register's distance to the nearest spare group, centre to centre (tests/spares/spare_reach.py),
# with a report and every distance in SPARE_REACH_OUT for each level. The base and the B and C
# steppings are reported; S is held to SPARE_REACH_LIMIT. The layouts are not prerequisites, so that
# neither target starts a flow or an ECO; a missing one fails.
SPARE_REACH_LIMIT := 300
SPARE_REACH_BASE_DEF ?= build/flow/8_final/morlaix.def
SPARE_REACH_B_DEF ?= build/eco/morlaix.def
SPARE_REACH_C_DEF ?= build/eco_c/morlaix.def
SPARE_REACH_S_DEF ?= build/flow_s/8_final/morlaix.def
SPARE_REACH_SA1_DEF ?= build/eco_sa1/morlaix.def
SPARE_REACH_OUT ?= build/spare_reach
SPARE_REACH_SELFTEST ?= $(SPARE_REACH_OUT)/selftest
SPARE_REACH = python3 tests/spares/spare_reach.py --lef $(CELL_LEF) \
    --lef $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: spare-reach spare-reach-selftest

# $(call spare_reach_level,LEVEL,DEF,LIMIT or nothing): SPARE_REACH_OUT/LEVEL.txt and LEVEL.tsv
define spare_reach_level
rm -f $(SPARE_REACH_OUT)/$(1).txt $(SPARE_REACH_OUT)/$(1).tsv; \
	if [ ! -f $(2) ]; then echo "spare reach: FAIL: no layout $(2)" > $(SPARE_REACH_OUT)/$(1).txt; got=fail; \
	elif $(SPARE_REACH) --def $(2) $(if $(3),--limit $(3)) --tsv $(SPARE_REACH_OUT)/$(1).tsv \
	    > $(SPARE_REACH_OUT)/$(1).txt 2>&1; then got=pass; else got=fail; fi; \
	echo "== spare-reach: $(1)$(if $(3), (limit $(3) um))"; cat $(SPARE_REACH_OUT)/$(1).txt; \
	summary="$$summary $(1):$$got"; [ $$got = pass ] || status=1;
endef

spare-reach: tests/spares/spare_reach.py | $(SRAM_VIEWS)/done
	mkdir -p $(SPARE_REACH_OUT)
	@status=0; summary=; \
	$(call spare_reach_level,base,$(SPARE_REACH_BASE_DEF),) \
	$(call spare_reach_level,b,$(SPARE_REACH_B_DEF),) \
	$(call spare_reach_level,c,$(SPARE_REACH_C_DEF),) \
	$(call spare_reach_level,s,$(SPARE_REACH_S_DEF),$(SPARE_REACH_LIMIT)) \
	$(call spare_reach_level,sa1,$(SPARE_REACH_SA1_DEF),$(SPARE_REACH_LIMIT)) \
	echo "spare-reach:$$summary"; exit $$status

# The base's layout held to SPARE_REACH_LIMIT must fail, and only as a layout with registers out of
# reach fails: exit status 1, naming a register of the layout beyond the limit. As controls, the same
# layout passes a limit wider than the die; a small layout of known distances fails at 300 um on its
# three registers beyond (301 and 400 um flops, a 320 um latch) and names the 400 um one, with flops
# at 250, 299 and 10 um of the nearest of two groups (one of three cells, whose centre is not their
# mean, and one of a tie alone) and a clock gate, a scan clock gate and a delay cell far off that do
# not count; and an empty layout, one that declares more components than it has, one without spare
# groups and one without registers fail as unreadable (exit status 2).
SPARE_REACH_WIDE := 10000
spare_reach_comma := ,
SPARE_REACH_KNOWN := spare_g01_tie:sky130_fd_sc_hd__conb_1:104000:100000:N \
    spare_g01_inv_1:sky130_fd_sc_hd__inv_2:90000:97280:FS spare_g01_inv_2:sky130_fd_sc_hd__inv_2:110000:102720:N \
    spare_g02_tie:sky130_fd_sc_hd__conb_1:1000000:100000:N \
    reach_250:sky130_fd_sc_hd__sdfxtp_1:95860:350000:N reach_400:sky130_fd_sc_hd__sdfxtp_1:95860:500000:N \
    reach_299:sky130_fd_sc_hd__sdfxtp_1:394860:100000:N reach_301:sky130_fd_sc_hd__sdfxtp_1:396860:100000:FS \
    reach_10:sky130_fd_sc_hd__sdfxtp_1:1005860:100000:N latch_320:sky130_fd_sc_hd__dlxtp_1:1317930:100000:N \
    gate_far:sky130_fd_sc_hd__dlclkp_1:3000000:100000:N scan_gate_far:sky130_fd_sc_hd__sdlclkp_1:2900000:100000:N \
    delay_far:sky130_fd_sc_hd__dlygate4sd3_1:2800000:100000:N
SPARE_REACH_KNOWN_FAILURE := ^spare reach: FAIL: 3 of 6 registers beyond 300 um$(spare_reach_comma) farthest reach_400 at 400.0 um$$

# $(call spare_reach_tiny,CASE,NAME:MASTER:X:Y:ORIENTATION ...): a DEF of those components alone
spare_reach_tiny = printf 'VERSION 5.8 ;\nDESIGN morlaix ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS %s ;\n%s\nEND COMPONENTS\nEND DESIGN\n' \
    $(words $(2)) "$$(printf '    - %s %s + PLACED ( %s %s ) %s ;\n' $(subst :, ,$(2)))" > $(SPARE_REACH_SELFTEST)/$(1).def

# $(call spare_reach_expect,CASE,DEF,LIMIT or nothing,expected exit status,what the log must say if any)
define spare_reach_expect
$(SPARE_REACH) --def $(2) $(if $(3),--limit $(3)) > $(SPARE_REACH_SELFTEST)/$(1).log 2>&1; got=$$?; \
	$(if $(5),grep -q "$(5)" $(SPARE_REACH_SELFTEST)/$(1).log || got="$$got without \"$(5)\"";) \
	echo "spare-reach-selftest: $(1): exit status $$got, expected $(4)"; [ "$$got" = $(4) ] || status=1;
endef

spare-reach-selftest: tests/spares/spare_reach.py | $(SRAM_VIEWS)/done
	rm -rf $(SPARE_REACH_SELFTEST)
	mkdir -p $(SPARE_REACH_SELFTEST)
	@test -f $(SPARE_REACH_BASE_DEF) || { echo "spare-reach-selftest: no layout $(SPARE_REACH_BASE_DEF)"; exit 1; }
	: > $(SPARE_REACH_SELFTEST)/empty.def
	$(call spare_reach_tiny,known,$(SPARE_REACH_KNOWN))
	sed 's/^COMPONENTS [0-9]* ;/COMPONENTS 99 ;/' $(SPARE_REACH_SELFTEST)/known.def > $(SPARE_REACH_SELFTEST)/miscounted.def
	$(call spare_reach_tiny,no_groups,$(filter-out spare_%,$(SPARE_REACH_KNOWN)))
	$(call spare_reach_tiny,no_registers,$(filter spare_%,$(SPARE_REACH_KNOWN)) spare_g01_flop:sky130_fd_sc_hd__sdfxtp_1:110000:100000:N)
	@status=0; \
	$(call spare_reach_expect,base_limit,$(SPARE_REACH_BASE_DEF),$(SPARE_REACH_LIMIT),1,) \
	log=$(SPARE_REACH_SELFTEST)/base_limit.log; \
	far=$$(sed -n 's/^spare reach: FAIL: [0-9]* of [0-9]* registers beyond .* um, farthest \([^ ]*\) at \([0-9.]*\) um$$/\1 \2/p' $$log); \
	set -- $$far; \
	if [ $$# != 2 ]; then echo "spare-reach-selftest: base_limit: no farthest register named"; status=1; \
	elif ! awk -v d=$$2 -v limit=$(SPARE_REACH_LIMIT) 'BEGIN { exit !(d > limit) }'; then \
	    echo "spare-reach-selftest: base_limit: the farthest, $$1, at $$2 um, is within $(SPARE_REACH_LIMIT) um"; status=1; \
	elif case $$1 in spare_*) true;; *) false;; esac || ! grep -F -- "- $$1 " $(SPARE_REACH_BASE_DEF) | \
	    grep -Eq -- "^ *- [^ ]+ sky130_fd_sc_hd__(s?e?df|dl[xr])"; then \
	    echo "spare-reach-selftest: base_limit: $$1 is not a register of $(SPARE_REACH_BASE_DEF)"; status=1; \
	else echo "spare-reach-selftest: base_limit: names $$1, a register of the layout, $$2 um from the nearest group"; fi; \
	$(call spare_reach_expect,base_wide,$(SPARE_REACH_BASE_DEF),$(SPARE_REACH_WIDE),0,) \
	$(call spare_reach_expect,known,$(SPARE_REACH_SELFTEST)/known.def,300,1,$(SPARE_REACH_KNOWN_FAILURE)) \
	$(call spare_reach_expect,empty,$(SPARE_REACH_SELFTEST)/empty.def,$(SPARE_REACH_LIMIT),2,no complete COMPONENTS) \
	$(call spare_reach_expect,miscounted,$(SPARE_REACH_SELFTEST)/miscounted.def,$(SPARE_REACH_LIMIT),2,components read) \
	$(call spare_reach_expect,no_groups,$(SPARE_REACH_SELFTEST)/no_groups.def,$(SPARE_REACH_LIMIT),2,no spare groups) \
	$(call spare_reach_expect,no_registers,$(SPARE_REACH_SELFTEST)/no_registers.def,$(SPARE_REACH_LIMIT),2,no registers) \
	exit $$status
