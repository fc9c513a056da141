# Tool calls

THREADS ?= 8
export SYNTH_THREADS = $(THREADS)

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
synth_run = gatesyn tools/synth.tcl

# Layout, which takes OpenROAD's command line and Tcl
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
layout_run = laypnr -threads $(THREADS) -no_init -no_splash -exit

# Routed timing repair, which takes the router's own command
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl
export ROUTED_HOLD_REPAIR_TCL = tools/routed_hold_repair.tcl

# Rule and wiring checks of a routed design, which take the router's own commands
export ROUTE_CHECKS_TCL = tools/route_checks.tcl

# Last step of detailed routing, which takes the router's own command
export ROUTE_FINISH_TCL = tools/route_finish.tcl

# Equivalence of the synthesized netlist with the RTL
equiv_run = tools/equiv.sh
