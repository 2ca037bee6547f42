Run route-13: make signoff from a fresh clone
=============================================

Route-13 is ``make signoff`` in a fresh clone of commit 1760bfb, with an empty build folder and an empty HOME, on the machine of runs route-11 and route-12 (15 cores, layout on 14 threads). Commit 1760bfb carries the RTL, constraints and flow of cb910d8; the commits between them change the README and runs/ only. It is the clean-checkout run of record: one ``make signoff`` from committed files with the repair on the routed database in it. Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

Result
------

SIGNOFF OPEN: 24 groups pass, and slack, clocks and electrical miss and are listed in ``signoff/pending`` (runs/reports/route-13-signoff.txt). The lock group is not applicable in the clone, because the locked limits are compared only where the lock folder lies beside the working copy; ``signoff run --only lock`` on the same commit in the project's working copy passed (2 of 2 items). Route-12, run in the working copy, counted it among its 25 passing groups. Every own check passed (runs/reports/route-13-steps.txt).

Route-13 repeats route-12 exactly. The final DEF, with its header lines left out, has the same MD5 sum in both build folders (53e1652f...), the routed layout picture is the same pixel for pixel, and every sign-off figure and every line of the power report but its run times is equal. The layout flow therefore repeats from the committed files on this machine, at 14 threads, from synthesis to the repair on the routed database.

=====================================  ===============================================================
Figure (``signoff`` command)           Route-13 (1760bfb, fresh clone)
=====================================  ===============================================================
Setup func and mbist SS / TT / FF      -58.5 / +82.9 / +133.2 ps; 49 of 27,185 endpoints miss at SS,
                                       worst ``u_tagpipe.cam_line_low[28]`` into ``u_tagpipe.d_slot``
Setup shift SS / TT / FF               +5.55 / +5.70 / +5.77 ns
Hold, every mode, SS / TT / FF         +12.4 / +3.3 / -19.5 ps; 150 endpoints miss at FF, worst
                                       ``l2fill_data[325]`` into ``u_fill.bank_fill_data[325]``
Port registers from the mean (clk)     93.5 ps at SS (131 of 5,039 beyond 47.15 ps), 78.7 ps at TT
                                       (112), 70.1 ps at FF (106), worst ``u_ret.rsp_data[276]``
Port registers from the mean (hclk)    6.0 ps at SS (limit 125 ps)
Clock pin slew at TT                   31.8 ps (limit 60 ps)
Pins over 320 ps of slew, SS/TT/FF     3 / 6 / 13, all far loads of ``clknet_2_3_0__37502_``; worst
                                       ``clkleaf_515224/A`` 360.5 ps at SS, 362.3 ps at FF
Capacitance                            0 pins over at every corner
Workload power (sign-off, TT)          134.2 mW, 103.3 mW of it macros (estimate)
IR drop VSS / VDD                      2.06% (14.4 mV) / 1.57% (11 mV), estimate
Die, core, cell area                   40,157 um2, 38,065 um2, 9,391.3 um2
Wire length                            657,073 um
Routing, DRC, LVS, equivalence,        pass (24 gate-level runs)
RTL match, gate level
=====================================  ===============================================================

The own power report (``make power-report``, runs/reports/route-13-power.txt) gives standard-cell power at TT of 1.782 mW idle, 11.159 mW at quarter load and 30.760 mW at full load, so 5.8% and 36.3% of full load (SS 8.7% and 38.0%, FF 5.8% and 36.4%). The final database holds 64,790 instances, tap and other physical cells included, at 58.0% utilization; synthesis gives 42,798 cells.

The repair on the routed database
---------------------------------

=====================================  ===============================================================
Step of the repair                     Route-13
=====================================  ===============================================================
Timing before                          setup -58.5 ps, hold -35.3 ps at SS; hold -19.7 ps at FF;
                                       93 and 102 slew and capacitance misses
Repair                                 24 s: 9 buffers in 11 nets, 2 resized, 20 hold buffers, 2 delay
                                       cells; 31 cells added; hold repair gave up on the
                                       ``u_fill.bank_fill_data`` inputs (RSZ-0064), whose setup slack
                                       at SS is 67 to 90 ps
Detailed route                         786 s, 65 nets: 201, 5, 2 and 0 violations after its passes
Timing after                           setup -58.5 ps, hold +11.2 ps at SS; hold -19.7 ps at FF;
                                       3 and 13 slew and capacitance misses
Stage                                  931 s
=====================================  ===============================================================

Times
-----

=====================================  ==========
Step                                   Time
=====================================  ==========
Synthesis                              1 min 8 s
Floorplan, macros, taps, grid          1 min 17 s
Placement                              7 min 56 s
Clock tree                             6 min 27 s
Global route with its repair           30 min 55 s
Detailed route                         1 h 28 min 10 s
Repair on the routed database          15 min 53 s
Fill, merge, final report              3 min 49 s
Layout in all (``final``)              9,359 s
Views, own checks and sign-off,        1,421 s
beside each other
Whole ``make signoff``                 10,780 s (3 h 0 min)
=====================================  ==========

Detailed route left 22,500, 3,050 and 2,057 violations after its first three passes, as in routes 10 to 12, and ended at 0.

What it leaves open
-------------------

The same misses as route-12, each after three attempts, with the causes read in records "Run route-10" and "Run route-11": setup at SS on the tag stage (97.9 ps of skew between its launch and capture branches), hold at FF on the fill inputs (input registers clocked late against the reference register, with too little setup slack at SS for a delay cell), the port-register window (gated branches that drift apart between placement estimates and global route) and the far loads of one clock net, which the repair does not touch.

Not run
-------

``signoff run --release``, since the verdict is not SIGNOFF PASS. A second fresh-clone run at another thread count, so whether the layout repeats at other than 14 threads is not known.
