Run route-10: release run of a3be89a
====================================

Route-10 is one ``make signoff`` from a fresh clone of a3be89a into an empty build folder, with an empty HOME, on 14 threads, with no other layout run beside it. Its design, constraints and flow are those of route-9 (7b44315): route-8's flow with the scan stitching fix (333ee32), and the trunk bounds and leaf balancing present but off. It is the release run. Figures are OpenROAD's own at the stage named unless a line names the ``signoff`` command.

Stages
------

Synthesis, placement, the tree and global route gave route-9's figures to the last digit (record "Run route-9 and trial t6"), as the fixed thread count should.

=============================================  ====================================  ====================================
Figure (OpenROAD, stage estimates)             Route-9                               Route-10
=============================================  ====================================  ====================================
Synthesized cells                              42,811                                42,811
Clock spread after the tree, slow / fast       113.6 / 94.5 ps                       113.6 / 94.5 ps
Setup / hold after the tree's repair           +1.3 / -12.7 ps                       +1.3 / -12.7 ps
Setup / hold before global-route repair        -214.3 / -89.9 ps                     -214.3 / -89.9 ps
After the incremental route                    -53.8 / -31.8 ps                      -53.8 / -31.8 ps
Clock spread at global route, slow / fast      219.2 / 192.0 ps                      219.2 / 192.0 ps
Global-route step                              66 min 28 s                           57 min 7 s
Detailed route, first pass                     64 min 35 s, 22,500 violations        48 min 47 s, 22,500 violations
First optimization pass                        78 min 16 s, 3,050 violations         71 min 35 s, 3,050 violations
Second optimization pass                       51 min 5 s, 2,057 violations          48 min 30 s, 2,057 violations
Third optimization pass                        stopped at 20%                        36 min 5 s, 39 violations
Fourth and fifth passes (guide tiles)          not run                               3 min 18 s and 1 min 30 s, 11 left
Sixth pass (stubborn tiles)                    not run                               about 42 min, 0 violations
Detailed-route step                            stopped after 3 h 30 min              4 h 23 min 39 s (15,819 s)
=============================================  ====================================  ====================================

Placement took 22 min 27 s, the floorplan and grid 3 min 4 s and synthesis 2 min 34 s. The tree step took 12 min 16 s. Pin access took 5 min 12 s before the router's first pass.

Detailed route takes far longer than route-8's (1 h 56 min for the whole of it, 0 violations), with the same settings, although route-10 had the machine to itself. Its first pass leaves 22,500 violations and the next two leave 3,050 and 2,057, so each of those passes still reroutes a large part of the die. The third pass brings it to 39, and the sixth, over the stubborn tiles, takes about 4 minutes for each tenth of the die to clear the last 11 (metal spacing, a short and an end-of-line keep-out on M2 and M3), ending with 0 violations. Why the router converges so much more slowly on this netlist than on route-8's was not read.

The layout took 22,311 s (6 h 12 min), the views 809 s, and the own checks and sign-off beside them 2,791 s, 25,102 s in all (runs/reports/route-10-steps.txt). Every own check passed.

Sign-off
--------

SIGNOFF OPEN: 25 groups pass, and slack, clocks and electrical miss and are listed in ``signoff/pending`` (runs/reports/route-10-signoff.txt). Equivalence, the RTL match and the 24 gate-level runs pass on route-10's final netlist, so the scan stitching fix holds, and power and IR drop ran on a routed netlist with the finer clock gates for the first time.

=====================================  =================================  =================================
Figure                                 Route-8 (167e815)                  Route-10 (a3be89a)
=====================================  =================================  =================================
Setup func SS / TT / FF                -85.8 / +101.6 / +167.1 ps         -58.5 / +83.8 / +133.2 ps
Setup endpoints missing at SS          142                                55
Hold SS / TT / FF                      -11.0 / +1.9 / -7.9 ps             -35.6 / -13.2 / -19.7 ps
Hold endpoints missing at FF           7                                  155
Shift setup at SS                      +5.51 ns                           +5.55 ns
Port registers from the mean, SS       70.5 ps, 466 beyond 47.15 ps       95.2 ps, 149 beyond
Port registers from the mean, TT / FF  74.3 ps (385) / 82.3 ps (322)      80.1 ps (122) / 71.3 ps (118)
Clock pin slew at TT                   33.9 ps                            31.8 ps
Pins over 320 ps of slew, SS/TT/FF     59 / 53 / 61                       93 / 66 / 102
Synthesized / placed cells             42,811 / 57,094                    42,798 / 56,293
Utilization, die                       58.2%, 245.43 x 163.62 um          58.0%, 245.43 x 163.62 um
Routing, DRC, LVS                      clean                              clean
Equivalence, RTL match, gate level     fail (scan stitching fault)        pass
IR drop VSS / VDD                      not run                            2.06% (14.4 mV) / 1.57% (11 mV)
Workload power (sign-off, TT)          not run                            134.2 mW, 103.3 mW of it macros
=====================================  =================================  =================================

