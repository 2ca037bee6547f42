Run route-16: three RTL fixes, the 50 um bump array at SS and a third of all M7
================================================================================

Route-16 is one ``make signoff`` in a fresh clone of f65c45b with an empty build folder and an empty HOME, the layout on 14 threads. It carries three RTL fixes (commit 3ac1821, design review LC-30 to LC-32), the bump array and M7 share (a3e72fd, LC-33 and LC-34), and the power grid that the new bump array needed (f65c45b). It ended SIGNOFF FAIL on setup at SS and slew, both from the form of the victim-choice fix, which 9bb1af3 changed. Route-17 is the run of that commit. Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

RTL fixes
---------

Each new testbench case was run on the RTL of release 1.1 and on the fixed RTL, in Verilator with the bench's own files (runs/reports/route-16-bench.txt).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case (run)
     - Release 1.1 RTL
     - Fixed RTL
   * - ``mbist_status_stream`` (``mbist``)
     - Fails: ``STATUS`` read 5 ``clk`` edges after the write (address phase in the write's data phase) returns 0x6 after a pass and 0x0 after power-on, and a read 21 edges after it returns 0x6. With only the held command term, the first read still fails.
     - Passes: 993 reads of 0x1 until ``MBIST_DONE``, then 0x6, after a pass and after a core reset
   * - ``fill_retry_after_free`` (``fills``)
     - Fails: A, B or C misses a second time in every variant
     - Passes in the 6 variants and with 1 to 47 entries held
   * - ``reset_overlap_with_owed_fill`` (``core_reset``)
     - Fails: ``probe_ack_valid`` falls before ``probe_ack_ready``, the new miss reuses index 0 while both of its beats are owed, and its load returns data of no L2 version
     - Passes: owed index 0, new miss on index 1, one acknowledgement with hit 1

The first sweep of ``fill_retry_after_free`` failed on the fixed RTL in its first case, because the set held four lines from earlier cases and D took a valid way by round robin, as the specification allows. Each case now empties its set first by four misses and probes of their lines. The sign-off mutant draw on 3ac1821 then caught mutant 21, which leaves out the freed entry for entry 41 only and had survived the first form of the case, which used entry 0. ``signoff run ... --only design,bench,coverage,mutants`` passed with 99.2% of lines, 98.3% of branches, 90.0% of all mutants and 95.0% of control mutants, survivors 3, 10, 23 and 95.

Route-16a: preview in the working copy
---------------------------------------

Route-16a built the layout in the working copy from the RTL of 3ac1821 and the bump array of a3e72fd on 12 threads, and was stopped at global route once the drop estimate below called for a new grid. Its floorplan check on the earlier and the new ``power_grid_post.tcl`` is runs/reports/route-16-floorplan-check.txt. At the tree its setup WNS at SS was 0.0 ps and hold +5.1 ps. Global route had no overflow, with M5 9.95%, M6 46.06% and M7 0.72% used.

Static drop at SS
-----------------

Sign-off's IR check needs the routed database, so the grid was chosen from OpenROAD's ``analyze_power_grid`` on route-16a's placement, at 0.63 V, with 25 mW of standard-cell power spread by cell area and the limits' macro power, 104 mW in all, fed from 16 um sources at the bumps. For the earlier bump map it gave 12.7 mV on VSS, and route-15's sign-off drop of 14.2 mV at 183 mA is 12.8 mV at this current, so the estimate and sign-off agreed there.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Grid (estimate at 0.63 V, 104 mW)
     - VDD
     - VSS
   * - earlier bump map, earlier grid
     - 1.50%
     - 2.02%
   * - 50 um array, earlier grid
     - 1.87%
     - 2.22%
   * - the same with M1 and M2 without resistance
     - 1.70%
     - 1.97%
   * - the same with M3 to M6 without resistance
     - 1.24%
     - 1.18%
   * - the same with M7 without resistance
     - 1.37%
     - 1.35%
   * - the same with M8 and M9 without resistance
     - 1.29%
     - 1.17%
   * - M8 and M9 2.0 um every 3 um
     - 1.79%
     - 2.18%
   * - and M5 every 2.7 um
     - 1.73%
     - 1.95%
   * - and M6 0.416 um
     - 1.65%
     - 1.81%
   * - M8 and M9 1.8 um, M5 every 2.7 um, M6 0.416 um
     - 1.72%
     - 1.91%
   * - and M7 every 2.7 um (f65c45b)
     - 1.58%
     - 1.59%

A trial with M7 every 2.7 um and the old M7 blockages left in place gave a drop over 100% on VDD, a solver fault, and was run again with them removed. Widening M8 and M9 alone, which the bump change first called for, gains little, because at the estimate about half of the drop lies below M8. M8 and M9 stay at 1.8 um, below the 2 um maximum width of the kit's rules and the 1.805 um above which a via needs two cuts. Scaled to the expected sign-off power of about 127 mW at SS the estimate of f65c45b's grid was about 1.9% on each rail.

Route-16
--------

Route-16 took 8,597 s: 6,794 s for the layout and the rest for the views, own checks and sign-off beside each other (runs/reports/route-16-steps.txt). The ``signoff`` command gave SIGNOFF FAIL: 25 groups pass, and slack and electrical fail (runs/reports/route-16-signoff.txt). The own check ``check-scan`` failed too, because its trace still looked for the synchronizer ``u_fabric_in_core_sync`` that ``u_por_sync`` replaced; c8390b7 renames it, and the check then passed on route-16's database.

.. code-block:: text

   fail setup/func/SS -0.085314 ns (at least 0), u_fill.fill_entry[0]$_DFFE_PP_/QN to clkgate_1037/ENA; 202 of 27596 endpoints miss, by 3.761 ns in all
   fail slew/func/SS: 35 pins over; worst _40200_/B 0.3394 ns (at most 0.32)
   pass drop/VSS 2.0519 % (at most 2.4), 12.9 mV at u_tagpipe.u_tag_way0.u_macro (77.374, 57.024)
   pass drop/VDD 1.9565 % (at most 2.4), 12.3 mV at u_tagpipe.u_tag_way2.u_macro (77.374, 23.04)

Every failing path starts at ``u_fill.fill_entry[0]``, whose net drove 109 loads (98 fF) through a ``BUFx24`` and spent about 150 ps in its wire, and ends at ``t_reserved_q`` or at clock-gate enables of the pending-miss table and tag stage. The net grew with the 48 comparisons of ``free_entry`` that 3ac1821 added to the reserved-way search. The repair on the routed database saw -69.8 ps before it, -11.4 ps after its threshold-voltage repair (70 endpoints, the rest beyond what flavour can give) and -85.3 ps after its own route, which put in 95 delay cells for hold against route-15's 21. Commit 9bb1af3 drops the freed entry's way in the tag stage from the install's row (``walk_row_q``), which stage I already compares with the issue set, and returns the pending-miss table to its form of release 1.1.

The grid, the bump array and the M7 share held: IR passes at SS, DRC and LVS pass with M8 and M9 at 1.8 um, the M7 reservation is 1,283 of 3,847 tracks, and global route had no overflow, with M7 at 0.76% use. The own power report gives standard-cell power at TT of 2.602 mW idle, 9.398 mW at quarter load and 25.040 mW at full load, 10.4% and 37.5% (SS 12.5% and 38.6%, FF 10.3% and 37.6%; runs/reports/route-16-power.txt).

=====================================  ===========================  ==========================
Figure (``signoff`` command)           Route-16                     Route-15
=====================================  ===========================  ==========================
Setup at SS                            -85.3 ps (202 endpoints)     +8.7 ps
Setup at TT, FF                        +125.6 ps, +172.2 ps         +122.3 ps, +183.3 ps
Hold at SS, TT, FF                     +12.8, +12.0, +7.9 ps        +9.0, +9.0, +7.9 ps
Port registers from the mean, SS       26.8 ps                      18.7 ps
Clock pin slew at TT                   34.8 ps                      34.5 ps
Slew misses at SS, TT, FF              35, 40, 58 pins              0
Static drop VSS, VDD                   2.05%, 1.96% at SS           2.03%, 1.56% at TT
Power (workload, SS)                   123.7 mW                     128.1 mW at TT
Wire length                            648,715 um                   629,010 um
Synthesized cells                      43,391                       42,798
=====================================  ===========================  ==========================

Route-17: fresh clone of 9bb1af3, stopped in the repair stage
--------------------------------------------------------------

Route-17 is ``make signoff`` in a fresh clone of 9bb1af3 with an empty build folder and an empty HOME. During its layout the clone was moved to c8390b7, whose only change outside documents is the scan trace's synchronizer name, which no layout stage reads. The figures below are the flow's own, not sign-off's.

====================================================  ==============  ==============
Flow's own figure                                     Route-16        Route-17
====================================================  ==============  ==============
Setup WNS at SS after global route and its repair     -50.9 ps        -19.2 ps
Repair on the routed database, setup at SS before     -69.8 ps        -25.0 ps
the same after threshold-voltage repair, unrouted     -11.4 ps        +10.3 ps
the same after the repair's own route                 -85.3 ps        not reached
====================================================  ==============  ==============

The victim-choice paths no longer lead, and setup at SS came within reach of route-15's figures. The repair's own detailed route then stopped on DRT-1231 at ``u_l2q.mask_q[3][53]/SE``. The stage removed that net's wires and routed again, as it does for that message, which took 1,641 s, and the router left 737 violations (345 shorts, 237 end-of-line keep-outs, 61 metal spacing, 52 cut spacing): 333 on M2, 156 on M3, 109 on M6 and 67 on M4. The densest tiles are at the north core edge between x = 75 and 200 um, along the top of the data macro row, and 132 of them are on one net, ``net19351``. The stage stops on any router violation and keeps the database as ``5_3_route_eco_failed.odb``, so ``make signoff`` ended after 7,169 s with "the layout did not build" and no sign-off ran. In route-16 the same stage routed with no violation and no DRT-1231.

The cause is the router's second call in one session. The router keeps its design between calls and only updates it, and DRT-1231 came from one worker at about 85% of the first call's iteration 0, when that call had found 737 violations. The second call, after pin access, started its iteration 0 at "10% with 737 violations" and its 64 iterations ended on the same 737, most of them in 0 s, so it never worked on them again. Route-17b below repeats the stage with every attempt in a session of its own.

Route-17b: route-17's build with the repair stage of 1d4505f
--------------------------------------------------------------

Commit 1d4505f runs each attempt of the repair's detailed route in an OpenROAD session of its own (``flow/route_eco_route.tcl``): one stopped by DRT-1231 removes the wires of the nets it names and writes the database back, and the next session reads it afresh. OpenROAD reads one database a session, so the checks, the timing of the repaired wires and the filler cells after the route moved to ``flow/route_eco_finish.tcl``, which writes the filler stage's result. Route-17b is route-17's build folder with its checkout moved to 1d4505f: the stamps kept every stage up to the detailed route and cleared the repair and the stages after it. ``make do-route-eco NUM_CORES=14`` and then ``make signoff NUM_CORES=8`` (its layout step on 14 threads, the sign-off command on 8) ran on it, with an empty HOME.

The repair repeated route-17's figures up to its route (setup at SS -25.0 ps before, +10.3 ps after the threshold-voltage pass, 84 cells added, 30 changed in threshold voltage only, 129 nets to route again). The first session stopped on DRT-1231 at ``u_l2q.mask_q[3][53]/SE`` as in route-17 and removed the wires of ``net15215``, the 58-pin scan-enable branch on that pin. Why that pin had no access point in the first session was not traced. The second started its iteration 0 from 0 violations and went 1,022, 77, 69, 1, 1, 0, and the stage's checks passed: 1,778 s for both sessions, 2,451 s for the stage. The flow's own timing after the route was +5.3 ps of setup at SS, hold +7.1 ps at SS and +5.9 ps at FF, and no slew or capacitance miss.

Its sign-off (signoff 1.6d) ended SIGNOFF FAIL with 25 groups passing, and slack and electrical failing only because the pending rows for route-16's misses had nothing left to fail ("nothing fails under the pending row ...: remove the row"); every other item of both groups passed. Commit 07e03f3 emptied ``signoff/pending``. The sign-off was not run again on this build; route-18 is the run of record.

Route-18: fresh clone of 1d4505f, SIGNOFF PASS, release 1.2
------------------------------------------------------------

Route-18 is ``make signoff`` in a fresh clone of 1d4505f with an empty build folder and an empty HOME, the layout on 14 threads. Before its sign-off began, the clone was moved to 07e03f3, whose only change outside documents is the emptied ``signoff/pending``; no layout stage reads it. The run took 12,576 s (runs/reports/route-18-steps.txt). Its layout took 11,141 s: route-17b's sign-off ran beside its detailed route, the two together would have needed more than the machine's 47 GB, so the detailed route was held stopped (SIGSTOP) for about 45 minutes, and global route and the tree also ran slower beside other work. The views, own checks and sign-off took 1,435 s.

Every stage up to the detailed route repeated route-17: the same counts of violations in each iteration of the detailed route, and the repair stage the same figures as route-17b, with the same DRT-1231 in its first route session and a clean route in its second (2,132 s for the stage). The final DEF, header left out, has the same MD5 sum as route-17b's, so the layout of route-17b and route-18 is one layout.

Its sign-off (signoff 1.6d) ended **SIGNOFF PASS** with 27 groups passing (runs/reports/route-18-signoff.txt), and wrote its figures to ``runs/signoff.csv`` with ``--record``. Every figure with a macro path or macro power rests on the typical-only SRAM views and is an estimate.

=====================================  ===========================  ==========================
Figure (``signoff`` command)           Route-18                     Route-16
=====================================  ===========================  ==========================
Setup at SS                            +5.3 ps                      -85.3 ps (202 endpoints)
Setup at TT, FF                        +123.0 ps, +181.5 ps         +125.6 ps, +172.2 ps
Hold at SS, TT, FF                     +6.8, +8.2, +5.9 ps          +12.8, +12.0, +7.9 ps
Port registers from the mean, SS       29.6 ps                      26.8 ps
Clock pin slew at TT                   36.3 ps                      34.8 ps
Slew misses at SS, TT, FF              0                            35, 40, 58 pins
Static drop VSS, VDD                   2.05%, 1.96% at SS           2.05%, 1.96% at SS
Power (workload, SS)                   123.3 mW                     123.7 mW
Wire length                            630,182 um                   648,715 um
Synthesized cells                      42,603                       43,391
=====================================  ===========================  ==========================

The worst setup path at SS runs from ``u_l2q.ack_age_q[3][4]`` to a clock-gate enable, and the worst hold path at FF from ``probe_valid`` to ``u_probe.hit_q[0]``, a pin within the repair's 8 ps hold margin that it left without a delay cell, because its setup slack (72.6 ps) was under the 100 ps that the repair keeps. Both margins are thin. The flow's own figures after the repair (+5.3 ps setup at SS, +5.9 ps hold at FF) match sign-off's.

Power at TT (``make power-report``): standard cells 2.421 mW idle, 8.997 mW at quarter load and 24.466 mW at full load, so idle is 9.9% and quarter load 36.8% of full load (SS 12.1% and 37.9%, FF 9.8% and 36.8%); runs/reports/route-18-power.txt.

``signoff run --release`` on route-18's build, run after it with its own output folder and on 12 threads, gave SIGNOFF PASS with 28 groups passing in 1,334 s (runs/reports/route-18-release.txt). Its record group compared the figures that route-18's sign-off had written to ``runs/signoff.csv`` in the clone, the file committed here. Route-18 at commit 07e03f3 is release 1.2.
