# Place and route with laypnr

# Each stage is one session of the router; a Tcl error ends it with status 1
PNR := laypnr -no_init -exit
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -n 1 | tr ' ' '_')

# Options of the router's own, which the flow's scripts pick up from this file
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
