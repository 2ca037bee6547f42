Trial c1: the core clock built by design
========================================

Every miss that kept route-13 from sign-off came from the core clock tree: 97.9 ps of skew on the tag stage, fill-input registers clocked about 99 ps after the reference register, port registers up to 93.5 ps from the mean and slew on one net's far loads. The tree builder had balanced gated branches of different make-up, whose registers spread over 113.6 ps at SS on placement estimates and 219.2 ps at global route. The core clock is now built by the project's scripts to the structure set down in the document "Tunduru-L1D specification" (Clock distribution): feed, a five-level H-tree to 8 x 4 taps, one branch level, one gate level with every nested gate folded and every gate copied into each region of its registers, and one leaf level, sized level by level to the mean arrival.

Trial c1 built that structure on route-13's placed database (``make do-cts`` and ``make do-grt`` in a clone, 8 threads), once for each change below. Its figures are OpenROAD's own at SS and FF in func mode, with placement estimates at the tree and global-route parasitics from global route on, from ``flow/clock_report.tcl``. That script times every register clock pin with the sign-off SDC helper's mean arrival, and takes as port registers every register reached from a data input or reaching a data output through logic (5,023, against sign-off's 5,039). Route-13's figures come from the same script on its tree database, and route-14's last column from the same script on its final database with sign-off's extracted parasitics. The tree and global-route columns of route-14 are the same as trial c1's would be, because route-14 placed exactly as route-13 did.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - At SS / FF
     - Route-13 tree
     - c1, structure
     - c1, with branches
     - Route-14 tree, sized
     - Route-14 at global route
     - Route-14 extracted
   * - Spread of all registers (ps)
     - 113.6 / 94.5
     - 110.6 / 57.9
     - 65.1 / 33.5
     - 35.3 / 15.5
     - 53.4 / 25.8
     - 66.8 / 33.7
   * - Port-register window (ps)
     - 66.5 / 52.1
     - 55.2 / 29.1 (3,243 registers)
     - 37.3 / 19.4
     - 20.0 / 7.6
     - 29.5 / 16.3
     - 40.5 / 22.6 (sign-off: 40.5 / 22.6)
   * - Mean latency (ps)
     - 524.8 / 324.6
     - 430.6 / 244.5
     - 430.4 / 244.0
     - 439.4 / 244.2
     - 457.6 / 255.3
     - 436.2 / 244.4
   * - Macro clock pins from the mean (ps)
     - not measured
     - not measured
     - -23.8 to +2.9 / -12.3 to +4.0
     - -4.6 to +8.2 / -2.2 to +5.5
     - -3.0 to +20.4 / -3.3 to +11.2
     - -6.5 to +17.1 / -5.2 to +9.5
   * - Tap inputs (ps)
     - no taps
     - 275.3 to 278.4 / 160.2 to 163.0
     - 275.3 to 278.4 / 160.2 to 163.0
     - 274.3 to 278.3 / 159.3 to 162.9
     - 286.4 to 297.5 / 166.7 to 175.6
     - 270.2 to 288.5 / 158.5 to 171.5
   * - Gate inputs (ps)
     - 180.9 to 481.2 / 112.7 to 296.4
     - 312.4 to 363.7 / 181.7 to 221.6
     - 338.8 to 364.2 / 195.9 to 213.2
     - 340.6 to 370.2 / 197.1 to 212.5
     - 356.6 to 394.1 / 205.8 to 226.1
     - 340.4 to 376.3 / 196.8 to 218.1
   * - Leaf inputs (ps)
     - 429.5 to 529.4 / 260.4 to 333.5
     - 343.4 to 429.9 / 198.1 to 248.2
     - 367.7 to 418.8 / 211.8 to 240.4
     - 373.1 to 419.8 / 211.2 to 235.8
     - 387.7 to 446.7 / 220.2 to 252.5
     - 366.4 to 437.0 / 208.6 to 248.0
   * - Clock cells, area
     - 1,993, 777.3 um2
     - 2,000, 404.8 um2
     - 2,147, 450.9 um2
     - 2,147, 442.1 um2
     - 2,147, 442.1 um2
     - 2,147, 442.1 um2
   * - Worst register clock pin slew (ps, SS)
     - 39.1
     - 39.2
     - 39.2
     - 51.9
     - 55.5
     - 52.7 (sign-off at TT: 34.5)
   * - Setup / hold WNS after the stage's repair (ps)
     - route-13 sign-off: -58.5 / +12.4 at SS, +133.2 / -19.5 at FF
     - not run
     - not run
     - +1.2 / +5.0 at SS, +179.4 / +4.9 at FF
     - -42.5 / -9.1 at SS, +169.8 / -6.0 at FF
     - sign-off: -116.2 / +1.9 at SS, +139.2 / +0.8 at FF

