# make fifo-reset: the table FIFO, port and read under a ring reset alone and a pixel reset alone,
# with the FIFO reset skewed at one flop group at a time

FIFO_RESET_BUILD ?= build/fifo_reset
FIFO_RESET_RTL := rtl/morlaix_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/ring_table_fifo.sv \
    rtl/ring_table_port.sv rtl/ring_handshake.sv rtl/ring_table_read.sv
FIFO_RESET_BENCH := tests/fifo_reset/fifo_reset_case.sv tests/fifo_reset/fifo_reset_tb.sv

.PHONY: fifo-reset

fifo-reset: $(FIFO_RESET_RTL) $(FIFO_RESET_BENCH) tests/fifo_reset/fifo_reset.sdf
	mkdir -p $(FIFO_RESET_BUILD)
	$(call sim_run,fifo_reset_tb,$(FIFO_RESET_RTL) $(FIFO_RESET_BENCH),,$(FIFO_RESET_BUILD)/fifo_reset.log)
