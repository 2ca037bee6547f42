Hand-off views
==============

The block is handed to chip integration as the views below. ``make views`` writes them from the final database of the flow (``6_final.odb``, with its ``6_final.spef`` and ``6_final.gds``) into ``build/views/``. Each view is a make target of its own, so a change rebuilds only the views that depend on it, and every script stops with an error on a missing input or a tool error. Each OpenROAD session writes its view under a temporary name and moves it into place only when it is complete, so a failed session leaves no view behind.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - Holds
     - Made by
     - Leaves out
   * - Layout (``tunduru_l1d.gds``)
     - Every standard cell, tap, filler and decap, every wire and via, and the pin shapes with their labels.
     - A copy of the flow's ``6_final.gds``.
     - The layouts of the 13 SRAM macros. The GDS refers to ``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeregfile_128x64`` by name but does not define them, because the kit gives these macros as LEF and Liberty only.
   * - Abstract (``tunduru_l1d.lef``)
     - A ``CLASS BLOCK`` macro the size of the die, the signal pins, VDD and VSS as pins on the M9 straps, and obstructions.
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with the M7 obstruction then rewritten as strips that leave the reserved bands open.
     - The M7 and M8 power straps as pins (the block takes power on M9 only), and antenna data, because ASAP7 has no antenna rules.
   * - Timing models (``tunduru_l1d_slow.lib``, ``_typical.lib``, ``_fast.lib``)
     - For SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C): pin capacitances, setup and hold arcs to ``clk`` and ``hclk``, clock-to-output arcs that depend on the output load, the minimum and maximum clock tree path of each clock, and VDD and VSS as supply pins at the corner's voltage.
     - ``write_timing_model`` in one OpenROAD session per corner, with only that corner's Liberty, the routed parasitics, the ``func`` constraints without their driving cells, and propagated clocks.
     - The ``shift`` and ``mbist`` modes, paths that start and end inside the block, and power data. The input driving cells are left out on purpose (see below).
   * - Netlist (``tunduru_l1d.v``)
     - The flat routed netlist: every logic cell, clock tree and hold buffer, clock gate and scan flop, and the 13 macros as instances.
     - ``write_verilog`` on the final database.
     - Taps, fillers, decaps and every other master without signal pins. The models of the cells and macros.
   * - Netlist with supplies (``tunduru_l1d_pg.v``)
     - The same netlist with VDD and VSS ports and the supply pin of every cell connected.
     - ``write_verilog -include_pwr_gnd``.
     - The same cells as the netlist above.
   * - Parasitics (``tunduru_l1d.spef``)
     - The extracted resistance and capacitance of every routed net, named as in the netlist.
     - A copy of the flow's ``6_final.spef``. ASAP7 has one set of extraction rules, so the flow extracts once and this one file serves the SS, TT and FF corners alike.
     - Separate minimum and maximum RC corners, which the kit does not have, and the parasitics inside the macros.
   * - Constraints (``tunduru_l1d_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``)
     - Each mode as read on the routed database: clocks, case analysis, port delays, drivers and loads, uncertainty, derates and the timing exceptions.
     - ``write_sdc`` in one session per mode, with the slow and fast corners and the routed parasitics loaded.
     - None of the mode's constraints. The port delays name registers inside the block, so the files apply to this netlist only.

Abstract
--------

The pins sit on the die edge as 0.2 um stubs. The request and return pins are on the west edge and the L2 and probe links on the east edge, on M4 and M6 alternating. AHB-Lite, the clocks, the resets, ``test_mode``, ``scan_en`` and chain 15 are on M5 in the middle of the south edge. The other scan chains are spread along the south edge on M5, chains 0 to 7 west of the middle and 8 to 14 east of it. The spans below are read from the abstract of release 1.2 (run route-18).

==========================================  ======  =================================  ========  ======
Pins                                        Edge    Span from the south-west corner    Layers    Bits
==========================================  ======  =================================  ========  ======
``rsp_*``                                   west    y 78.0 to 162.0 um                 M4, M6    522
``req_*``                                   west    y 10.2 to 76.0 um                  M4, M6    629
``l2fill_*``                                east    y 78.0 to 161.9 um                 M4, M6    521
``l2req_*``, ``probe_*``                    east    y 10.2 to 76.0 um                  M4, M6    673
AHB-Lite, clocks, resets, test, chain 15    south   x 100.6 to 145.7 um                M5        95
Scan chains 0 to 14                         south   x 10.0 to 235.8 um                 M5        30
==========================================  ======  =================================  ========  ======

