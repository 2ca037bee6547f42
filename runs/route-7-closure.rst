Closure of route-6's misses
===========================

These runs follow route-6 (record "Clean rebuild and clock tree"), whose sign-off missed setup, hold, the port-register window, clock pin slew, slew and the quarter-load power ratio. Figures are OpenROAD's own at SS and FF with the parasitics of the stage named, unless a line says sign-off. Every figure with a macro path rests on the typical-only SRAM views and is an estimate.

Route-6's misses read to their causes
-------------------------------------

Each class was read on route-6's routed database with sign-off's own parasitics and constraints.

**Setup into the output slots (-86.7 ps at SS).** The path starts at cell ``_71195_``, an unnamed copy of ``u_l2q.read_q[1]`` that synthesis made (the two flops share one D net in the synthesized netlist). Its select reached the 627 slot inputs through five buffer levels, 490 ps at SS. The path also carried three hold buffers that took 360 ps at SS, while sign-off found hold on the same endpoint met by 66.9 ps at FF with only one of them:

.. code-block:: text

   _71195_/QN (SDFHx1)                 4.1 fF           0.6142
   place11895/Y (BUFx3)               17.6 fF   18 loads 0.9816
   hold22327/Y (HB4xp67)                                 1.1526
   hold22328/Y (HB4xp67)                                 1.2955
   hold22329/Y (HB4xp67)                                 1.4804
   u_l2q.slot_data_q[1][70]/D                            1.4814   slack -0.0867 (SS)

