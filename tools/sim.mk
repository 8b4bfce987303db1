# Simulator command lines

SIM_TOOL := poppy
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# $(call sim_run,TOP,FILES,OPTIONS,LOG): four states, the kit's functional cell models with no
# delays, 4 threads; fails unless the run exits 0 and its last summary counts no failure
define sim_run
	$(SIM_TOOL) sim --top $(1) --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps \
	    -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(3) $(2) $(CELL_MODELS) > $(4) 2>&1; \
	status=$$?; grep -v ": warning: " $(4) | tail -25; \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(4)
endef

# $(call sim_exhaustive,TOP,PARAMETERS,FILES,LOG): a bench that tries every input and ends with its own
# "N passed, N failed" line, within 10 minutes; fails unless the run exits 0 and that line counts no
# failure
define sim_exhaustive
	timeout 600 $(SIM_TOOL) sim --top $(1) $(2) --seed 1 $(3) > $(4) 2>&1; \
	status=$$?; tail -2 $(4); \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(4)
endef
