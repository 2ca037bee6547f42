Run route-8: clean-checkout ``make signoff`` of the current RTL
===============================================================

Route-8 is one ``make signoff`` from a fresh clone of 167e815 into an empty build folder, with an empty HOME, on 14 threads. It carries the RTL changes LC-7 to LC-14 and the flow changes of the record "Closure of route-6's misses": leaf reach of 15 um, chains stitched again along the leaves, hold repair at global route that keeps 50 ps of setup slack, the output region released after global placement, scan flops sized up to SDFHx4 and the scan enable left untimed in the flow. The repair on the routed database was not in it. The machine ran a trial of that repair and a CI dry run beside it for the first 90 minutes. Figures are the ``signoff`` command's own on extracted parasitics unless a line names OpenROAD. Every figure with a macro path rests on the typical-only SRAM views and is an estimate.

Verdict and the fault it found
------------------------------

SIGNOFF FAIL: 20 groups pass; equiv, rtl, gatesim, power and ir fail; slack, clocks and electrical are open. The own checks passed except ``check-power`` and ``power-report``, which need the gate-level bench to pass on the final netlist.

The equivalence check found 12 registers whose next state differs from the synthesized netlist: bits 11 and 13 of the L2 queue's data and slot registers. The stitching of the chains after the tree (flow/clock_scan_order.tcl) had moved the input of the buffer between a chain's last flop and its scan output to the chain's new last flop. In chains 3 and 4 that placement buffer (``place14347``, ``place14324``) also fed the functional loads of ``u_l2q.middle_data_q[11]`` and ``[13]``, which were the chains' last flops at placement, so those loads took their data from other flops. Every gate-level run of the final netlist failed on the first write-through with the wrong data, and the power and IR checks, which run the workload on that netlist, stopped with it. The RTL match failed for the same reason (1,036 registers, those 12 and their fan-out). The fault was read to its cause on route-8's databases: at placement ``place14347`` is driven by ``u_l2q.middle_data_q[11]``, after the tree by ``u_l2q.slot_data_q[1][123]``.

The stitching now walks back from each scan output only as far as the first net with other loads, and it checks that no input pin but the scan inputs and the moved scan-output pins changed its driver (333ee32). ``make check-scan-order`` runs it on the placed database and shifts the result through all chains; its bad case moves one buffer input and must fail. Both run in CI. On route-8's placed database the old walk moved no functional pin, because there every flop hangs on one clock net and the chains keep their last flops; only the leaf order after the tree moves them. So the CI case does not reproduce route-8's fault, and the check inside the stitching is what stops a run at the tree step if it recurs.

Trial t5 ran the tree step of the current flow (333ee32) on route-8's placed database. The stitching gave the same leaf changes as in route-8 (9,412 to 2,214), its check found the drivers of all 99,622 functional pins unchanged, and the inverters in front of ``u_l2q.data_q[0][11]`` and ``[13]`` are again driven from ``u_l2q.middle_data_q[11]`` and ``[13]``.

The layout's timing, clocks and slew are those of a netlist that differs from the intended one in two buffer inputs; they are read below as route-8's figures.

Stage figures
-------------

============================================  ========================  ========================  ========================
Figure (OpenROAD, stage estimates)            Route-6                   Route-7                   Route-8
============================================  ========================  ========================  ========================
Synthesized cells                             44,220                    42,977                    42,811
Placement, worst setup / TNS (flow SDC)       -19.3 / -40.6 ps          -3.5 / -7.9 ps            -40.2 / -117.8 ps
Registers beyond 15 um of their leaf          not measured              1,720 before, 189 after   1,374 before, 0 after
Leaf changes along the chains                 not measured              9,559 to 2,070            9,412 to 2,214
Setup after the tree's repair                 not compared              not compared              +1.3 ps
Hold after the tree's repair                  not compared              not compared              -12.7 ps
Hold cells after the tree                     7,828                     3,944                     4,193
Global route                                  325 s                     1,255 s, one NDR dropped  163 s
Setup before / after global-route repair      -171.6 / -85.5 ps         -257.0 / -211.0 ps        -170.0 / +0.0 ps
Hold before / after global-route repair       -136.3 / -5.3 ps          -61.9 / -0.3 ps           -103.5 / -20.1 ps
After hold repair and the incremental route   not compared              stopped (22.4 um moves)   setup -56.7 ps, hold -20.1
                                                                                                  ps, moves up to 12.0 um