The worst setup path at SS is ``u_tagpipe.cam_line_low[28]`` into ``u_tagpipe.d_slot``, inside the tag stage, and route-8's input paths through hold cells are no longer the worst. The hold misses are on the fill inputs, ``l2fill_valid`` into the wake register at SS and TT and 155 ``l2fill_data`` bits at FF. The worst port register is ``u_ret.rsp_data[276]``, 95.2 ps before the mean at SS, in the return register's branch described in the record "Run route-9 and trial t6". The worst slew pin is ``_49651_/A1`` (404.4 ps at SS). None of these paths was read further in this run.

Power
-----

``make check-power`` and ``make power-report`` ran on route-10's routed netlist with its extracted parasitics (0 of 58,322 nets with loads unannotated) and the activity of the testbench's own runs on that netlist (runs/reports/route-10-power.txt). The quarter-load window took 0.2343 requests per cycle with 23.3% stores, and the full-load window 0.9330 of 0.9373 offered with 25.0% stores, each with 0.0627 probes per cycle. Macro figures rest on the typical-only views at every corner and are estimates.

======  ========  ===========================  ==========  ==========  ============
Corner  Load      Clock / registers / logic    Cells (mW)  Macros      Of full load
======  ========  ===========================  ==========  ==========  ============
TT      idle      1.650 / 0.078 / 0.053        1.782       1.676       5.8%
TT      quarter   5.142 / 2.110 / 3.908        11.161      7.934       36.3%
TT      full      10.687 / 7.336 / 12.743      30.766      24.077      100%
SS      idle      1.659 / 0.112 / 0.446        2.217       1.676       8.7%
SS      quarter   4.526 / 1.716 / 3.436        9.678       7.934       38.0%
SS      full      9.070 / 5.844 / 10.558       25.471      24.077      100%
FF      idle      2.248 / 0.097 / 0.033        2.378       1.676       5.8%
FF      quarter   7.102 / 2.714 / 5.120        14.936      7.934       36.4%
FF      full      14.894 / 9.440 / 16.715      41.049      24.077      100%
======  ========  ===========================  ==========  ==========  ============

No SRAM enable toggles in the idle window. The quarter-load ratio is 36.3% at TT, as estimated on route-8's corrected netlist (36.2%), against route-6's 40.8% before the finer clock gates.

Worst paths
-----------

The worst setup, hold and slew misses were read after the run, on route-10's final database with sign-off's extracted parasitics, in an OpenROAD session of one corner with the func constraints. All three timing misses come back to the clock tree, not to the data paths.

=====================  ==========================================================================================
Miss                   Reading
=====================  ==========================================================================================
Setup, SS, -58.5 ps    ``u_tagpipe.cam_line_low[28]`` is clocked at 556.4 ps, behind two clock gates and a delay cell (``clkdelay_11415556``, 32.2 ps), and ``u_tagpipe.d_slot`` at 458.5 ps. The capture clock comes 97.9 ps before the launch clock, which costs more than the miss. The data path takes 883.6 ps from the launch clock pin through 17 cells, all but one of them LVT already.
Hold, SS, -35.6 ps     ``u_fill.wake_q`` hangs on the ungated register tree behind 17 delay buffers (``delaybuf_138_clk`` to ``delaybuf_154_clk``) and is clocked at 572.7 ps, 96.2 ps after the reference register of the port delays. The data path from ``l2fill_valid`` takes 66.1 ps.
Hold, FF, -19.7 ps     ``u_fill.bank_fill_data[325]`` is clocked 99.1 ps after the reference register, and its input path already has two HB4xp67 hold cells (69.7 ps).
Slew, SS, 404.4 ps     ``net14017`` is driven by ``place14034`` (BUFx10, output slew 26.4 ps) at x 94 um and has 70 loads from x 49 to 92 um. It has 19.5 fF of wire and 52.6 to 64.0 fF in all, and its wire adds 112.3 ps of delay, so the slew at the far loads (343.3 ps at ``_49727_/A`` and up to 404.4 ps) comes from the wire's resistance and not from the driver. A clock net, ``clknet_2_3_0__37502_`` (BUFx24, 12 loads, 57.5 fF of wire), has 360.5 ps at its far loads for the same reason.
=====================  ==========================================================================================

