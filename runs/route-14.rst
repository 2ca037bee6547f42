Run route-14: make signoff with the core clock built by design
==============================================================

Route-14 is ``make signoff`` in a fresh clone of commit 479a4cb, with an empty build folder and an empty HOME, on the machine of runs route-11 to route-13 (15 cores, layout on 14 threads). It is the first whole run of the clock structure of the document "Tunduru-L1D specification" (Clock distribution) and record "Trial c1". It is not one clean-checkout run, for this reason: trial c1 showed that the sizing of the clock cells on global-route parasitics stops the repair at global route with EST-0104, while route-14 was already in its tree step. The run was stopped in global route, the clone was moved to commit 278b6d9, whose global-route hook only reports the clock structure, and ``make signoff`` was started again in the same build folder with the stages up to the clock tree kept. The stage stamp of the clock-tree stages was written by hand for this, because between 479a4cb and 278b6d9 the files of the tree step are equal and only ``flow/global_route_post.tcl`` differs, which global route is the first to read. A ``make signoff`` of 278b6d9 from a fresh clone would repeat route-14 only if the layout repeats, which route-13 showed for the earlier flow and which was not run here.

Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

Result
------

The ``signoff`` command inside ``make signoff`` gave SIGNOFF FAIL: 24 groups pass, slack is open, and clocks and electrical fail only on their pending rows, because nothing under them fails any more (runs/reports/route-14-signoff.txt). With those rows removed from ``signoff/pending`` (commit 140ab9a), ``make run-signoff`` with ``--record`` on the same build gave SIGNOFF OPEN: 26 groups pass and slack is open (the second part of that file, and runs/signoff.csv). The lock group is not applicable in a clone away from the locked limits; ``signoff run --only lock`` in the working copy passes (2 of 2 items). Every own check passed (runs/reports/route-14-steps.txt).

=====================================  ===============================================================
Figure (``signoff`` command)           Route-14                            Route-13
=====================================  ===============================================================
Setup func and mbist SS / TT / FF      -116.2 / +51.2 / +139.2 ps;         -58.5 / +82.9 / +133.2 ps
                                       33 of 27,563 endpoints miss at SS
Setup shift SS / TT / FF               +5.59 / +5.69 / +5.75 ns            +5.55 / +5.70 / +5.77 ns
Hold, every mode, SS / TT / FF         +1.9 / +3.2 / +0.8 ps               +12.4 / +3.3 / -19.5 ps
Port registers from the mean (clk)     40.5 / 29.2 / 22.6 ps at SS / TT /  93.5 / 78.7 / 70.1 ps,
                                       FF, 0 of 5,040 beyond 47.15 ps,      131 / 112 / 106 beyond
                                       worst ``u_ret.rsp_data[446]``