Global-route step                             not compared              stopped                   53 min 29 s
Detailed route                                85 min, 0 violations      not run                   1 h 55 min 39 s, 0
                                                                                                  violations
Hold cells in the final database              11,087 (1,127.9 um2)      not run                   7,405 (752.4 um2)
Of them on scan inputs                        7,187                     not run                   1,555
Of them on input port paths                   not counted               not run                   2,329
Clock tree cells                              1,699 (612.8 um2)         not run                   2,419 (789.7 um2)
Placed cells                                  61,073                    not run                   57,094
============================================  ========================  ========================  ========================

The layout took 13,007 s (3 h 37 min) and the views, own checks and sign-off beside each other 1,715 s, 14,722 s in all (runs/reports/route-8-steps.txt).

Sign-off figures
----------------

=====================================  =================================  =================================
Figure                                 Route-6 (RTL of b201767)           Route-8 (RTL of 3c8f529)
=====================================  =================================  =================================
Setup func SS / TT / FF                -86.7 / +44.3 / +81.1 ps           -85.8 / +101.6 / +167.1 ps
Setup endpoints missing at SS          152 registers, 72 outputs          142
Hold SS / TT / FF                      -5.0 / -3.1 / -11.9 ps             -11.0 / +1.9 / -7.9 ps
Port registers from the mean, SS       94.0 ps, 285 beyond 47.15 ps       70.5 ps, 466 beyond
Port registers from the mean, FF       414 beyond                         82.3 ps, 322 beyond
Clock pin slew at TT                   285.8 ps, 58 pins over 60 ps       33.9 ps, met
Pins over 320 ps of slew, SS           61                                 59
Placed cells, utilization              61,073, 58.8%                      57,094, 58.2%
Die                                    246.24 x 164.16 um                 245.43 x 163.62 um (40,157 um2)
Routing, DRC, LVS                      clean                              clean
Equivalence, RTL match, gate level     pass                               fail (scan stitching fault)
Power, IR                              see the README                     not run (gate-level bench fails)
=====================================  =================================  =================================

The floorplan sizes the core for 52% utilization from the synthesized area, so the smaller netlist gave a die of 245.43 x 163.62 um, within the outline fixed at freeze (at most 40,423 um2).

The setup miss at SS is on input paths, not on the slot load that route-6 missed. The worst, ``req_addr[37]`` into ``u_reqq.g_entry[3].entry_address_q[37]``, spends 416 of its 480 ps in three cells placed for hold: ``hold18569`` from the tree step's repair and ``hold21022`` and ``hold21335`` (HB4xp67, the last driving 11.3 fF at 272 ps of slew) from global route's. The worst ``l2fill_data`` input into the fill unit carries two HB4xp67 cells (275 of 327 ps on global-route estimates). Input ports have a minimum delay of 0 from the mean clock arrival, so every input register whose clock comes later than the mean needs its path delayed at FF, and a delay cell costs roughly two to three times as much at SS as it gives at FF. Global route's hold repair was to keep 50 ps of setup slack on its own estimate, but after its incremental route the estimate read -56.7 ps, and the tree step's hold repair has no setup margin at all. Of the 7,405 hold cells, 2,329 sit on input port paths. The hold misses left are ``l2fill_valid`` into the fill unit's wake register at SS (1 endpoint) and scan inputs in the L2 queue at FF (7 endpoints).

