# Tool commands of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck

# synthesis: the script reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_SUMMARY := FLOW-040

# place and route: a stage script, with the thread count pinned
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)
TOOL_HOOKS := tools/hooks

# equivalence of a netlist with the RTL
EQUIV = tools/equiv.sh