The abstract blocks M1 to M6, M8 and M9 over the whole die. VDD and VSS are pins on the 1.8 um M9 straps, which run north and south and alternate every 2.8 um. Your bumps must connect to these pins from above, at the positions that the block's IR analysis assumed (document "Tunduru-L1D integration notes", Pins and layers). You cannot route over the block on M8 or M9, and your own power grid must not cross it on those layers.

On M7 the abstract blocks everything except the bands that the block reserves for the compute unit's buses, so you can route north-south buses over the block in those bands and on no other layer. The bands are read from the M7 routing blockages in the database, which the power grid step places midway between the M7 straps. The abstract therefore follows the power grid when its pitch changes.

Timing models
-------------

Each model is written in an OpenROAD session of its own, with only that corner's Liberty loaded. With several corners loaded, the fast model would get the slow corner's clock-to-output and hide hold misses at the top level. Every ``set_driving_cell`` of the constraints is dropped while they are read, because ``write_timing_model`` would count the driver's delay into every arc while the top level times its own driver.

Note that the models include the block's own derates (5% on cells and nets, 10% on the SRAM macros), so a derate that you set on the block's instance counts them twice. The SRAM macros have only a typical Liberty view, which every corner uses, so all three models are estimates. Setup and hold constraints are single values, and clock-to-output delays depend on the output load only. The reset inputs appear with setup arcs to ``clk``, derived from the delay bound that the constraints set on them, although both are asynchronous (document "Tunduru-L1D specification", Resets).

The arcs count from the block's clock pins, so they contain the block's clock latency. The specification's port budgets count from the mean clock arrival at the port registers instead. If your clock tree delivers ``clk`` to the block's pin at the same time as to your own registers, every output reaches your logic later, and every input is captured later, by that latency. You must deliver the clock to the block's pin earlier by the latency, which each model states as the minimum and maximum clock tree path of each clock, and which the header of each constraints file gives as the mean arrival at the port registers.

Constraints
-----------

Each mode is read on the routed database with the clock tree built, so every port delay is a number. It counts from the clock arrival at a named register (``-reference_pin``), the register nearest the mean arrival at both the slow and the fast corner. The header of each file gives the mean arrival of ``clk`` and ``hclk`` at both corners. The driving cells stay in these files. You use them to time the block's netlist with its parasitics, alone or inside a flat run of the chip, where each name takes the block's instance path.

Figures of route-14
-------------------

