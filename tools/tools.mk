# Tools of the flow and their command lines

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
TCL_SHELL := tclsh

# name of the tool and its version, for the flow's content stamps
SYNTH_VERSION = $(SYNTH_TOOL) --version
PNR_VERSION = $(PNR_TOOL) --version

# $(call synth_run,OUT_DIR[,RTL_DIR]) and $(call pnr_run,SCRIPT)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2)
pnr_run = $(PNR_TOOL) -exit $(1)
