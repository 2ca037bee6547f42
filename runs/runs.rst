Run table
=========

One row for each run that decided something. Placement runs are ``make ci-flow`` (synthesis, floorplan, power grid, scan, global and detailed placement) timed at SS in func mode with 5% OCV, 10% on the macros and 28 ps of setup uncertainty, with ideal clocks and placement parasitics. Cells are synthesized standard cells plus the 13 macros. Overflow is the global placer's share of overflowed tiles at its last iteration for placement runs, and global route's overflow count for routed runs. Hold, DRC and routing overflow are not measured before routing. Routed figures marked sign-off come from the ``signoff`` command on extracted parasitics, the others from OpenROAD's own estimate at the stage named.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Utilization
     - Record
   * - synth-1
     - before 85ef353, 32 entries
     - synthesis
     - 36,176
     -
     -
     -
     -
     -
     -
     - place-1-first.rst
   * - place-1
     - before 85ef353, 32 entries, port enables gated
     - placement
     - 36,443
     - +22.0
     - 0
     - not run
     - not read
     - not run
     - 52.9%
     - place-1-first.rst
   * - place-2
     - before 85ef353, 32 entries, port enables ungated
     - placement
     - 42,025
     - -48.1
     - -13.2
     - not run
     - 2.5%
     - not run
     - 52.9%
     - place-1-first.rst
   * - cts-trial-1
     - as place-2
     - clock tree, stock settings
     - 42,025
     - -48.75
     -
     - -98.8 ps, 1,091 endpoints after 21 min of repair
     -
     - not run
     -
     - cts-trial.rst
   * - place-3
     - d1ca4be with 48 entries
     - placement
     - 38,656
     - -212.2
     - -97.8
     - not run
     - 2.45%
     - not run
     - 53.7%
     - place-2-pmt48.rst
   * - place-4a
     - 9bfa587
     - placement
     - 42,487
     - -73.5
     - -14.1
     - not run
     - 2.40%
     - not run
     - 53.2%
     - place-2-pmt48.rst
   * - place-4b
     - 29b3f58
     - placement
     - 42,591
     - -241.2
     - -89.7
     - not run
     - 2.14%
     - not run
     - 53.7%
     - place-2-pmt48.rst
   * - place-4c
     - 29b3f58 with the output register restored, no repair at placement
     - placement
     - 42,871
     - -112.8
     - -41.7
     - not run
     - 2.42%
     - not run
     - 53.1%
     - place-2-pmt48.rst
   * - place-5
     - the commit that adds flow/place.tcl's repair (see the README)
     - placement with setup repair
     - 42,871
     - -0.6
     - -0.0007
     - not run
     - 2.42%
     - not run
     - 53.1%
     - place-2-pmt48.rst
   * - cts-trial-2
     - d1ca4be with 48 entries (placement of 07:16)
     - clock tree with ICGx4 gates and branch balancing
     -
     - -156.8
     -
     - -6.6 ps SS, -6.2 ps FF, 6,671 hold buffers
     -
     - not run
     - 58%
     - cts-trial.rst
   * - grt-trial-1
     - as cts-trial-2
     - global route
     -
     - -386.4
     -
     - -2.2 ps SS, -3.2 ps FF, 8,166 hold buffers
     - 0
     - not run
     -
     - cts-trial.rst
   * - route-1
     - ad0b2b4 (one L2 output register)
     - global route, stopped
     - 42,871
     - -155.1 at global route
     -
     - met at the tree with the 8 ps margin
     - 0 after 24 extra iterations
     - not run
     - 57%
     - route-1-first-pass.rst
   * - route-2
     - cae8ca5 (two L2 output slots)
     - GDS and the whole sign-off
     - 42,910
     - -103.6 sign-off (-193.0 at global route)
     - -8.96 sign-off, outputs
     - -17.2 ps at FF, sign-off
     - 0
     - 0 router violations; DRC and LVS pass
     - 58.7%
     - route-1-first-pass.rst
   * - route-3a, route-3b
     - cae8ca5, tree of BUFx12
     - global route, failed
     - 42,923
     - +0.1 after the tree
     -
     - met at the tree
     - 268 and 231
     - not run
     -
     - route-1-first-pass.rst
   * - route-4
     - cae8ca5, branches balanced on global routes
     - global route, balancing stopped (EST-0104)
     - 42,923
     -
     -
     -
     - 0
     - not run
     -
     - route-1-first-pass.rst
   * - route-5
     - b201767 (head pointer copies), clean checkout, ``make signoff``
     - global route, stopped with GRT-0228
     - 44,233
     - -223.5 at global route
     -
     - -29.2 ps at global route, fill inputs
     - 0
     - not run
     - 58% at global route
     - route-5-clean-rebuild.rst
   * - c0, c1, c2, r3b
     - b201767's placement, clock tree trials
     - clock tree
     - 44,233
     - +0.2 to +1.1 after the tree
     -
     - -27.9, -9.1, -1.0 and -3.2 ps after the tree
     -
     - not run
     -
     - route-5-clean-rebuild.rst
   * - route-6
     - 5c6eed8 (RTL of b201767), clean checkout, ``make signoff``
     - GDS, views, own checks and the whole sign-off (SIGNOFF FAIL)
     - 44,220
     - -86.7 sign-off (-58.9 at global route)
     - -2.70 registers, -0.90 outputs, sign-off
     - -11.9 ps at FF, sign-off
     - 0
     - 0 router violations; DRC and LVS pass
     - 58.8%
     - route-5-clean-rebuild.rst
   * - t1
     - route-6's placement (RTL of b201767), leaf reach, chain order, hold setup margin
     - global route
     - 44,220
     - -32.5 at global route
     - -0.88 at global route
     - -28.2 ps at global route, fill inputs
     - 0
     - not run
     -
     - route-7-closure.rst
   * - t3
     - route-6's floorplan (RTL of b201767), L2 request output region
     - placement
     - 44,220
     - +8.5 at placement
     - 0
     - not run
     - not read
     - not run
     - 54%
     - route-7-closure.rst
   * - route-7
     - ed3fbf9 (RTL changes LC-7 to LC-13), clean checkout, ``make signoff``
     - global route, stopped in the incremental pass after hold repair
     - 42,977
     - -211.0 at global route (request queue entry gates)
     - -44.8 at global route
     - -0.3 ps at global route
     - 0 before repair
     - not run
     -
     - route-7-closure.rst
   * - e2
     - route-6's routed database, repair on the routed database (``make do-route-eco``)
     - detailed route of the repair, stopped in the third pass
     - 44,220
     - -86.7 before and after repair (repair leaves setup alone)
     -
     - +3.1 ps at SS, -8.8 ps at FF, repair estimate
     -
     - 1,133 after the first pass, 933 after the second
     -
     - route-8.rst
   * - route-8
     - 167e815 (RTL changes LC-7 to LC-14), clean checkout, ``make signoff``
     - GDS, views, own checks and the whole sign-off (SIGNOFF FAIL: scan stitching fault in the final netlist, fixed in 333ee32)
     - 42,811
     - -85.8 sign-off (-56.7 at global route)
     - -2.15 sign-off
     - -11.0 ps at SS, -7.9 ps at FF, sign-off
     - 0
     - 0 router violations; DRC and LVS pass
     - 58.2%
     - route-8.rst
   * - t5
     - route-8's placement (RTL of 3c8f529), stitching fix (333ee32), 50 ps setup margin for the tree's hold repair
     - clock tree, stopped
     - 42,811
     - +1.3 after the tree's repair
     -
     - -15.1 ps after the tree's repair (4,196 hold cells)
     -
     - not run
     -
     - route-8.rst
   * - route-9
     - 7b44315 (route-8's RTL and flow with the stitching fix 333ee32), clean checkout, ``make signoff``
     - detailed route, in its third optimization pass when the session landed
     - 42,811
     - -53.8 at global route
     -
     - -31.8 ps at global route
     - 0
     - 2,057 router violations after detailed route's second optimization pass
     -
     - route-9.rst
   * - t6
     - route-9's placement, trunk bounds and leaf balancing in the tree step
     - global route
     - 42,811
     - -128.6 at global route (+5.1 after the tree's repair)
     -
     - +1.1 ps at global route (-4.3 ps after the tree's repair, 3,580 hold cells)
     - 0
     - not run
     -
     - route-9.rst
   * - route-10
     - a3be89a (route-9's RTL and flow), clean checkout, ``make signoff``, release run 1.0
     - sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - 42,798
     - -58.5 sign-off SS (55 endpoints); +83.8 TT, +133.2 FF
     -
     - -35.6 ps SS, -13.2 ps TT, -19.7 ps FF (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 58.0%
     - route-10.rst
   * - e3
     - route-10's routed database, repair on the routed database (``make do-route-eco``) at e685152
     - hold repair, stopped by an assertion in the timer before its detailed route
     - 42,798
     - -58.5 before repair (repair leaves setup alone)
     -
     - -35.3 ps at SS before and after hold repair (19 hold buffers for 206 endpoints)
     -
     - not run
     -
     - route-10.rst
   * - e4
     - route-10's routed database, repair on the routed database with the fix of c453f4b
     - detailed route of the repair, stopped after its second pass
     - 42,798
     - -58.5 before repair (repair leaves setup alone)
     -
     - +2.1 ps at SS, -19.7 ps at FF, repair estimate (33 cells added)
     -
     - 3,297 after the first pass, 3,120 after the second
     -
     - route-10.rst
   * - d1
     - route-10's global-route database, detailed route's first pass alone (12 threads)
     - first pass of detailed route, 52 min 16 s
     - 42,798
     -
     -
     -
     -
     - 22,500 after the first pass
     -
     - route-time.rst
   * - g1
     - route-10's global-route database, global route again with layer adjustment 0.5/0.4/0.3 on M2/M3/M4, then as d1
     - first pass of detailed route, stopped at 60%
     - 42,798
     -
     -
     -
     -
     - 7,508 at 60% of the first pass (d1 9,218)
     -
     - route-time.rst
   * - r1
     - route-10's untouched routed database, detailed route's first pass alone (12 threads)
     - first pass of detailed route, 55 min 53 s
     - 42,798
     -
     -
     -
     -
     - 3,115 after the first pass, 2,960 of them on clock nets
     -
     - route-time.rst
   * - c1
     - route-10's untouched routed database, the router's checker alone in 12 boxes
     - check, 355 s
     - 42,798
     -
     -
     -
     -
     - 787 checker violations, none on M1
     -
     - route-time.rst
   * - route-11
     - dccba96 (route-10's RTL and flow, repair on the routed database in ``make signoff`` with the tree's rules taken off before its route), ``make signoff`` continuing from global route built earlier in the same empty build folder, new machine
     - sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - 42,798
     - -58.5 sign-off SS (51 endpoints); +83.9 TT, +133.2 FF
     -
     - +11.9 ps SS, +4.3 ps TT, -19.5 ps FF (sign-off, 150 endpoints)
     - 0
     - repair route 193 after its first pass, 0 after its fourth; 0 router violations, DRC and LVS pass
     - 58.0%
     - route-11.rst
   * - a1
     - route-11's global-route database, detailed route's first pass alone with the rule taken off all 559 clock nets (12 threads)
     - first pass of detailed route, 9 min 40 s beside another run
     - 42,798
     -
     -
     -
     -
     - 19,337 after the first pass (22,500 with the rules), 1 h 30 min of processor time against 3 h 54 min
     -
     - route-11.rst
   * - n1
     - route-11's placed database, tree step and global route with the rule taken off the 112 leaf nets (2 threads)
     - global route
     - 42,798
     - -106.5 after global-route repair (route-11 -53.8)
     -
     - -49.5 ps after global-route repair (route-11 -31.8)
     - 0
     - not run
     -
     - route-11.rst
   * - route-11c
     - dccba96, fresh clone, empty build folder and empty HOME, ``make signoff``
     - stopped in detailed route after 3,351 s of layout, once the repair's dont-use fault was found
     - 42,798
     -
     -
     -
     -
     - not reached
     -
     - route-11.rst
   * - route-12
     - cb910d8 (dccba96 with the repair applying the flow's dont-use list), ``make signoff`` from route-11's detailed route in the same build folder
     - sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - 42,798
     - -58.5 sign-off SS (49 endpoints); +82.9 TT, +133.2 FF
     -
     - +12.4 ps SS, +3.3 ps TT, -19.5 ps FF (sign-off, 150 endpoints)
     - 0
     - repair route 201 after its first pass, 0 after its fourth; 0 router violations, DRC and LVS pass
     - 58.0%
     - route-12.rst
   * - route-13
     - 1760bfb (flow, constraints and RTL of cb910d8), fresh clone, empty build folder and empty HOME, ``make signoff``, 10,780 s
     - sign-off, SIGNOFF OPEN (slack, clocks, electrical)
     - 42,798
     - -58.5 sign-off SS (49 endpoints); +82.9 TT, +133.2 FF
     -
     - +12.4 ps SS, +3.3 ps TT, -19.5 ps FF (sign-off, 150 endpoints)
     - 0
     - first route 22,500 after its first pass, 0 router violations; repair route 201 after its first pass, 0 after its fourth; DRC and LVS pass
     - 58.0%
     - route-13.rst
   * - c1
     - 479a4cb to 278b6d9 (clock built by design) on route-13's placed database; ``make do-cts`` and ``make do-grt`` in a clone, 8 threads
     - global route (stopped at its repair by EST-0104 twice)
     - 42,798
     - tree: +1.2 after its repair (OpenROAD, SS)
     -
     - tree: +5.0 ps SS, +4.9 ps FF after its repair (OpenROAD)
     - not read
     - not run
     - not read
     - clock-plan.rst
   * - route-14
     - 479a4cb fresh clone, empty build folder and empty HOME, ``make signoff``, resumed at global route on 278b6d9 with the stages to the tree kept
     - sign-off, SIGNOFF OPEN after the pending rows of clocks and electrical were removed (slack)
     - 42,798
     - -116.2 sign-off SS (33 endpoints); +51.2 TT, +139.2 FF
     - -0.9 (sign-off SS, func)
     - +1.9 ps SS, +3.2 ps TT, +0.8 ps FF (sign-off)
     - 0
     - first route 18,961 after its first pass, 0 after its seventh; repair route 374 after its first pass, 0 at the end; DRC and LVS pass
     - 55.9%
     - route-14.rst
   * - e1 to e4
     - f95136a and 677096d and their forms before commit, the repair stage on route-14's detailed route, 8 threads
     - repair stage and sign-off's slack group
     - 42,798
     - e1 -37.4, e2 -34.9, e4 +9.2 (sign-off SS); e3 -9.5 (the stage's own)
     - e1 -0.5, e2 -0.04 (sign-off SS, func)
     - e1 +3.0 ps SS, +2.3 ps FF; e4 +7.9 ps (sign-off)
     - 0
     - 0 router violations; e4 LVS fails on 12 nets (route-15a)
     - not read
     - route-15.rst
   * - route-15a
     - 677096d fresh clone, empty build folder and empty HOME, ``make signoff``
     - sign-off, SIGNOFF FAIL (routing, LVS, parasitics: 12 nets without wires)
     - 42,798
     - +9.2 sign-off SS; +123.5 TT, +183.3 FF
     - 0
     - +9.1 ps SS, +10.3 ps TT, +7.9 ps FF (sign-off)
     - 0
     - layout to the detailed route the same as route-14's; repair route 1,017 after its first pass, 0 at the end; 12 nets without wires
     - not read
     - route-15.rst
   * - route-15b
     - 4223c70 on route-15a's build (clone moved, stages from the repair on built again), empty HOME, ``make signoff``
     - sign-off, SIGNOFF PASS
     - 42,798
     - +8.7 sign-off SS; +122.3 TT, +183.3 FF
     - 0
     - +9.0 ps SS, +9.0 ps TT, +7.9 ps FF (sign-off)
     - 0
     - repair route 0 violations at the end; routing, DRC and LVS pass
     - not read
     - route-15.rst
   * - route-15
     - 4223c70 fresh clone, empty build folder and empty HOME, ``make signoff``
     - sign-off, SIGNOFF PASS
     - 42,798
     - +8.7 sign-off SS; +122.3 TT, +183.3 FF
     - 0
     - +9.0 ps SS, +9.0 ps TT, +7.9 ps FF (sign-off)
     - 0
     - routing, DRC and LVS pass; every sign-off figure equal to route-15b's
     - not read
     - route-15.rst
   * - route-16a
     - 3ac1821 with the bump array of a3e72fd, working copy, ``make final`` on 12 threads
     - global route, stopped for the grid change
     - not read
     - 0.0 at the tree (SS)
     - not read
     - +5.1 ps SS at the tree
     - 0
     - not run
     - 53.0% placed
     - route-16.rst
   * - route-16
     - f65c45b fresh clone, empty build folder and empty HOME, ``make signoff``
     - sign-off, SIGNOFF FAIL (slack, electrical)
     - 43,391
     - -85.3 sign-off SS (202 endpoints, -3.761 ns); +125.6 TT, +172.2 FF
     - -3.761
     - +12.8 ps SS, +12.0 ps TT, +7.9 ps FF (sign-off)
     - 0
     - routing, DRC and LVS pass
     - not read
     - route-16.rst
   * - route-17
     - 9bb1af3 fresh clone (moved to c8390b7 during the layout), empty build folder and empty HOME, ``make signoff``
     - repair on the routed database, stopped: its route left 737 violations after a DRT-1231 retry
     - not read
     - -19.2 at global route (SS), +10.3 after the repair's threshold-voltage pass, before its route
     - not read
     - not read
     - 0
     - 737 router violations in the repair's route
     - not read
     - route-16.rst
   * - route-17b
     - route-17's build moved to 1d4505f, ``make do-route-eco`` and ``make signoff``
     - sign-off, SIGNOFF FAIL only on the two pending rows of route-16's misses, which had nothing left to fail; emptied in 07e03f3
     - 42,603
     - +5.3 sign-off SS; +123.0 TT, +181.5 FF
     - 0
     - +6.8 ps SS, +8.2 ps TT, +5.9 ps FF (sign-off)
     - 0
     - routing, DRC and LVS pass
     - not read
     - route-16.rst
   * - route-18
     - 1d4505f fresh clone (moved to 07e03f3 before its sign-off), empty build folder and empty HOME, ``make signoff``
     - sign-off, SIGNOFF PASS (27 groups); release 1.2
     - 42,603
     - +5.3 sign-off SS; +123.0 TT, +181.5 FF
     - 0
     - +6.8 ps SS, +8.2 ps TT, +5.9 ps FF (sign-off)
     - 0
     - routing, DRC and LVS pass
     - 52.9% placed
     - route-16.rst