Route-13's figures are its tree database's after the tree step's balancing and repair; its gate and leaf rows count its clock gates and the leaf buffers of the leaf-reach step, so they are not levels of the same kind. The structure column was the first build, without branch buffers, and its port-register count came from an earlier form of the script that took only timed paths.

Causes and fixes
----------------

Tap load
   With every gate copy hung on its tap, a tap drove from 1 to 51 gate cells, and its delay grew with the load: the taps of the dense south band came 45 ps after those of the macro row at SS. One branch buffer level now takes at most 10 gate cells each, with at least one branch in every region so that the depth stays the same. The spread at SS fell from 110.6 to 65.1 ps.

Gate load
   A gate copy drove 1 to 14 leaves, and its delay grew from 41 ps with one leaf to 82 ps with 14 at SS. Each copy now takes at most six leaves, and the sizing below takes up the rest.

Sizing
   The first sizing stepped each cell one size toward the mean in each pass and made the spread worse (65.1 to 96.9 ps at SS), for two reasons found by reading single cells. Delay is not monotonic in size: a tap that drove two branches arrived 15 ps earlier as a ``BUFx16f`` than as a ``BUFx24``. And ``replace_cell`` drops the wire parasitics of the resized cell's nets until they are estimated again, so each reading saw those nets without wire: a sized database read a 34.4 ps spread at SS that became 87.8 ps once the parasitics were estimated again, with no cell moved by more than 2 um. The sizing now tries every size of a level on all its cells at once, estimates the parasitics before each reading, and keeps for each cell the smallest size within 2 ps of its best at both corners. It takes the larger of the SS and FF errors, where the first form averaged them and let +19 ps at SS offset -11 ps at FF. Tree cells made on top of a macro are moved off it when they are made, where legalization had moved 39 of them about 10 um after their sizes were chosen.

Sizing at global route
   Sizing again on global-route parasitics, which the structure was meant to allow, was tried twice in trial c1 and is not in the flow. Estimating parasitics inside the incremental global route stopped the repair after it with EST-0104 (inconsistent parasitics state). Sizing before the incremental route and resizing the changed cells inside it to mark their nets stopped the same way, and the sizing itself left the spread at SS at 53.5 ps against 46.7 ps without it (trial c1 at global route, on a tree sized without the preference for the smaller cell). Route-14 keeps the tree step's sizes: 53.4 ps of spread and a 29.5 ps port window at SS at global route, within the 30 ps of the budget.

Global route
   The H-tree's arms, equal at the tree (2.6 to 4.0 ps of spread at the taps), spread over 11.1 ps at SS at global route, and the macro clock pins moved from +8.2 to +20.4 ps of the mean. The routes of the arms were not read out, so whether detours or layer changes cause this is not known. Routing the H-tree on fixed tracks before global route was not tried.

Power
   The power check (``make check-power``) on trial c1's tree database, with placement parasitics and the first sizing rule, gave 11.1% at idle and 37.8% at quarter load at TT (limits 15% and 40%). Route-13's routed figures were 5.8% and 36.3%. The copies of the gates add about 380 clock gate inputs of 2.2 fF each on nets that never stop, and the branch buffers are the largest share of the added power.

Clock power from the power check on route-14's routed netlist (``make power-report``, TT): the clock group is 2.34 mW at idle, 3.23 mW at quarter load and 5.17 mW at full load, against route-13's 1.65, 5.14 and 10.69 mW. Idle and quarter load are 10.0% and 37.1% of full load.

Route-14 and what is left
-------------------------

Route-14 (record "Run route-14") met hold at every corner, the port window at every corner (40.5 ps at SS against 47.15 ps) and every slew limit, which route-13 missed. Its detailed route took 25 min 44 s against route-13's 1 h 28 min, with no non-default rule on any net of ``clk``. Setup at SS misses by 116.2 ps on two fill inputs whose hold cells the repair on the routed database timed without wire, and by 53.4 ps on the tag stage between two taps in other quadrants of the H-tree. The spread grew from 35.3 ps at the tree to 53.4 ps at global route and 66.8 ps on extracted parasitics, which is above the 30 ps window of the skew budget at SS (24 port registers beyond it), so the budget is met at FF only. Sizing again on global-route or extracted parasitics is what the numbers call for, and it needs a way that OpenROAD's repair at global route accepts, or a scripted step on the routed database.

Not run: a tree with more taps or a first split in y, an H-tree routed on fixed tracks, sizing on global-route parasitics that the repair accepts, and a clean-checkout ``make signoff`` of the final flow.
