Run route-11: ``make signoff`` with the repair on the routed database
====================================================================

Route-11 is the first whole run with the repair on the routed database (flow/route_eco.tcl) inside ``make signoff``, at commit dccba96. That commit makes two changes to route-10's flow (a3be89a), both in the repair stage's own files: the stage takes the clock tree's non-default rules off before its detailed route, and ``ROUTE_ECO`` now defaults to 1. The design, constraints and every stage before the repair are route-10's.

The run was made on a new machine (15 cores, 47 GB), whose build folder was empty at the start of the session. Synthesis, floorplan, placement and the tree were built with ``make cts NUM_CORES=14`` and global route with ``make do-grt NUM_CORES=14`` from content equal to dccba96's (the commit came in between and changed only the repair stage's files, which those stages do not read and which have a stamp of their own); ``make signoff`` at dccba96 then went on from global route, on 14 threads, in the same build folder. It is not a run from a fresh clone. A fresh-clone ``make signoff`` of dccba96 with an empty HOME was started after it (run route-11c) and was stopped in its detailed route when the slew fault below was found. Figures are OpenROAD's own at the stage named unless a line names the ``signoff`` command. Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

Why the repair's route was slow
-------------------------------

On route-10's untouched routed database the router's first pass left 3,115 violations, 2,960 of them on clock nets (record "Detailed route time on route-10's database", run r1). The same happens on the platform's gcd example: its router's first pass on its own untouched routed database (5_2_route.odb, 4 threads) leaves 4 metal spacing violations on M1, all on ``clknet_0_clk``, one of the two nets to which the tree builder gave its non-default rule ``CTS_NDR_0`` (double spacing: 36 nm on M1 to M3 against 18 nm), two of them against the pins of the clock buffer that the net drives. With the rule taken off both nets before the route, the first pass leaves 0 and the route ends after it, in 7 s against 19 s and three passes with the rule. The router therefore checks a rule's doubled spacing between a clock net and the pins of the cells on it when it reads the routed database back, which it did not do when it routed the net.

On this block the tree builder makes one rule for each tree (185 rules) and gives one to 559 of the 2,032 clock nets after the tree step: 446 nets between tree cells and 113 that reach register or macro clock pins (540 pins). 112 of those 113 are leaf nets that flow/clock_leaves.tcl splits off a ruled net with ``insert_buffer``, which gives the new net its parent's rule; the other is one of the tree builder's own nets. The repair stage now takes every rule off before its detailed route, after the changed nets have lost their wires, and stops if a changed net carries one. The wires of the clock nets keep the spacing they were routed with, because only the changed nets are routed again.

Stages
------

Synthesis, placement, the tree, global route and detailed route gave route-10's figures to the last digit, as the fixed thread count should: global-route wire length 764,493 um, setup and hold -53.8 and -31.8 ps after the incremental route, and detailed route's passes left 22,500, 3,050, 2,057, 39, 11, 11 and 0 violations.

=============================================  ==========================  ==========================
Step (OpenROAD)                                Route-10                    Route-11 (new machine)
=============================================  ==========================  ==========================
Synthesis                                      2 min 34 s                  1 min 9 s
Floorplan and grid                             3 min 4 s                   1 min 17 s
Placement                                      22 min 27 s                 8 min 3 s
Tree step                                      12 min 16 s                 5 min 53 s
Global-route step                              57 min 7 s                  27 min 22 s
Detailed route, first pass                     48 min 47 s                 17 min 38 s
Detailed-route step                            4 h 23 min 39 s             1 h 31 min 13 s
Repair on the routed database                  not run                     19 min 9 s (1,149 s)
Fill, merge and final report                   not recorded                4 min 34 s
=============================================  ==========================  ==========================

The new machine runs each step two to three times faster than route-10's (the first pass took 3 h 54 min of processor time, against 10 h 2 min for the same pass on route-10's machine in run d1), so times of the two runs compare only within a run. The layout's steps took 9,540 s in all; ``make signoff`` from global route took 8,429 s, of which 6,928 s for the layout, 429 s for the views, and 1,501 s for the ``signoff`` command beside the own checks (runs/reports/route-11-steps.txt). Every own check passed.

