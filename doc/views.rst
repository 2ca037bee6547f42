Hand-off views
==============

The block is handed to chip integration as a set of views that ``make views`` writes from the routed database into ``build/views/``. Each view is a make target of its own, so a change rebuilds only the views that depend on it. Every script stops with an error on a missing input or a tool error.

============================  ===============================================================
File                          Content
============================  ===============================================================
``tunduru_l1d.gds``           Layout, copied from the flow's ``6_final.gds``
``tunduru_l1d.lef``           Abstract with the signal pins, VDD and VSS on M9, and obstructions
``tunduru_l1d_slow.lib``      Timing model of the ``func`` mode at SS, 0.63 V, 100 C
``tunduru_l1d_typical.lib``   Timing model at TT, 0.70 V, 0 C
``tunduru_l1d_fast.lib``      Timing model at FF, 0.77 V, 25 C
``tunduru_l1d.v``             Netlist without taps, fillers and decaps
``tunduru_l1d_pg.v``          The same netlist with VDD and VSS ports
``tunduru_l1d.spef``          Routed parasitics, copied from the flow's ``6_final.spef``
``tunduru_l1d_func.sdc``      Constraints as read on the routed database (also ``shift``, ``mbist``)
============================  ===============================================================

Abstract
--------

The abstract blocks M1 to M6, M8 and M9 over the whole die. On M7 it blocks everything except the bands that the block reserves for the compute unit's buses, so you can route north-south buses over the block in those bands and on no other layer. The bands are read from the M7 routing blockages in the database, so the abstract follows the power grid when its pitch changes.

Timing models
-------------

Each model is written in an OpenROAD session of its own, with only that corner's Liberty loaded, the routed parasitics and propagated clocks. With several corners loaded, the fast model would get the slow corner's clock-to-output and hide hold misses at the top level. The models are written without the constraints' driving cells, because the driver's delay would otherwise be counted into every arc while the top level times its own driver.

Note that the models include the block's own derates (5% on cells and nets, 10% on the SRAM macros), so a derate that you set on the block's instance counts them twice. The SRAM macros have only a typical Liberty view, which every corner uses, so all three models are estimates. Setup and hold constraints are single values, and clock-to-output delays depend on the output load only. VDD and VSS are supply pins at the corner's voltage.

Constraints
-----------

Each mode is read on the routed database with the clock tree built, so every port delay is a number. It counts from the clock arrival at a named register (``-reference_pin``), the register nearest the mean arrival at both the slow and the fast corner. The header of each file gives the mean arrival of ``clk`` and ``hclk`` at both corners, which you need when you time the block from its Liberty model instead of its netlist. The driving cells stay in these files.

Checking the views
------------------

``make check-views`` reads the abstract and the three models back and fails unless all of the following hold:

* The abstract's pins and the pins of each model equal the netlist's top ports, bit by bit and with their directions.
* The supply pins are VDD and VSS, and the abstract is the size of the die.
* M1 to M6 are blocked over the whole die, and M7 is open in exactly the reserved bands.
* Each model has ``clk`` and ``hclk`` as clock pins, each with setup, hold and clock-to-output arcs.
* The corner voltages rise and the slowest clock-to-output falls from the slow to the fast model.

``make check-views-bad`` damages copies of the views (a missing pin, M7 fully blocked, a missing clock pin, no setup arcs, a fast model with slow timing, a missing model) and passes only when the check fails on each with the expected message. The check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files.

Power by corner
---------------

``make power-report`` writes ``build/power/report.txt``, the routed power of the idle, quarter-load and full-load windows at TT, SS and FF. It reads the files that ``make check-power`` leaves in ``build/power/``: the netlist, its parasitics, the activity of each window and the testbench's logs of both runs of that window. Each corner is an OpenSTA session of its own that reads the netlist once and the three activity files in turn, and two sessions run at a time. The three corners take under 3 minutes.

============  ================================================================================
Column        Content
============  ================================================================================
Clock         OpenSTA's Clock group: clock buffers, inverters and clock gates, with the clock nets that they drive
Registers     OpenSTA's Sequential group, which includes the internal power at the registers' clock pins
Logic         OpenSTA's Combinational group
Cells         The standard cells, the sum of the three columns above
Macros        The 13 SRAM macros, an estimate
============  ================================================================================

The report also gives the internal, switching and leakage parts, and for each window the requests and probes per cycle, offered and achieved, as the testbench prints them. The store share is counted over the requests that follow the warming of the cache. The idle window carries no traffic.

The SS and FF cell views are the typical list with the corner name changed. The SRAM macros have a typical Liberty view only, so every macro figure is an estimate, and the SS and FF rows reuse that typical view (0.7 V, 25 C) and mark it. The kit's extraction rules hold one corner, so all three corners use the same parasitics. The activity is the same at every corner and comes from a zero-delay simulation, so glitches are not counted.

The report fails when an input or one of a corner's Liberty files is missing, when an activity file names less than 95% of the netlist's pins, when more than 1% of the nets with loads lack parasitics, or when a window's log gives no rates. ``make power-report-bad`` passes only when the report fails on a missing activity file, on a kit without SS views, on activity of the clock and reset ports alone, and on a full-load log without its rates.

Run route-6 gives the following power in mW. Its quarter-load window took 0.2343 requests per cycle with 23.6% stores, and its full-load window 0.9273 of 0.9373 offered with 25.6% stores, each with 0.0627 probes per cycle.

======  ========  ======  =========  ======  ======  ==================
Corner  Load      Clock   Registers  Logic   Cells   Macros (estimate)
======  ========  ======  =========  ======  ======  ==================
TT      idle      1.645   0.118      0.075   1.839   1.676
TT      quarter   5.148   3.126      4.155   12.429  7.668
TT      full      8.867   7.398      14.172  30.437  22.874
SS      idle      1.615   0.141      0.573   2.330   1.676, typical view
SS      quarter   4.488   2.517      3.727   10.731  7.668, typical view
SS      full      7.541   5.895      11.832  25.268  22.874, typical view
FF      idle      2.248   0.147      0.048   2.443   1.676, typical view
FF      quarter   7.112   4.008      5.443   16.562  7.668, typical view
FF      full      12.321  9.524      18.662  40.507  22.874, typical view
======  ========  ======  =========  ======  ======  ==================

Views before routing
--------------------

You can write the views of a placed database to try them out::

    make views VIEWS_ODB=build/flow/results/asap7/tunduru_l1d/base/3_place.odb VIEWS_SPEF= VIEWS_CLOCK_TREE=0

The parasitics are then estimated from placement and the clocks stay ideal, and the GDS target fails because no layout exists yet. The scripts refuse a ``VIEWS_CLOCK_TREE`` setting that does not match the database. Make decides by file dates, so after you point ``VIEWS_ODB`` at an older database, run ``make -B views``.
