Run route-9 and trial t6: the clock spread from placement estimates to global route
===================================================================================

Route-9 is one ``make signoff`` from a fresh clone of 7b44315 into an empty build folder, with an empty HOME, on 14 threads. It is route-8's flow with the scan stitching fix (333ee32), and it was meant as the release run. It did not reach sign-off in its session: detailed route was in its third optimization pass when the session had to land, so route-9 has no sign-off figures, no power, no views and no verdict. Its figures below are OpenROAD's own at the stage named, at SS and FF in func mode, with placement estimates for the clock tree and global-route parasitics from global route on.

Trial t6 ran the clock tree and global route again on route-9's placed database, with the trunk bounds and leaf balancing of flow/clock_trunks.tcl and flow/clock_balance.tcl. It is the third attempt on the port-register window. Both are in the flow and off (``CLOCK_TRUNK_FANOUT = 0``, ``CLOCK_LEAF_PASSES = 0``), because global route undid what the tree step gained.

The port-register figures here come from a script that times every register clock pin with the sign-off SDC helper's mean arrival (``::clock_arrival::measure``) and takes as port registers the endpoints of timed paths from the inputs and the start points of timed paths to the outputs: 4,935 registers on placement estimates, 4,939 at global route, against sign-off's 5,039. It was run on the stage databases and is not committed, so these figures are not sign-off's and do not replace it.

Route-9 through global route
----------------------------

=============================================  ====================================  ====================================
Figure (OpenROAD, stage estimates)             Route-8                               Route-9
=============================================  ====================================  ====================================
Synthesized cells                              42,811                                42,811
Registers beyond 15 um of their leaf           1,374 before, 0 after                 1,374 before, 0 after
Clock spread after the tree, slow / fast       not recorded                          113.6 / 94.5 ps (458.3 to 571.9 ps,
                                                                                     272.5 to 366.9 ps)
Port registers from the mean after the tree    not recorded                          -66.5 to +41.4 ps slow, -52.1 to
                                                                                     +28.2 ps fast (55 and 46 beyond
                                                                                     47.15 ps)
Setup / hold after the tree's repair           +1.3 / -12.7 ps                       +1.3 / -12.7 ps
Hold cells after the tree                      4,193                                 4,193
Setup / hold before global-route repair        -170.0 / -103.5 ps                    -214.3 / -89.9 ps
Setup / hold after global-route repair         +0.0 / -20.1 ps                       +0.7 / -33.2 ps
After the incremental route                    -56.7 / -20.1 ps, moves up to 12.0 um -53.8 / -31.8 ps, moves up to 12.4 um
Clock spread at global route, slow / fast      not recorded                          219.2 / 192.0 ps (463.1 to 682.3 ps,
                                                                                     274.2 to 466.2 ps)
Port registers from the mean at global route   not recorded                          -83.7 to +58.6 ps slow (164 beyond
                                                                                     47.15 ps), -67.2 to +47.9 ps fast (78)
Global-route overflow, wire length             0                                     0, 764,493 um
Global-route step                              53 min 29 s                           66 min 28 s
=============================================  ====================================  ====================================

Up to the tree the two runs agree, as they should: the stitching fix changes which pins move, not the placement. Route-9's hold after global route is worse than route-8's, and its worst endpoint is the same input path into the fill unit's data register.

Placement took 32 min 19 s, the tree step 16 min 23 s and global route 66 min 28 s on 14 threads. Detailed route's first pass took 64 min 35 s and left 22,500 violations, its first optimization pass 78 min 16 s and left 3,050, and its second 51 min 5 s and left 2,057; the third was at 20% when the session landed, 3 h 30 min into detailed route, against route-8's 1 h 56 min for the whole of it. From 11:13 to 14:04 trial t6 ran beside it on 2 to 3 threads, and its pin access alone took 44 minutes, so route-9's detailed route ran with less of the machine than route-8's.

The return register's branch
----------------------------

The port registers that leave the window at the tree step are the return register's: ``u_ret.rsp_data``, 512 flops under one clock gate (``_67410_`` in route-9), placed from x = 7 um to x = 204 um between the data macros and the return pins. Route-8's worst port register at FF was one of them (``u_ret.rsp_data[223]``, 82.3 ps late). The tree builder gave this gate a branch of two levels: the gate drives one buffer, that buffer two, and each of those drives one trunk net with 13 and 19 leaf buffers, spanning 117 and 125 um. On placement estimates the leaf buffers nearest the trunk's driver switch 98 ps before the far ones. At global route the far leaves come later still: ``clkbuf_leaf_13__37514_``, 55 um from its driver, moves from 1,060 to 1,119 ps (max arrival at its output), ``clkbuf_leaf_0__37514_`` from 1,078 to 1,103 ps, while the near ``clkbuf_leaf_15__37514_`` moves 4 ps. The branch then spans 135 ps. The same leaf buffers' inputs had route-8's worst slew, 380.7 ps at SS.

Route-9's tree has more nets like these: 19 of the tree builder's clock nets drive 7 to 19 tree cells over 110 to 195 um (half perimeter of the pins, with the driver). The tree builder also added 581 dummy loads (71.3 um2).

Trial t6: trunk bounds and leaf balancing
----------------------------------------

**Fix.** Two steps in the tree stage, both measured here and both now off:

- Trunk bounds (flow/clock_trunks.tcl). After the leaf step, every clock net that drives only tree cells, with the tree builder's dummy loads counted as tree cells, is split until it drives at most 8 of them within 60 um, counting its driver. Its loads are halved along the longer side until each group holds at most 8 within 30 um, a BUFx12f goes at each group's centroid, and the driver's net is checked again. Every load of a split net gets one more buffer, so the levels below any one net stay equal.
- Leaf balancing (``::clock_balance::leaf_pass``). After the gate-level passes, each leaf buffer is taken by the mean arrival of its own registers against the target mean. An early leaf buffer gets BUFx2 delay stages in front of it, and a late one moves up one buffer. Two passes run.