The repair on the routed database
---------------------------------

=====================================  ===============================================================
Step of the repair (route-11)          Figure
=====================================  ===============================================================
Extraction and timing                  46 s and 23 s; setup -58.5 ps, hold -35.3 ps at SS, hold
                                       -19.7 ps at FF; 93 and 102 slew and capacitance misses
Repair                                 31 s: slew repair 10 buffers in 12 nets, hold repair 19 hold
                                       buffers (206 endpoints found, RSZ-0064), 4 delay cells
Placement and global route             3 s and 3 s; 33 cells added, 2 resized, 67 nets to route again
Rules taken off                        559 clock nets
Pin access                             2 min 32 s
First pass                             7 min 4 s, 193 violations (shorts, end-of-line keep-out and
                                       cut spacing on M2 to M6 along the changed nets, none on M1)
Second to fourth passes                5 min 55 s (4 left), 8 s (1), 10 s (0)
Detailed route                         975 s, 0 violations; 0 unrouted nets, 0 antenna violations
Second extraction and timing           68 s; setup -58.5 ps, hold +11.2 ps at SS, hold -19.7 ps at
                                       FF; 6 and 13 slew and capacitance misses
=====================================  ===============================================================

Against e4 on route-10's database (the same repair without the rules taken off), whose first pass took 62 min and left 3,297 violations and whose second left 3,120, the route now leaves 193 after its first pass and ends clean after its fourth, and the stage takes about 20% of the detailed route's time. The repair itself is e4's: the same 33 cells, 2 resized cells and 67 nets, and the fill data inputs that keep their FF hold misses have 52 to 90 ps of setup slack at SS (the 100 endpoints that the stage reads in each round), under the 100 ps that the stage keeps before it puts a delay cell in front of a pin.

Sign-off
--------

SIGNOFF OPEN: 25 groups pass, and slack, clocks and electrical miss and are listed in ``signoff/pending`` (runs/reports/route-11-signoff.txt). The repair moved the hold misses at SS and TT and most slew misses to met; it did not touch setup or the clock tree.

=====================================  =================================  =================================
Figure (``signoff`` command)           Route-10 (a3be89a)                 Route-11 (dccba96)
=====================================  =================================  =================================
Setup func SS / TT / FF                -58.5 / +83.8 / +133.2 ps          -58.5 / +83.9 / +133.2 ps
Setup endpoints missing at SS          55                                 51
Hold SS / TT / FF                      -35.6 / -13.2 / -19.7 ps           +11.9 / +4.3 / -19.5 ps
Hold endpoints missing at FF           155                                150
Shift setup at SS / TT / FF            +5.55 / +5.71 / +5.77 ns           +5.55 / +5.71 / +5.77 ns
Port registers from the mean, SS       95.2 ps, 149 of 5,039 beyond       93.5 ps, 131 beyond
Port registers from the mean, TT / FF  80.1 ps (122) / 71.3 ps (118)      78.7 ps (112) / 70.1 ps (106)
Clock pin slew at TT                   31.8 ps                            31.8 ps
Pins over 320 ps of slew, SS/TT/FF     93 / 66 / 102                      6 / 8 / 13
Worst slew, SS                         404.4 ps (``_49651_/A1``)          512.9 ps (``u_l2q.slot_data_q[0]``
                                                                          and ``[1][11]`` D pins)
Standard-cell power, TT idle /         1.782 / 11.161 / 30.766 mW         1.782 / 11.159 / 30.759 mW
quarter / full                         (5.8%, 36.3%)                      (5.8%, 36.3%)
Workload power (sign-off, TT)          134.2 mW, 103.3 of it macros       134.2 mW, 103.3 of it macros
IR drop VSS / VDD                      2.06% / 1.57%                      2.06% (14.4 mV) / 1.57% (11 mV)
Synthesized cells                      42,798                             42,798
Routed wire length (sign-off)          657,055 um                         657,026 um
Routing, DRC, LVS                      clean                              clean
Equivalence, RTL match, gate level     pass                               pass (24 runs)
=====================================  =================================  =================================

