# Tunduru-L1D repair on the routed database
# flow/stamps.sh clears only the stages from the filler cells on when this file or one of
# flow/route_eco*.tcl changes, so that the detailed route stands.

# Repair ahead of the filler cells
# Hold and slew are repaired once more on extracted wires, because the routed database still misses
# hold and leaves pins over the slew limit. The hook runs as its own make step on 5_2_route.odb, so
# a failed repair never costs the detailed route. Its detailed route used to cost about one more
# detailed route of the die, because the router, reading a routed database back, checked the clock
# tree's non-default spacing against the pins of the cells on each clock net and started from about
# 3,100 violations along them (route-10); flow/route_eco.tcl now takes the rules off first.
# ROUTE_ECO=0 leaves the stage out.
ROUTE_ECO ?= 1
ifeq ($(ROUTE_ECO),1)
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
endif
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 8
# Setup slack that the threshold-voltage repair leaves at SS for the nets that slew and hold repair
# change after it, which are timed without wire until routed
export ECO_SETUP_MARGIN = 10
# Flavour that every clock buffer starts from in the balance by threshold voltage
export ECO_CLOCK_START_FLAVOR = R