The port window shrank at SS and FF from route-6's but still misses, and more registers lie beyond it at SS. Clock pin slew is met for the first time, since no register hangs beyond 15 um of its leaf buffer. The slew misses are now on the inputs of leaf buffers (worst ``clkbuf_leaf_13__37514_/A``, 380.7 ps at SS), not on the scan enable tree.

Power on route-8's layout with the netlist corrected
----------------------------------------------------

To measure the clock gate changes LC-7 to LC-11 on a layout, the two faulty buffer inputs were reconnected in a copy of route-8's final database, by connectivity only: ``place14347/A`` and ``place14324/A`` back to the outputs of ``u_l2q.middle_data_q[11]`` and ``[13]``, and the scan-output buffers ``output2752/A`` and ``output2751/A`` to the chains' new last flops. The wires were left as routed, and the parasitics are route-8's own extraction (``POWER_SPEF``), which leaves 8 of 59,123 nets unannotated. ``make check-power`` and ``make power-report`` ran on that copy; the bench windows pass on its netlist, and the check passes.

======  ========  ===========================  ==========  ============
Corner  Load      Clock / registers / logic    Cells (mW)  Of full load
======  ========  ===========================  ==========  ============
TT      idle      1.657 / 0.077 / 0.054        1.789       5.8%
TT      quarter   5.166 / 2.112 / 3.955        11.233      36.2%
TT      full      10.723 / 7.339 / 12.952      31.015      100%
SS      quarter   4.545 / 1.716 / 3.477        9.738       37.9%
FF      quarter   7.141 / 2.716 / 5.181        15.038      36.3%
======  ========  ===========================  ==========  ============

The quarter-load run took 0.2343 requests per cycle with 23.3% stores, and the full-load run 0.9330 of 0.9373 offered with 25.0% stores. Macro power is 1.68, 7.93 and 24.08 mW at idle, quarter and full load (typical-only views, estimates). No SRAM enable toggles at idle. The quarter-load ratio fell from route-6's 40.8% to 36.2%, against the 34% estimated before layout; the clock tree's share at quarter load is 46% of the standard-cell power. These figures are estimates until a layout with the fix is signed off (runs/reports/route-8-power.txt).

Trial t5 also gave the tree step's hold repair the 50 ps setup margin that global route's has. On placement estimates it changed almost nothing: 4,196 hold cells after the tree against route-8's 4,193, 1,379 of them on input port paths against 1,417, and hold after repair -15.1 ps against -12.7 ps. Those paths show ample setup slack until the wires are routed, so a margin at the tree cannot keep the delay cells off them. The trial was stopped after the tree and the change was not kept. The input paths need their capturing registers' clocks nearer the mean arrival (the port window), or hold repair judged on routed wires.

Repair on the routed database, second run on route-6's database
---------------------------------------------------------------

The repair stage (flow/route_eco.tcl, ``make do-route-eco``) ran again on route-6's routed database, on 8 threads beside route-8. Its timing before repair read as before (setup -86.7 ps, hold -6.1 ps at SS and -11.9 ps at FF), and after repair the estimate was hold +3.1 ps at SS and -8.8 ps at FF with no slew or capacitance miss, for 28 added and 3 resized cells and 54 nets to route again. The router's first pass took 37 minutes and left 1,133 violations, its second 32 minutes and left 933, and the run was stopped in the third. The first pass visits every tile of the die even when only 54 nets are open, and the violations it reports include some on nets that were not touched (357 a third of the way through a pass on the untouched database). At this rate the repair costs about as much as a whole detailed route, so it stays out of ``make signoff``, and the hold it was meant to take is left in the misses above.

Not run
-------

The power check and the power report on route-8's netlist as built (they need the bench to pass on it). Sign-off's power and IR drop. The repair on the routed database. A second sign-off of route-8's layout after the pending rows were brought to its figures, since the netlist fault would fail it again.