Run route-18 (release 1.2, commit 07e03f3) built the views again from its final database in 537 s, and ``make check-views`` passed on them; run route-16 (commit f65c45b) had built them in 412 s. In both runs the abstract and models carry the input ``por_n``, and M7 is open in the 89 bands of the reserved third of all M7 tracks, between 90 obstruction strips (counted in route-18's abstract). Run route-15 (release 1.1, commit 4223c70) built the views in 364 s, and ``make check-views`` passed on them. The figures below were read from route-14's views and were not read again from route-15's. Route-15's mean ``clk`` arrival is 428.7 ps at SS and 241.7 ps at FF, against route-14's 436.2 and 244.4 ps.

Run route-14 (record "Run route-14"; layout of commit 278b6d9, with the core clock built by design) wrote every view from its final database in 440 s. The figures in this section are read from route-14's abstract, timing models and constraints files and from the logs of the sessions that wrote them. Every timing figure below rests on the typical-only macro views and is an estimate. The views of release 1.0 are those of route-10, whose tree paths were 367.8 to 616.6 ps at SS.

The abstract is 245.43 by 163.62 um with 2,469 signal pin bits. M7 has 45 reserved bands, each 1.6 um wide except the outermost two (1.79 um at the west end and 2.43 um at the east end), and together they leave 73.02 um of the width open between 46 obstruction strips. The netlists leave out 30 physical-only masters.

=======================================  ==================  ==================  ==================
Figure                                   SS                  TT                  FF
=======================================  ==================  ==================  ==================
Worst setup slack in the model session   -91.3 ps            +66.5 ps            +149.7 ps
Worst hold slack in the model session    -25.7 ps            -12.7 ps            -8.8 ps
Slowest clock-to-output, lightest load   906.5 ps            666.1 ps            530.0 ps
``clk`` tree path, rise, min and max     387.2 and 476.0 ps  281.8 and 342.8 ps  221.8 and 267.4 ps
``hclk`` tree path, rise, min and max    128.2 and 157.5 ps  96.2 and 120.8 ps   78.4 and 100.4 ps
=======================================  ==================  ==================  ==================

The slack figures are OpenROAD's own in the session that wrote each model, not sign-off's, and they show that the models come from a layout that does not meet timing at SS. Each model has 1,209 setup, 1,207 hold and 1,168 clock-to-output arcs from ``clk``, and 24, 23 and 33 from ``hclk``.

==========  ===============================  ===============================
Mode        Mean ``clk`` arrival, SS / FF    Mean ``hclk`` arrival, SS / FF
==========  ===============================  ===============================
``func``    436.2 / 235.8 ps                 170.0 / 93.7 ps
``mbist``   436.1 / 235.8 ps                 170.0 / 93.7 ps
``shift``   444.1 / 242.9 ps                 173.8 / 100.5 ps
==========  ===============================  ===============================

Checking the views
------------------

``make check-views`` reads the abstract and the three models back and fails unless all of the following hold:

* The abstract's pins and the pins of each model equal the netlist's top ports, bit by bit and with their directions.
* The supply pins are VDD and VSS, and the abstract is the size of the die.
* M1 to M6 are blocked over the whole die, and M7 is open in exactly the reserved bands.
* Each model has ``clk`` and ``hclk`` as clock pins, each with setup, hold and clock-to-output arcs.
* The corner voltages rise and the slowest clock-to-output falls from the slow to the fast model.

``make check-views-bad`` damages copies of the views (a missing pin, M7 fully blocked, a missing clock pin, no setup arcs, a fast model with slow timing, a missing model) and passes only when the check fails on each with the expected message. On route-10's views ``make check-views`` passed, as a step of ``make signoff``. ``make check-views-bad`` is not a step of ``make signoff``. Run on route-10's views afterwards, in the release clone at commit a3be89a, it passed in 28 s, with the check failing on each of the six damaged copies with the expected message.

The check does not read back these views and properties:

* the GDS, the SPEF, the netlist with supplies and the SDC files
* the netlist beyond its top ports
* the pins' edges and layers, and the obstructions on M8 and M9
* the values of the models' arcs against sign-off's timing, and the clock tree path values

Power by corner
---------------

``make power-report`` writes ``build/power/report.txt``, the routed power of the idle, quarter-load and full-load windows at TT, SS and FF. It reads the files that ``make check-power`` leaves in ``build/power/``: the netlist, its parasitics, the activity of each window and the testbench's logs of both runs of that window. Each corner is an OpenSTA session of its own that reads the netlist once and the three activity files in turn, and two sessions run at a time. In route-10 the three corners took 282 s, with each session between 137 and 145 s.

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

Run route-14 gives the following power in mW. Its quarter-load window took 0.2343 requests per cycle with 23.3% stores, and its full-load window 0.9330 of 0.9373 offered with 25.0% stores, each with 0.0627 probes per cycle.

======  ========  ======  =========  ======  ======  ==================
Corner  Load      Clock   Registers  Logic   Cells   Macros (estimate)
======  ========  ======  =========  ======  ======  ==================
TT      idle      2.337   0.078      0.052   2.467   1.676
TT      quarter   3.226   2.107      3.789   9.123   7.934
TT      full      5.165   7.325      12.125  24.615  24.077
SS      idle      1.850   0.111      0.437   2.399   1.676, typical view
SS      quarter   2.545   1.713      3.343   7.601   7.934, typical view
SS      full      4.057   5.833      10.073  19.964  24.077, typical view
FF      idle      3.052   0.096      0.033   3.181   1.676, typical view
FF      quarter   4.215   2.715      4.966   11.896  7.934, typical view
FF      full      6.732   9.442      15.913  32.087  24.077, typical view
======  ========  ======  =========  ======  ======  ==================

Views before routing
--------------------

You can write the views of a placed database to try them out::

    make views VIEWS_ODB=build/flow/results/asap7/tunduru_l1d/base/3_place.odb VIEWS_SPEF= VIEWS_CLOCK_TREE=0

The parasitics are then estimated from placement and the clocks stay ideal, and the GDS target fails because no layout exists yet. The scripts refuse a ``VIEWS_CLOCK_TREE`` setting that does not match the database. Make decides by file dates, so after you point ``VIEWS_ODB`` at an older database, run ``make -B views``.
