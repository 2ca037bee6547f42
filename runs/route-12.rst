Run route-12: the repair with the flow's dont-use list
======================================================

Route-12 is ``make signoff`` at commit cb910d8 in route-11's build folder. Cb910d8 changes one thing against dccba96: the repair on the routed database (flow/route_eco.tcl) applies the flow's list of cells not to use (``DONT_USE_CELLS``) before its slew repair. The filler step that sources the repair does not apply the list, so in route-11 slew repair had put HB1xp67 delay cells in as wire buffers (``wire22992`` to ``wire22999``, in the R, L and SL flavours), and one of them left 512.9 ps of slew on two D pins of ``u_l2q.slot_data_q`` (record "Run route-11"). The stage stamps cleared the filler step and everything after it, so route-12 starts from route-11's detailed route (its 5_2_route.odb, built at dccba96 and unchanged by cb910d8). Like route-11 it is not a fresh-clone run. Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

The repair
----------

=====================================  ===============================================================
Step of the repair                     Route-12 (route-11 in brackets)
=====================================  ===============================================================
Extraction and timing                  43 s and 20 s; setup -58.5 ps, hold -35.3 ps at SS, hold
                                       -19.7 ps at FF; 93 and 102 slew and capacitance misses
Repair                                 27 s: slew repair 9 buffers in 11 nets (10 in 12), hold repair
                                       20 hold buffers (19), 2 delay cells (4)
Placement and global route             2 s and 3 s; 31 cells added (33), 2 resized, 65 nets (67)
Detailed route                         825 s (975 s): 201, 5, 2 and 0 violations after its passes
Second extraction and timing           61 s; setup -58.5 ps, hold +11.2 ps at SS, hold -19.7 ps
                                       at FF; 3 and 13 slew and capacitance misses (6 and 13)
Stage                                  981 s (1,149 s)
=====================================  ===============================================================

``make signoff`` then took 2,647 s: 1,264 s for the rest of the layout (the repair, fill and final report) and the views, own checks and sign-off (1,383 s) beside each other (runs/reports/route-12-steps.txt). Every own check passed.

Sign-off
--------

SIGNOFF OPEN: 25 groups pass, and slack, clocks and electrical miss and are listed in ``signoff/pending`` (runs/reports/route-12-signoff.txt).

=====================================  =================================  =================================
Figure (``signoff`` command)           Route-11 (dccba96)                 Route-12 (cb910d8)
=====================================  =================================  =================================
Setup func SS / TT / FF                -58.5 / +83.9 / +133.2 ps          -58.5 / +82.9 / +133.2 ps
Setup endpoints missing at SS          51                                 49
Hold SS / TT / FF                      +11.9 / +4.3 / -19.5 ps            +12.4 / +3.3 / -19.5 ps
Hold endpoints missing at FF           150                                150
Shift setup at SS                      +5.55 ns                           +5.55 ns
Port registers from the mean, SS       93.5 ps, 131 of 5,039 beyond       93.5 ps, 131 beyond
Port registers from the mean, TT / FF  78.7 ps (112) / 70.1 ps (106)      78.7 ps (112) / 70.1 ps (106)
Clock pin slew at TT                   31.8 ps                            31.8 ps
Pins over 320 ps of slew, SS/TT/FF     6 / 8 / 13                         3 / 6 / 13
Worst slew                             512.9 ps at SS (``wire22992``)     362.3 ps at FF, 360.5 ps at SS
                                                                          (``clkleaf_515224/A``)
Standard-cell power, TT idle /         1.782 / 11.159 / 30.759 mW         1.782 / 11.159 / 30.760 mW
quarter / full                         (5.8%, 36.3%)                      (5.8%, 36.3%)
Workload power (sign-off, TT)          134.2 mW                           134.2 mW, 103.3 of it macros
IR drop VSS / VDD                      2.06% / 1.57%                      2.06% (14.4 mV) / 1.57% (11 mV)
SLVT share, gated flops                0.6%, 99.5%                        0.6% of 56,002 cells, 99.5%
Routing, DRC, LVS                      clean                              clean
Equivalence, RTL match, gate level     pass                               pass (24 runs)
=====================================  =================================  =================================

The slew miss that the repair made in route-11 is gone. The slew misses left at every corner are the far loads of the clock net ``clknet_2_3_0__37502_`` (a BUFx24 with 13 loads), which route-10 also had; the repair does not touch clock nets. Setup, the FF hold misses and the port-register window are route-10's and route-11's, for the reasons given there.

Not run
-------

A fresh-clone ``make signoff`` of cb910d8. The fresh-clone run of dccba96 (route-11c) was stopped 3,351 s into its layout, in detailed route, when the fault above was found, since its repair would have repeated it. ``signoff run --release``, since the verdict is not SIGNOFF PASS.
