# Tunduru-L1D repair on the routed database
# flow/stamps.sh clears only the stages from the filler cells on when this file or
# flow/route_eco.tcl changes, so that the detailed route stands.

# Repair ahead of the filler cells, with ROUTE_ECO=1
# Hold and slew are repaired once more on extracted wires, because the routed database still misses
# hold by up to 12 ps and leaves scan enable pins over the slew limit. The hook runs as its own make
# step on 5_2_route.odb, so a failed repair never costs the detailed route. It is left out of the
# default flow because its detailed route has not yet been seen to finish clean. On route-6's
# database, with 54 nets to route again, the router's first pass still covered the whole die: it
# took 50 minutes on 5 threads and left 1,133 violations, and the run was stopped in the second.
# A second run on 8 threads, beside other runs, took 37 minutes for the first pass and 32 for the
# second, which left 933, and was stopped in the third. Route-6's whole detailed route took 85
# minutes on 14 threads.
ifeq ($(ROUTE_ECO),1)
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
endif
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 8