**Setup on the fill inputs (-68.7 ps at SS, not listed in route-6's pending row).** The same cause: one HB4xp67 at the pin drove 12.8 fF of wire, 220 ps at SS, and sign-off found the input's hold met by 94.8 ps at FF with it.

**Setup on ``l2req_wdata`` (-44.4 ps at SS).** The time is in the wire. The worst select sat at x = 65 um and the pin at x = 246 um, and two wire buffers took 173 ps. The global placer spread the 1,024 slot data registers from x = 58 to 239 um.

**Clock pin slew (285.8 ps at TT, 58 pins).** Every pin above 60 ps hung 10 um or more from its leaf buffer, or on a trunk net. ``u_reqq.write_q[3]`` hung 40 um out on a net that fed six leaf buffers, so it saw the trunk's edge at the end of a long wire. Global route puts leaf clock nets on M2 and M3, while the tree was estimated on M5, so the estimates at the tree did not show it:

==============================  ======  =============  ==========  ===============
Distance from the leaf buffer   Pins    Median slew    Worst slew  Pins over 60 ps
==============================  ======  =============  ==========  ===============
0 to 10 um                      9,955   16 to 17 ps    44.7 ps     0
10 to 15 um                     1,261   18.3 ps        72.8 ps     1
15 to 30 um                     1,156   21 ps          105.0 ps    28
30 um and more                  271     23 to 80 ps    285.8 ps    29
==============================  ======  =============  ==========  ===============

**Hold buffers.** Of route-6's 11,087 hold buffers (1,128 um2, 15% of the synthesized cell area), 7,187 ended on scan inputs. The chains were stitched by location before the tree, so neighbours in a chain hung on different leaves.

**Slew (61 pins above 320 ps at SS).** The worst net, a scan enable buffer net, drove 104 fF over 100 um. Setup repair had cloned buffers onto it, because the flow SDC timed the paths from ``scan_en``, which every sign-off mode holds constant.

Standard-cell power by unit
---------------------------

Route-6's gate-level activity of the quarter and full-load windows, on its routed netlist with extracted parasitics at TT, split by unit. Registers carry their unit's name. Clock buffers and gates are counted by the net they drive, and logic cells by the nearest register they feed, else the one that feeds them. The root clock is the tree above the unit gates.

==============================  ===============================  ===============================
Unit                            Quarter load, mW (clock /        Full load, mW (clock /
                                registers / logic / total)       registers / logic / total)
==============================  ===============================  ===============================
Request queue                   0.917 / 1.012 / 0.329 / 2.258    1.042 / 1.740 / 1.140 / 3.922
L2 queue                        0.374 / 0.400 / 1.348 / 2.122    1.405 / 1.608 / 4.988 / 8.001
Tag stage                       0.582 / 0.421 / 1.031 / 2.035    0.966 / 0.697 / 3.095 / 4.758
Root clock                      1.435 / - / - / 1.435            1.435 / - / - / 1.435
Pending-miss table              0.673 / 0.505 / 0.230 / 1.407    0.881 / 1.020 / 0.773 / 2.673
Return unit                     0.327 / 0.260 / 0.523 / 1.111    0.823 / 0.863 / 1.845 / 3.530
Banks                           0.400 / 0.272 / 0.369 / 1.041    1.488 / 0.993 / 1.313 / 3.794
Fill unit                       0.183 / 0.103 / 0.071 / 0.356    0.508 / 0.259 / 0.286 / 1.053
Register slave                  0.115 / 0.102 / 0.015 / 0.231    0.179 / 0.137 / 0.025 / 0.341
Others                          0.43 in all                      0.93 in all
All                             5.148 / 3.126 / 4.155 / 12.428   8.867 / 7.398 / 14.172 / 30.437
==============================  ===============================  ===============================

The unit gates of the request queue, tag stage and pending-miss table were open in 83 to 88% of cycles at quarter load, and behind them registers that change in few cycles were clocked in all of them: each request queue entry (627 flops) 20.7% of cycles, though only 5.9% carried a request. Gate-level simulation of the synthesized netlist with counting clock-gate models, on the same windows, gives flop clocks per cycle of 1,632 at quarter and 3,132 at full load before the changes LC-7 to LC-11 (52.1%), and 854 and 2,741 after (31.2%). The synthesized netlist's power without a tree or wires went from 37.6% to 32.0%. Scaling route-6's per-unit clock and register power by these changes estimates the routed ratio at about 34%. None of these is a routed measurement.

Cells added after synthesis
---------------------------

Route-6 synthesized 44,220 cells and placed 61,073 (taps not counted), 16,853 more. By instance name in the final database:

=======================================  ======  ========  ===================
Class                                    Cells   um2       Share of the added
=======================================  ======  ========  ===================
Hold buffers (``hold*``)                 11,087  1,127.9   66%
Placement and routing repair             6,546   807.1     39%
Clock tree (buffers, dummy loads)        1,699   612.8     10%
Synthesized cells removed by repair      -2,479            -15%
Taps (not in the count)                  8,473   247.1
=======================================  ======  ========  ===================

Repair is split as 4,023 ``place*``, 1,107 ``input*``, 463 ``output*``, 833 ``wire*``, 56 ``rebuffer*``, 42 ``load_slew*`` and 22 ``clone*`` cells. Scan insertion swaps each flop for an SDFHx1 and adds no cell, and the 41,741 synthesized cells that remain hold 7,278 um2.

Changes
-------

============================================  =========================================================
Miss in route-6                               Change
============================================  =========================================================
Slot load -86.7 ps, select tree               The read pointer and the waiting flag have one copy for
                                              each group of 32 data bits, each mask half and the
                                              address, kept by the keep attribute (f5caf45).
Hold buffers on setup-critical paths          Hold repair at global route keeps 50 ps of setup slack
                                              at SS. What it leaves is repaired on the routed database.
``l2req_wdata`` -44.4 ps, wire                The 3,296 cells of the output cone lie in a region on the
                                              east edge below the bank row, sized for 50% density.
Weak launch flops                             Setup repair may size scan flops to SDFHx2 to SDFHx4.
Clock pin slew, port window                   Every register beyond 15 um of its leaf buffer moves to
                                              the nearest sibling leaf buffer or to a new one placed
                                              among them.
Hold buffers on scan inputs                   The chains are stitched again after the tree, leaf by
                                              leaf.
Slew on the scan enable tree                  The flow SDC leaves the paths from ``scan_en`` and
                                              ``test_mode`` untimed.
Quarter-load power 40.8%                      Clock gates for the request queue entries, the tag valid
                                              bits and the pending-miss entry state, and the counter
                                              snapshot carried across only when a count changed
                                              (design review LC-7 to LC-11).
============================================  =========================================================

Trials on route-6's placement
-----------------------------

Trial t1 built the tree and the global route from route-6's placement (RTL of b201767) with the leaf bound, the chain order, the 50 ps setup margin for hold repair and the free scan enable. Trial t3 placed route-6's floorplan with the region. Both ran on 4 threads.

================================================  ===============  ================
Figure (OpenROAD, stage estimates)                Route-6          Trial
================================================  ===============  ================
Registers beyond 15 um of their leaf buffer       1,427            0 (t1)
Leaf changes along the 16 chains                  9,359            2,048 (t1)
Hold endpoints after the tree, 8 ps margin        9,688            5,012 (t1)
Hold buffers after the tree                       7,828            3,230 (t1)
Hold buffers after global route (um2)             11,087 (1,128)   5,228 (532) (t1)
Of them on scan inputs                            7,187            1,479 (t1)
Clock tree cells                                  1,699            1,944 (t1)
Setup before / after global-route repair (ps)     -171.6 / -85.5   -147.1 / -32.5 (t1)
Hold after global-route repair (ps)               -5.3             -28.2 (t1)
Registers beyond 30 ps of the mean, global route  918 / 806        2,358 / 1,476 (t1)
Worst L2 request output at placement (ps)         +5.5             +42.2 (t3)
Worst slot load at placement (ps)                 +84.5            +151.2 (t3)
Worst setup at placement (ps)                     +0.9             +8.5 (t3)
================================================  ===============  ================

Two figures got worse in t1. Hold after global route ended at -28.2 ps, on the fill inputs, because the setup margin kept hold buffers off them, and the routed repair stage is meant to take those. The registers beyond 30 ps of the mean on global-route estimates rose from 918 to 2,358 at SS, with the mean 15.6 ps later. That figure counts every register against 30 ps, while sign-off counts the port registers against 47.15 ps on extracted wires, and route-6 showed 918 on this figure against sign-off's 285. T1 was not routed, so the effect on the port window is known only from route-7.

Run route-7: clean-checkout ``make signoff`` of ed3fbf9, stopped in global route
--------------------------------------------------------------------------------

Route-7 started ``make signoff`` from a fresh clone of ed3fbf9 into an empty build folder, with an empty HOME, on 14 threads. It carried every change above, the RTL changes LC-7 to LC-13 and the new replay path (LC-12). The repair on the routed database was not in it, because its detailed route had not yet run clean on route-6's database. The run was stopped at 02:40, 2 h 44 min after its start, inside global route's incremental pass after hold repair, since the rest of the layout (about 90 minutes of detailed route) and the sign-off could not finish in the session.

==========================================  ==========================  ==========================
Figure (OpenROAD, stage estimates)          Route-6                     Route-7
==========================================  ==========================  ==========================
Synthesized cells                           44,220                      42,977
Placement, worst setup / TNS                -19.3 ps / -40.6 ps         -3.5 ps / -7.9 ps
Placement time (3_3 global placement)       not compared                16 min 24 s
Registers beyond 15 um of their leaf        not measured                1,720 before, 189 after
Leaf changes along the chains               not measured                9,559 to 2,070
Hold buffers after the tree                 7,828 (5,827 on scan        3,944 (1,059 on scan
                                            inputs)                     inputs)
Registers beyond 30 ps of the mean, tree    112 / 159                   248 / 188
Global route                                converged, 325 s            converged after dropping
                                                                        one root net's NDR,
                                                                        1,255 s
Setup before / after global-route repair    -171.6 / -85.5 ps           -257.0 / -211.0 ps
Hold before / after global-route repair     -136.3 / -5.3 ps            -61.9 / -0.3 ps
==========================================  ==========================  ==========================

The setup repair at global route ended on ``u_reqq.g_entry[1].u_entry_gate`` with 177 endpoints left. The request queue's new entry gates (LC-11) take ``req_valid`` into their enables. An entry gate's clock pin arrives about 320 ps before the mean at SS, and ``req_valid`` arrives 380 ps after it, so the enable has about 240 ps, less the gate's setup, to come from the west pins. At the tree, on placement estimates, these paths missed by 73 to 78 ps, and the estimate of 400 ps of margin made on route-6's database, where no such path existed, was wrong. The port budget (design review DR-12) was set for paths that end on registers, whose clocks arrive near the mean. After route-7 each entry is gated by 19 gates, one above each group of about 32 flops (design review LC-14), so that each gate's clock comes only one leaf before its flops. That change has passed the bench, coverage and mutants and has not been laid out.

Hold repair at global route ran its 3,000 iterations to -0.3 ps, with 50 ps of setup slack kept, and then detailed placement moved cells up to 22.4 um and grew the wire length by 5%. The incremental global route of the moved nets then spent 53 minutes in maze routing without finishing. After the run, the 189 registers that the leaf step had left beyond reach were read on route-7's tree database: all of them were output slot registers in the region, and their new leaf buffers stood just west of its edge (x = 224.1 um against the region's 225.7 um). The region keeps every cell outside its group out of the strip, so the legalizer had pushed the tree's and the repair's new cells out of it, which is the likely cause of the 22 um moves after hold repair as well. With the region released on that database, the leaf step left no register beyond reach. The region is now released after global placement (7099420), so the later steps only legalize around the cells that it placed. That change has passed CI's placement but no routed run.

Not run in route-7: detailed route, the repair on the routed database, the views, the own checks on the layout, and the sign-off. The figures in the README stay route-6's.
