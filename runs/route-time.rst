Detailed route time on route-10's database
==========================================

Route-10's detailed route took 4 h 16 min of its 7 h ``make signoff`` (15,726 s for the ``detailed_route`` command on 14 threads), and the repair on the routed database (e4) spent 62 min in its router's first pass for 67 changed nets. Both keep the repair stage out of ``make signoff``, since the two together cannot end within a working session. This record reads where the router's time goes. All runs below are OpenROAD 26Q2 on copies of route-10's stage databases (commit a3be89a's flow), with nothing else running beside them unless said. None of them changes the flow, and none has a sign-off figure.

Runs
----

- d0: ``detailed_route -verbose 2`` on route-10's global-route database (5_1_grt.odb), which prints each worker's tile and its set-up, routing and wrap-up times, on 8 threads, stopped after 651 worker tiles of the first pass; the same on the platform's gcd example on 4 threads.
- d1: ``detailed_route -droute_end_iter 0 -output_drc`` on the same database, on 12 threads: the router's first pass alone, with its violations written out.
- g1: ``global_route`` again on the same database with less M2 to M4 capacity (layer adjustment 0.5 on M2, 0.4 on M3, 0.3 on M4 and the platform's 0.25 on M5 to M7, where route-10 has 0.25 on all), then as d1, on 12 threads, stopped at 60% of the first pass.
- r1: as d1, on route-10's untouched routed database (5_2_route.odb): the first pass of a repair with no change.
- c1: ``drt::check_drc`` on route-10's routed database, which the router ended with 0 violations, read back in a session of its own, first on two 40 x 40 um boxes of the standard-cell band and then over the whole die in 12 boxes, on 12 threads.

Where a pass spends its time
----------------------------

The router splits the die into tiles of 7 by 7 routing cells (3.99 um square, cells of 0.57 um), about 2,500 tiles, and each pass hands every tile to a worker. In d0 the first 532 workers of pass 0 took 3.78 s on average to set up their tile (at most 19.9 s) and 2.30 s to route it (at most 19.9 s); wrapping up took 0.02 s. Set-up is 62% of a worker's time. On the gcd example (4 threads, 8 tiles) the figures are 1.53 s and 1.61 s, so set-up is costly on this kit in any design and two to three times costlier in this block's dense cell band.

In d1 the first pass alone took 52 min 16 s on 12 threads (10 h 2 min of processor time) after 6 min 15 s of pin access, and left 22,500 violations, exactly route-10's figure, so the router repeats itself on the same database. Its memory rose from 1.7 GB after pin access to 25.6 GB at the peak. A whole-die ``check_drc`` started beside it on 3 threads was stopped by the kernel for lack of memory at 30.6 GB, so no other large OpenROAD job can run beside a detailed route of this block on this 47 GB machine.

OpenROAD's router source (``FlexDR::main``) gives the rest: when any net in the database already has wires, the first three passes use an incremental rip-up mode that leaves every net with wires alone and routes only the nets without, and later passes rip up only around violations. Every tile still gets a worker in each of the first passes. So the repair's first pass in e4 cost as much as route-10's (10 h 4 min of processor time against 10 h 51 min) because of the tile visits, not because it rerouted the 55,000 untouched nets. The route-10 record's sentence that this build reroutes the whole die for any change is corrected by this reading.

Where the first pass leaves its violations
------------------------------------------

The 22,500 violations of d1 are end-of-line keep-out on M2 (4,776), re-check marks on M2 and M3 (4,050 and 2,918), shorts on M2 (1,991), metal spacing on M3 (1,487) and end-of-line spacing on M2 (860); the supply nets take part in 1,765 of them. Per 20 um square (columns west to east, rows north to south; the north rows hold the data macros and the band below them the tag and merged-load macros):

.. code-block:: text

   violations after pass 0 (d1)                                   share of area in standard cells (%)
       1     0     0     0     0     0     0     0     0     0     7     3     0      0  0  0  0  0  0  0  1  1  0  0  0  0
       6     0     2     1     4     0     1     0     0     0     2   383    42      0  0  1  8  1  0  1  1  0  0  2 33  9
       6     0    16     0    12     0    28    42    41     0    82   382    11      1  0  4  3  3  0  3 10 12  0 13 40  8
     121    50    33    18   106     8    78   229   192     0   124    69     0     21  6  9  3 20  0  5 20 23  1 22 10  1
     234    41    32    16   200     0     1   153    49     0    92    36     0     24 13  6  5 25  0  3 15 11  0 11  3  1
     377   465   335   223   142    30    70   127   443   382   361   298     2     54 48 41 23 14  2  6 10 35 37 35 40  4
     498   578   477   232   143   118   192   222   831   851   723   342    33     67 77 65 35 19  6 20 18 62 59 54 66  7
     593   625   573   290   285    96   903   425  1235  1016   828   472     9     67 78 64 35 34 14 67 30 75 51 63 67  4
     116   234   157    73    69   397   650   365   471   502   472   195     0     11 25 22 14  9 37 57 22 45 51 49 38  1

Most violations lie in the standard-cell band 20 to 60 um from the south edge, where cells fill 54 to 78% of the area (58% over the whole core after routing) and where the hold cells of the input paths gather (up to 501 in one square on the west side). The densest squares on the east half carry the most violations (up to 1,235). With 22,500 violations spread over most tiles of the band, passes 1 and 2 revisit nearly every tile there and take as long as the first (71 and 48 min in route-10), which is what sets the 4 h 16 min. Why route-8's detailed route took 1 h 56 min in all was not read: its logs were not kept.

Less M2 to M4 capacity at global route (g1)
-------------------------------------------

G1 moved wire off M2: global-route demand on M2 fell from 258,660 to 208,908 and rose on M4 (248,440 to 288,830), M5 (86,575 to 133,245) and M7 (962 to 6,483), with no overflow, 5.9% more wire (809,567 um against 764,493) and 562 s of global route against 299 s. The router's first pass kept its pace (60% of the pass in 21 min 12 s against 21 min 0 s in d1) and had 7,508 violations at that point against d1's 9,218, 19% fewer. G1 was stopped there. A fifth fewer violations does not halve the passes that follow, so global-route capacity alone is not the lever; the cell density in the band is. G1 also did not repair timing on its new routes, so it says nothing about slack.

The routed database read back (c1)
----------------------------------

Route-10's router ended with 0 violations, and the sign-off's DRC group passes on its GDS. Read back from 5_2_route.odb in a new session, the router's own checker reports 144 violations in the box from (160, 20) to (200, 60) um and 95 in the box from (0, 20) to (40, 60) um, in 48 s and 46 s. Only 15 and 3 of them lie within 1 um of the box edge, and none involves a supply net. In the two boxes together they are end-of-line keep-out on M3 and M2 (64 and 59), metal spacing on M3 and M2 (17 and 16), corner spacing, end-of-line spacing and minimum width. Over the whole die, in 12 boxes, the checker reports 787 violations in 355 s: end-of-line keep-out on M3, M2, M5 and M4 (217, 198, 64 and 42), metal spacing on M3 and M2 (57 and 49), corner spacing, end-of-line spacing and minimum width, none on M1 and none with a supply net. The checker's pass over the whole die takes 6 min on 12 threads against 52 min for the router's first pass, so rule checking is a small part of a worker's set-up.

R1 ran the router's first pass on the untouched routed database, as the repair stage would with nothing changed. It took 62 min 42 s with pin access (55 min 53 s for the pass, 10 h 51 min of processor time) and left 3,115 violations: metal spacing on M1 (1,985), M2 (1,127) and M3 (3). These are e4's first-pass figures to within a few (1,985 on M1 and 1,131 on M2 there), so e4's violations did not come from its 33 cells and 67 nets: the router makes them by itself on any routed database of this block. 2,960 of the 3,115 involve a clock net (``clknet_*`` and ``clkleaf_*``), and 1,194 of the M1 ones lie between a clock net and a cell. The checker alone (c1) reports none of them. What the router reads differently on the clock nets when it takes a routed database back was read later (record "Run route-11"): it checks the tree's non-default rules, double spacing on 559 clock nets, against the pins of the cells on them, and with the rules taken off the repair's route ended clean in 16 minutes.

Any routing step on this database therefore starts from about 3,100 violations along the clock nets as well as from the changed nets, and its later passes rip up wires around each of them. That explains why e4's second pass still left 3,120 violations, and route-6's repair (e2) 933 of 1,133.

What follows
------------

- The repair on the routed database costs one pass over every tile (about 55 min on 12 to 14 threads), and its later passes start from the 3,115 violations that the router makes along the clock nets on read-back. Until the cause of those is found and removed, the stage costs about as much as a detailed route, and it stays out of ``make signoff``. (Later: the cause was the clock nets' non-default rules; with them taken off, the stage runs inside ``make signoff`` from dccba96 on, record "Run route-11".)
- Detailed route's time is set by the violations that the first pass leaves in the dense cell band. Lowering that density (the placement density target of 0.62, the hold cells gathered on the input paths) is the lever that remains, and it needs a new layout run of 7 h, which does not fit beside the records in one session.