Full load is the RTL's and unchanged (0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores, ``workload`` runs of release 1.0); the power check's full-load window on route-11's routed netlist took 0.9330 of 0.9373 offered at 25% stores. Power at SS and FF and every macro figure are in runs/reports/route-11-power.txt.

Misses left
-----------

- Setup at SS, -58.5 ps on 51 endpoints, worst ``u_tagpipe.cam_line_low[28]`` into ``u_tagpipe.d_slot``: route-10's path and cause (97.9 ps of clock skew between two gated branches of the tag stage). The repair leaves setup alone.
- Hold at FF, -19.5 ps on 150 endpoints, all ``l2fill_data`` inputs into the fill unit's data register, input registers clocked late against the reference register. Hold repair gave up on them (RSZ-0064), and the stage's delay cells need 100 ps of setup slack at SS, which they do not have.
- Port-register window at every corner (93.5, 78.7 and 70.1 ps against 47.15 ps), worst ``u_ret.rsp_data[276]``, as in route-10.
- Slew: 6 pins at SS, 8 at TT and 13 at FF. The worst, 512.9 ps at SS on the D pins of ``u_l2q.slot_data_q[0][11]`` and ``[1][11]``, is new: both hang on the net of ``wire22992``, a cell that the repair stage added (it is in neither 5_1_grt.odb nor 5_2_route.odb) and that ends as an ``HB1xp67`` delay cell, the weakest drive of the kit's buffers. Read after the run: the filler step that sources the repair does not apply the flow's list of cells not to use, so slew repair took HB1xp67 delay cells as wire buffers (``wire22992`` to ``wire22999``, R, L and SL flavours); cb910d8 applies the list, and run route-12 repeats the repair with it (record "Run route-12"). The repair's own estimate did not see the miss (6 slew and capacitance misses at SS, with other pins). The others at TT and FF are the far loads of the clock net ``clknet_2_3_0__37502_`` (a BUFx24 with 13 loads), worst ``clkleaf_515224/A`` at 362.4 ps at FF, which route-10 also had.

Trials beside the run
---------------------

These ran on this machine beside route-11's later steps and the fresh-clone run, change nothing in the flow, and have no sign-off figure.

- a1: the router's first pass (``detailed_route -droute_end_iter 0``, 12 threads) on route-11's global-route database with the rule taken off all 559 clock nets. It left 19,337 violations against 22,500 with the rules (14% fewer; metal spacing on M3 909 against 1,487, shorts on M6 141 against 336) and took 1 h 30 min of processor time against 3 h 54 min, 9 min 40 s with the fresh-clone run's global route beside it. The rules therefore cost the router more than half of its first pass's work. Whether the later passes shrink as well, and what the clock nets lose in timing and slew at default spacing, was not run.
- n1: the tree step and global route again on route-11's placed database, with the rule taken off the 112 leaf nets at the end of the leaf step (2 threads). Global route gave 766,634 um of wire (764,493 with the rules) and setup and hold of -106.5 and -49.5 ps after its repair and incremental route (route-11: -53.8 and -31.8 ps), because the leaves' global routes and the repair that follows them changed. The trial shows that the leaf rules are not free to remove before global route; its detailed route was not run.

What follows
------------

- The repair stage now runs inside ``make signoff`` and routes clean in 16 minutes on this machine; it mends hold at SS and TT and 87 of the 93 slew misses at SS, and adds one slew miss of its own (``wire22992``), which route-12 removes.
- The misses left are those of route-10, each after three attempts (record "Run route-10"), and the new slew pin.
- Taking the rules off the clock nets before the first detailed route (a1) would more than halve the router's first pass; it needs a whole run to judge slack and slew, and was not put in the flow.