**Tree step, placement estimates.**

=============================================  ====================================  ====================================
Figure                                         Route-9                               Trial t6
=============================================  ====================================  ====================================
Trunk buffers added                            none                                  414 (297 kept after balancing)
Clock spread before the gate-level passes      118.9 / 93.6 ps                       123.1 / 79.9 ps
After the gate-level passes, slow / fast       113.6 / 94.5 ps                       99.5 / 62.8 ps
After leaf pass 1 and 2, slow                  not run                               71.8 and 72.0 ps (246 and 110 leaf
                                                                                     buffers moved)
Registers beyond 30 ps of the mean, slow/fast  185 / 117                             96 / 34 (21 / 0 after leaf pass 1)
Port registers from the mean, slow             -66.5 to +41.4 ps                     -19.3 to +35.8 ps (none beyond
                                                                                     47.15 ps)
Port registers from the mean, fast             -52.1 to +28.2 ps                     -15.7 to +14.1 ps
Setup / hold after the tree's repair           +1.3 / -12.7 ps                       +5.1 / -4.3 ps
Hold cells after the tree                      4,193 (427.9 um2)                     3,580 (365.3 um2)
Clock cells added by balancing                 64 (4.7 um2)                          130 (9.5 um2)
=============================================  ====================================  ====================================

**Global route.**

=============================================  ====================================  ====================================
Figure                                         Route-9                               Trial t6
=============================================  ====================================  ====================================
Setup / hold before repair                     -214.3 / -89.9 ps                     -290.8 / -198.7 ps
Setup after setup repair                       +0.7 ps                               -126.7 ps (u_l2q slot data)
Hold after hold repair, area added             -33.2 ps, +1.1%                       +4.0 ps, +1.5%
After the incremental route                    -53.8 / -31.8 ps                      -128.6 / +1.1 ps
Clock spread, slow                             219.2 ps (463.1 to 682.3 ps)          300.0 ps (509.5 to 809.5 ps)
Clock spread, fast                             192.0 ps                              265.9 ps
Registers beyond 30 ps of the mean, slow/fast  1,202 / 1,489                         3,016 / 1,726
Port registers from the mean, slow             -83.7 to +58.6 ps (164 beyond)        -42.3 to +79.3 ps (112 beyond)
Port registers from the mean, fast             -67.2 to +47.9 ps (78 beyond)         -37.1 to +66.2 ps (99 beyond)
Overflow, wire length                          0, 764,493 um                         0, 765,321 um
=============================================  ====================================  ====================================

**Reading.** The trunk bounds did what they were meant to do inside the return register's branch: the nets that feed its leaf buffers span at most 29 um (the two trunk nets above them still span 107 and 111 um, with 4 and 7 loads too far apart to group), and on global-route parasitics 24 of its 26 leaf buffers switch within 23 ps of each other (1,120 to 1,143 ps). The other two, nearest the old trunk's driver, had kept one more level on placement estimates and come 35 ps after them. But whole branches moved against each other. The return register's gate itself switches 61 ps later at global route than on placement estimates (886 to 948 ps), while the mean rises 17 ps, so the whole branch lands 41.5 ps late on average, and the request queue's control branch of entry 1 lands 68 ps late. The leaf and gate passes had balanced those branches on placement estimates, which global route does not keep. In route-9 the same drift is there (its spread doubles from 114 to 219 ps at global route) but it partly cancels against the early far side of the return branch. Setup at global route is worse in t6 on the L2 queue's slot data inputs; those paths were not read.

**Slew.** The trunk bounds were also meant for route-8's slew misses, which sat on the inputs of the far leaf buffers of the return register's 125 um trunk net. With global-route parasitics OpenROAD's own check (``report_check_types -max_slew -violators``, both corners) finds 77 pins over 320 ps in route-9 (worst 515.6 ps, on a logic input; 13 of them clock cells) and 26 in trial t6. But t6's worst are worse: the leaf pass had moved three late leaf buffers up one level, onto ``clknet_1_1_0__37500_``, a trunk net of the tree's top levels with 9 loads, where one of them hangs 94 um from the net's driver, and their inputs see 634 to 638 ps. A move up can undo a trunk bound, so a leaf pass should only add delay.

**What follows.** The spread that matters at sign-off comes in at global route, not at the tree, and it comes whole branch by branch. Balancing the gated branches again on global-route parasitics, before global route's repair, is the step that would correct it; a session of its own can read the global route back from the database (``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` worked for this record). The step before it, which stopped with EST-0104 when it was first tried, was tried once more in such a session on route-9's global-route database: with ``detailed_placement`` run once first, a delay buffer inserted in front of the return register's gate between ``global_route -start_incremental`` and ``-end_incremental`` gave no error, and the parasitics read again afterwards. Whether the new net got its global route was not checked, and before the first ``detailed_placement`` the insertion crashed in the legaliser (signal 8 in ``dpl::Opendp::pointOffMacro``). With that step in place, the trunk bounds can be tried again, since they remove the within-branch spread that a branch move cannot. Neither was run.

Not run
-------

Route-9's detailed route to its end, its fill and GDS, the views, the project's own checks on its layout and its sign-off. Trial t6's detailed route. A leaf balancing pass without moves up, and one leaf pass instead of two (the second pass left 96 registers beyond 30 ps at the slow corner where the first left 21).
