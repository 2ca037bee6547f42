Clean rebuild and clock tree
============================

These runs follow route-2 (record "First routed pass"). Figures are OpenROAD's own at SS and FF with the parasitics of the stage named, unless a line says sign-off. Every figure with a macro path rests on the typical-only SRAM views and is an estimate.

Changes after route-2
---------------------

Route-2 called for the changes below, all in commit b201767.

==========================================  ===================================================
Miss in route-2 (sign-off)                  Change
==========================================  ===================================================
L2 request outputs -103.6 ps at SS, 239     The head pointer has a copy for each group of 32
endpoints, 234 ps of select tree            data pins, two for the mask pins and one for the
                                            address and identifier (design review LC-6).
                                            Synthesis keeps registers marked keep, which also
                                            restores the two T-stage CAM address copies that
                                            it had merged.
Clock pin slew 148.8 ps at TT (89 pins)     Leaf clusters of at most 12 registers within 20 um.
                                            The leaf nets of route-2 ran 100 um on M2 and M3
                                            with 4.7 kOhm, because global route keeps only the
                                            clock nets above the leaves on M5 to M7.
Hold -17.2 ps at FF on the fill inputs      15 ps of hold margin at global route, 8 before.
41 pins over 320 ps of slew                 Slew and capacitance repair at global route with
                                            25% margin, and once more after hold repair.
VSS drop 2.74% against 2.4%                 M8 and M9 straps 1.5 um wide every 2.5 um, 60% of
                                            both layers, instead of 1.6 um every 5 um.
==========================================  ===================================================

Run route-5: clean-checkout ``make signoff`` of b201767
-------------------------------------------------------

The run started from an empty build folder on 12 threads. Synthesis gave 44,233 cells (42,923 in route-2), including 19 head pointer copies and 41 CAM address flops. Placement was legal. The run stopped in global route after 4,970 s of the layout step:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (384, 5) usage=65535 limit=3300
   Error: global_route.tcl, 121 GRT-0228

The slew repair that ran after hold repair, while the router was incremental, drove an edge's usage below zero (65535 is -1 in 16 bits). That second slew repair was taken out (commit 5c6eed8). The first one, ahead of setup repair, is the one route-2 already ran.

Two other results of route-5 changed the settings before the next run. After the tree, hold repair could not mend the fill inputs (-27.9 ps left, then -29.2 ps at global route with 15 ps of margin), and global route's setup repair ended at -223.5 ps on ``l2req_wdata[88]`` (105 endpoints). The fill buffer's gated branch explains the first:

.. code-block:: text

   clkbuf_2_2_0__39661_/Y (BUFx24)    13 loads   79.6 fF          290.1 ps (FF)
   clkbuf_leaf_37__39661_/Y (BUFx24)  12 loads    8.6 fF  101.4   391.4 ps
   u_fill.bank_fill_data[294]/CLK                                  392.0 ps, mean 306.4 ps

The smaller leaf clusters gave the tree more leaves, and the level above them was left as one 80 fF wire. A wire's delay does not scale with the corner as the cells' does, so the branch was 86 ps late at FF and 18 ps early at SS. Hold buffers at the input would have cost the path's setup at SS (+94 ps), so the repair stopped.

Clock tree trials on the same placement
---------------------------------------

Run r3 is the placement of b201767 built on 8 threads. It matches route-5's placement (the same arrivals to 0.1 ps before balancing), so the trials below start from it and stop after the tree. Clock power is OpenROAD's at SS with the default activity on placement parasitics, every gate open, and serves only to compare the trials.

=====  ===========================================  =========================  ============  ===================  ==============
Trial  Tree settings                                Beyond 30 ps of the mean   Skew SS / FF  Hold after repair    Clock power
                                                    after balancing, SS / FF
=====  ===========================================  =========================  ============  ===================  ==============
c0     clusters of 12 within 20 um (route-5)        296 / 301                  115 / 94 ps   -27.9 ps (RSZ-0064)  10.9 mW
c1     as c0, buffers every 30 um                   446 / 198                  138 / 98 ps   -9.1 ps, 417 buffers  not read
c2     clusters of 20 within 30 um, buffers every   112 / 159                  100 / 72 ps   -1.0 ps, 18 buffers  9.0 mW
       30 um
r3b    as c0, BUFx8 leaf buffers                    147 / 47                   98 / 68 ps    -3.2 ps, 2,415       8.2 mW
                                                                                             buffers
route-2  stock clusters, older RTL                  418 / 86                   81 / 65 ps    -14.9 ps, 268        9.1 mW
=====  ===========================================  =========================  ============  ===================  ==============

Setup met after the tree's repair in every trial. The settings of c2 were taken (commit a2fa93e). The BUFx8 leaves of r3b cut the tree's power by a tenth against c0 but needed 2,415 hold buffers; they were not combined with c2's settings in this session. Leaf-pin slew after detailed route, which was the reason for the smaller clusters, is not known for any trial yet.

Repair on the routed database
-----------------------------

``flow/route_eco.tcl`` repairs slew and hold on extracted wires with the placed cells locked and routes only the changed nets again. It was run on route-2's routed database with the detailed route replaced by a stub, so only its first half was tried:

.. code-block:: text

   worst slack max -93.2          (sign-off on route-2: -103.6 ps)
   worst slack min -16.3          (sign-off on route-2: -17.2 ps)
   [INFO RSZ-0038] Inserted 35 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 79 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Repair: 699 nets routed again

Hold on the fill inputs stayed at -15.9 ps, for the same setup reason as above. Setup repair stopped with RSZ-0074 (a net's tree could not be rebuilt from its global route while the router was incremental) and was taken out of the script. An earlier version of the script ran its detailed route on 3 threads for 16 minutes: the first pass was 20% through with 0 violations, using 21 GB, and was stopped so as not to run beside the flow's own detailed route. The script is not part of the flow until one whole run of it has routed clean.

Run route-6: clean-checkout ``make signoff`` of 5c6eed8
-------------------------------------------------------

Commit 5c6eed8 holds b201767's RTL with the tree of trial c2, 15 ps of hold margin and one slew repair at global route, and the M8 and M9 straps above. ``make signoff`` ran from a fresh clone into an empty build folder, with HOME pointing at an empty folder, and built the layout on 14 threads.

===========================  ==============  =================================================
Step                         Time            Result
===========================  ==============  =================================================
Synthesis to placement       19 min          44,233 cells synthesized, placement legal
Clock tree                   9 min           as trial c2 to 0.1 ps
Global route with repair     50 min          0 overflow, 770,267 um; setup -58.9 ps (35
                                             endpoints) after repair, hold -5.3 ps after 452
                                             hold buffers (global-route estimates)
Detailed route               86 min          0 violations after 8 iterations, 30.8 GB
Fill, report, GDS            6 min           flow's own extraction: setup +42.0 ps, hold
                                             -8.4 ps
Layout in all                10,257 s
Views, own checks, sign-off  1,759 s         views and checks pass except check-power;
                                             sign-off beside them on 8 threads
Whole make signoff           12,016 s
===========================  ==============  =================================================

The sign-off verdict was SIGNOFF FAIL: 24 groups passed, ``ir`` failed only because the committed pending row for the VSS drop no longer matched a miss, and ``record`` failed because ``runs/signoff.csv`` still held route-2's figures (44,220 synthesized cells against 42,910, 5,038 excepted endpoints against 4,958). Slack, clocks and electrical stayed open. The project's power check failed on the quarter-load ratio. Lines from ``runs/reports/route-6-signoff.txt``:

.. code-block:: text

   fail setup/func/SS: -0.086667 ns, _71195_/QN to u_l2q.slot_data_q[1][70]$_DFFE_PP_/D; 152 of 26888 endpoints miss
   fail output_setup/func/SS: -0.044356 ns, _71211_/QN to l2req_wdata[298]; 72 of 1202 endpoints miss
   fail hold/func/FF: -0.011937 ns, u_bank1.output_data[20]$_DFFE_PP_/QN to u_ret.rsp_data[148]$_DFFE_PP_/D; 2 of 26721 endpoints miss
   fail port_skew/func/SS/clk: 0.093984 ns (at most 0.04715), u_reqq.data_q[3][504]$_DFFE_PP_/CLK at 0.5539, mean 0.4599; 285 of 5039 port registers over
   fail slew/func/TT: 285.83 ps (at most 60), u_reqq.write_q[3]$_DFFE_PP_/CLK; 58 of 12643 pins over
   fail slew/func/SS: 61 pins over; worst clone21286/A 0.396 ns (at most 0.32)

=============================  ===========================  ===========================
Sign-off figure                route-2                      route-6
=============================  ===========================  ===========================
Setup at SS, registers         -77.6 ps (29 endpoints)      -86.7 ps (152)
Setup at SS, outputs           -103.6 ps (239)              -44.4 ps (72)
Setup at TT / FF               -15.0 / +26.5 ps             +44.3 / +81.1 ps
Hold at FF / SS / TT           -17.2 / -16.5 / -15.7 ps     -11.9 / -5.0 / -3.1 ps
Port registers beyond 47 ps    108 at FF, 59.6 ps worst     414 at FF, 94.0 ps worst
Clock pin slew at TT           148.8 ps, 89 pins            285.8 ps, 58 pins
Pins over 320 ps slew at SS    41                           61
IR drop, VSS / VDD             2.74% / 2.07%                2.09% / 1.64%
Clock power (sign-off)         9.31 mW                      8.87 mW
Quarter / idle ratio           41.3% / 6.2%                 40.8% / 6.0%
Cells placed, utilization      58,561, 58.7%                61,073, 58.8%
=============================  ===========================  ===========================

With the head pointer copies the outputs' miss fell from 103.6 to 44.4 ps; the remaining output path was not read in this session. The worst setup path now ends on the output slots' own load, a register of the L2 queue (its name was dropped in synthesis) driving the 627-bit slot load at SS. The wider M8 and M9 straps took the VSS drop from 2.74% to 2.09%. Hold fell to two endpoints per corner. The clock tree did worse after routing than its placement estimates showed: the registers on port paths spread to 94 ps from the mean, and 58 clock pins exceeded 60 ps of slew, up to 286 ps at the request queue. The own checks passed except the power check (40.8% at a quarter of the request rate).

Not checked: the leaf nets of route-6 were not examined for their layers and length, so the cause of the 286 ps leaf slew is not known. No repair ran on the routed database.
