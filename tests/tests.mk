# Own checks: make equivalence, scan-sim, xcheck and targets

include tools/equivalence.mk
include tools/sim.mk

# The placed design by default; make signoff passes the final netlist and DEF.
NETLIST ?= build/flow/5_place/morlaix.v
LAYOUT_DEF ?= build/flow/5_place/morlaix.def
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

.PHONY: equivalence scan-sim xcheck targets

# written beside their databases
build/flow/5_place/morlaix.v build/flow/5_place/morlaix.def build/flow/5_place/place.log: build/flow/5_place/morlaix.odb ;
build/flow/2_floorplan/morlaix.def: build/flow/2_floorplan/morlaix.odb ;

# equivalence of the netlist with the RTL
equivalence: $(NETLIST) $(SYNTH_NETLIST) $(CHECK_RTL) tools/equivalence_job.yml | $(SRAM_VIEWS)/done
	$(call equivalence_check,build/equivalence,$(NETLIST),$(SYNTH_STAGES),morlaix,$(CELL_LIB),$(SRAM_512_LIB),$(SRAM_256_LIB),$(CHECK_RTL))

# scan shift through every chain, with the lengths that stitching reported
scan-sim: $(NETLIST) $(SCAN_REPORT) tests/scan/scan_shift_tb.sv
	mkdir -p build/scan
	sed -nE 's/^scan: chain ([0-9]+), ([0-9]+) flops$$/+length\1=\2/p' $(SCAN_REPORT) > build/scan/lengths.f
	$(call sim_run,scan_shift_tb,tests/scan/scan_shift_tb.sv $(NETLIST) $(SRAM_MODELS),-f build/scan/lengths.f,build/scan/scan_shift.log)

# four-state reset, on the RTL and on the synthesized netlist
xcheck: $(CHECK_RTL) $(SYNTH_NETLIST) tests/xcheck/xcheck_tb.sv
	mkdir -p build/xcheck
	@echo "xcheck: RTL"
	$(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(CHECK_RTL) $(SRAM_MODELS),,build/xcheck/rtl.log)
	@echo "xcheck: $(SYNTH_NETLIST)"
	$(call sim_run,xcheck_tb,tests/xcheck/xcheck_tb.sv $(SYNTH_NETLIST) $(SRAM_MODELS),,build/xcheck/netlist.log)

# targets that sign-off does not judge; a missing report fails
targets: $(FLOORPLAN_DEF) $(LAYOUT_DEF) tests/targets/check_targets.py | $(SRAM_VIEWS)/done
	mkdir -p build/targets
	python3 tests/targets/check_targets.py --floorplan-def $(FLOORPLAN_DEF) --def $(LAYOUT_DEF) \
	    --lef $(CELL_LEF) --lef $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	    --lef $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef > build/targets/targets.txt; \
	status=$$?; cat build/targets/targets.txt; exit $$status