Setup and hold at the ports therefore wait for the same fix as the port window, gated branches balanced to one latency on routed parasitics. A stronger or faster driver does not mend the slew misses, because the slew builds up in the wire. Those nets must be split by buffers, which only the repair on the routed database or an earlier, wire-aware repair can do.

Repair on the routed database
-----------------------------

``make do-route-eco`` ran twice more, on copies of route-10's build, whose flow files equal a3be89a's. In e3 (commit e685152, 12 threads) its extraction took 106 s, and its timing before repair equalled sign-off's (setup -58.5 ps and hold -35.3 ps at SS, hold -19.7 ps at FF, 93 and 102 slew misses). Slew repair found only 13 of those and inserted 10 buffers in 12 nets, because the resizer judges slew at the drivers on its own wire estimate, which misses the far-load slew of the extracted wires. Hold repair found 206 endpoints, inserted 19 hold buffers and left the worst at -35.3 ps (RSZ-0064). In the next step, which puts delay cells in front of the pins that hold repair left, OpenROAD stopped on an assertion inside the timer (signal 6) 4 min 20 s into the stage. The step read one endpoint's setup slack, which updated the timing and freed the path ends it was still walking. Commit c453f4b takes every endpoint's pin first.

E4 ran the fixed stage on 10 threads. Four delay cells went in front of hold misses, among them the wake register's, and the repair's own estimate read hold +2.1 ps at SS and -19.7 ps at FF, with 3 and 13 slew and capacitance misses left. The 155 fill data inputs kept their FF misses, because each has only 64 to 90 ps of setup slack and the stage puts a delay cell only where 100 ps remain. The repair added 33 cells, resized 2 and left 67 nets to route again. The router then redid the whole die.

=====================================  ==========================
Step of e4                             Figure
=====================================  ==========================
Extraction, timing, repair, GRT        266 s (119, 72, 66 and 9 s)
Pin access                             7 min 30 s
First pass                             62 min 14 s, 3,297 violations
Second pass                            74 min 33 s, 3,120 violations
=====================================  ==========================

The first pass cost as much as the first pass of route-10's whole detailed route (10 h 4 min of processor time against 10 h 51 min), although only 67 nets had changed. The same holds on a small design. On the platform's gcd example (about 380 cells), a second ``detailed_route`` in the session of the first ran pin access, track assignment and a whole first pass again and took 50 s against 93 s for the whole route, and a fresh session on the routed database took 53 s. A later reading (record "Detailed route time on route-10's database") corrects the cause: the router leaves every net that has wires alone in its first three passes, but gives every tile of the die a worker in each pass, and on route-10's untouched routed database its first pass alone reports 3,115 violations along the clock nets (1,985 on M1, 1,127 on M2), e4's figures to within a few. A repair that adds cells therefore costs one pass over the die and then passes around those violations, about one more detailed route, 3 to 4 hours on this block. E4 was stopped after its second pass, which took longer than the first and removed only 177 violations, so the route was not converging, and neither it nor a sign-off run on it could have ended within the session. The stage stays out of ``make signoff``. A repair that needs no new wires, a change of threshold voltage in place, which keeps every cell's outline and pins, was not tried. By the reading above it could not add the 20 ps that the FF misses need, because their input paths are two RVT hold cells, the slowest flavour, around one LVT buffer of 11 ps.

Not run
-------

``signoff run --release``, since the verdict is not SIGNOFF PASS. A sign-off run on a repaired database, since the repair's detailed route (e4) could not end within the session.
