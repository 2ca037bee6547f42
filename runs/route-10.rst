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
=============================================  ====================================  ====================================

Placement took 22 min 27 s, the floorplan and grid 3 min 4 s and synthesis 2 min 34 s. The tree step took 12 min 16 s. Pin access took 5 min 12 s before the router's first pass.

Detailed route takes far longer than route-8's (1 h 56 min for the whole of it, 0 violations), with the same settings, although route-10 had the machine to itself. Its first pass leaves 22,500 violations and the next two leave 3,050 and 2,057, so each of those passes still reroutes a large part of the die. The third pass brings it to 39, and the sixth, over the stubborn tiles, takes about 4 minutes for each tenth of the die with 11 violations left (5 metal spacing, 1 short and 1 end-of-line keep-out on M2 and M3). Why the router converges so much more slowly on this netlist than on route-8's was not read.