Port registers from the mean (hclk)    4.3 ps at SS (limit 125 ps)         6.0 ps
Mean ``clk`` arrival SS / TT / FF      436.2 / 313.6 / 244.4 ps             not recorded here
Clock skew (sign-off's figure)         66.8 ps                              not recorded here
Clock pin slew at TT                   34.5 ps (limit 60 ps)                31.8 ps
Pins over 320 ps of slew               0 at every corner                   3 / 6 / 13
Workload power (sign-off, TT)          128.0 mW, 103.3 mW of it macros     134.2 mW
                                       (estimate), clock 5.17 mW
IR drop                                2.03% (14.2 mV), estimate           2.06% (14.4 mV)
Placed cells, cell area, utilization   52,379, 8,595.4 um2, 55.9%          56,002, 9,391.3 um2, 58.0%
Wire length                            628,987 um                          657,073 um
Routing, DRC, LVS, equivalence,        pass                                pass
RTL match, gate level
=====================================  ===============================================================

The own power report (``make power-report``, runs/reports/route-14-power.txt) gives standard-cell power at TT of 2.467 mW idle, 9.123 mW at quarter load and 24.615 mW at full load, so 10.0% and 37.1% of full load (SS 12.0% and 38.1%, FF 9.9% and 37.1%). Route-13 had 1.782, 11.159 and 30.760 mW. The clock group fell from 10.69 to 5.17 mW at full load and from 5.14 to 3.23 mW at quarter load, and rose from 1.65 to 2.34 mW at idle, where the gate copies and branch buffers now clock all the time.

The misses
----------

Setup at SS misses on 33 endpoints: 11 fill inputs (``l2fill_id`` and ``l2fill_data``, down to -116.2 ps), 13 paths of the tag stage from ``cam_line_low`` into the D stage (down to -53.4 ps), and 9 between -23.5 and -0.9 ps (``u_mbist.select_q`` into data macro write data, ``u_reqq.issue_q`` and ``u_probe.valid_q`` into ``u_tagpipe.t_reserved_q``, and ``probe_addr``). The two worst classes:

- ``l2fill_id[2]`` and ``l2fill_id[0]`` into ``u_pmt.beat_accepted_id_q`` (-116.2 and -112.5 ps). Each input path carries two ``HB4xp67`` delay cells, 220 and 108 ps at SS, which the repair on the routed database put in for hold at SS. The repair timed their new nets without wire (EST-0027), so its own timing read -53.4 ps of setup after the repair and -114.8 ps once its route had made the nets. Hold meets at every corner by 0.8 to 3.2 ps, so the delay was needed in part; the repair's setup margin did not see the wire.
- ``u_tagpipe.cam_line_low[33]`` into ``u_tagpipe.d_entry`` (-53.4 ps and two more bits), a logic path of 867 ps. The launch register hangs on tap 34 and the capture register on tap 47, in other quadrants of the H-tree, which share only the feed and two tree levels (22.8 ps of reconvergence credit). Without the 5% derates, the launch clock arrives about 31 ps after the mean at SS (436.2 ps) and the capture clock about 21 ps before it, so about 51 ps of skew between two taps on extracted parasitics lies under the miss, where the tree step had every register within 20 ps of the mean on placement estimates.

The port window at SS (40.5 ps) is within sign-off's bar but above the 30 ps of the specification's skew budget.

The repair on the routed database
---------------------------------

=====================================  ===============================================================
Step of the repair                     Route-14
=====================================  ===============================================================
Timing before                          setup -53.4 ps, hold -7.4 ps at SS; hold -2.5 ps at FF;
                                       38 and 30 slew and capacitance misses at SS and FF
Repair                                 25 s: 7 buffers in 7 nets, 1 resized, 20 hold buffers;
                                       27 cells added
Detailed route                         890 s, 55 nets: 374 violations after its first pass, 0 at
                                       the end
Timing after                           setup -114.8 ps, hold +3.2 ps at SS; hold +2.1 ps at FF;
                                       0 slew and capacitance misses
Stage                                  1,048 s
=====================================  ===============================================================

Times
-----

=====================================  ==============================================================
Step                                   Time
=====================================  ==============================================================
Synthesis to the tree's result         2,226 s in the first ``make signoff`` (synthesis 67 s, global
                                       placement 574 s, tree step 1,133 s with 17 minutes of sizing)
Global route with its repair           957 s
Detailed route                         1,544 s (25 min 44 s; route-13: 1 h 28 min)
Repair on the routed database          1,067 s
Fill, merge, final report              291 s
Layout from global route (``final``)   3,893 s
Views, own checks and sign-off,        1,861 s
beside each other
=====================================  ==============================================================

Detailed route left 18,961, 2,250, 1,396 and 16 violations after its first four passes and ended at 0 (route-13: 22,500, 3,050 and 2,057 after three). No clock net of ``clk`` carries a non-default rule now, against 559 in route-13, and detailed route took 29% of route-13's time.

Not run
-------

``signoff run --release``, since the verdict is not SIGNOFF PASS. A fresh-clone ``make signoff`` of 278b6d9 or a later commit in one piece. A second attempt on either setup miss.
