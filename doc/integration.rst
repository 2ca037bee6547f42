Tunduru-L1D integration notes
=============================

Tunduru-L1D is delivered as one flat hard block, ``tunduru_l1d``, the 32 KB vector L1 data cache of a compute unit. Its outline is a 3:2 rectangle of 246.24 x 164.16 um (40,423 um2) in route-18, which the flow sizes for 52% utilization of the synthesized cells with scan flops and the 13 macros, within the 246.24 x 164.16 um fixed at RTL freeze as its bound, with the request and return ports on the west edge, the L2 and probe links on the east edge, and AHB-Lite, clocks, resets and test on the south edge. The ports and registers are specified in the document "Tunduru-L1D interface", and the design in "Tunduru-L1D specification".

Release 1.2, commit 07e03f3, is signed off: its run route-18 ended SIGNOFF PASS, with ``signoff run --release`` passing on its build (see the project's README). It is the first release with the port ``por_n``, the 50 um bump array and the reserved third of all M7 tracks described here. Release 1.1, commit 4223c70 with run route-15, was signed off without them. Release 1.0, commit a3be89a with run route-10, ended SIGNOFF OPEN. The reset and latency figures below come from the testbench on the RTL. The figures of each layout run are kept with its run record, and those of the views are in the document "Hand-off views" with the run that made them.

Clocks
------

========  ========  ======================================================
Port      Period    Notes
========  ========  ======================================================
``clk``   0.943 ns  Core clock, 1.06 GHz. Also the shift clock (10 ns) in scan test.
``hclk``  2.5 ns    Fabric clock, 400 MHz, asynchronous to ``clk``. Also 10 ns in scan test.
========  ========  ======================================================

The block needs no phase relation between the two clocks. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 28 ps of setup and 10 ps of hold uncertainty and 5% OCV. The macros are derated by 10% because their timing views are typical only.

Every port budget counts from the mean clock arrival at the block's port registers, not from the clock pin. The block's own tree puts that arrival well after the pin, and the registers on port paths must lie within 5% of the period of it (47 ps for ``clk``, 125 ps for ``hclk``). In route-15 the port registers lie up to 18.7 ps from the mean at SS, 12.1 ps at TT and 12.8 ps at FF, and the mean arrival is 428.7 ps at SS, 309.1 ps at TT and 241.7 ps at FF (170.0, 125.8 and 101.7 ps for ``hclk``). Route-14's tree, before the balance on the routed database, had 40.5 ps from a mean of 436.2 ps at SS. Every register of ``clk`` is reached through the same levels of the block's tree, from an H-tree fed from the ``clk`` pin at the middle of the south edge (document "Tunduru-L1D specification", Clock distribution). In route-10, the views of release 1.0, the port registers lay up to 95.2 ps from a mean of 514.0 ps at SS. You must therefore deliver ``clk`` and ``hclk`` to the block's pins earlier than to your own registers by this latency. Each timing model states it as the minimum and maximum clock tree path of each clock, and the header of each constraints file gives the mean arrival at the slow and fast corners (document "Hand-off views", Timing models). If your tree reaches the block's pin together with your own registers, every output of the block arrives later than its budget, and every input is captured later, by the full latency.

Resets and their sequencing
---------------------------

``rst_n`` resets the core and ``hresetn`` the register slave. ``por_n`` resets the state that both of them keep, which is the probe queue and the record of fill beats that L2 still owes. All three are asynchronous and active low, and each is synchronized inside the block. You must hold each low for at least 4 cycles of its clock while that clock runs (``clk`` for ``por_n``).

Power-on
   Assert ``por_n``, ``rst_n`` and ``hresetn`` together, with both clocks running and with L2 and the directory in reset, for at least 4 ``hclk`` cycles. Release ``por_n`` no later than ``rst_n``. You may release ``rst_n`` and ``hresetn`` in either order. Until ``rst_n`` is released every port is closed, except that the probe port opens once ``por_n`` is released. A request, probe or fill beat already valid when ``rst_n`` rises is accepted at the third ``clk`` edge after the rise. Assert ``por_n`` at no other time except after scan test, because it drops acknowledgements that the directory waits for and the record of beats that L2 owes.

Core reset alone
   You may assert ``rst_n`` at any time. The cache empties and abandons its pending misses, and every accepted request that has not been answered gets no response. The probe port keeps working and acknowledges every probe that waits or arrives during the reset as a miss, so the directory is never left waiting. An acknowledgement already presented keeps its hit bit. ``l2req_valid`` is withdrawn without a transfer, and the L2 side must accept this. L2 must still deliver every fill beat owed for a miss it accepted before the reset. The block accepts and discards those beats and does not reuse their indices until they have arrived. An MBIST start that reaches the core during the reset is dropped, so software should read ``STATUS.CORE_RESET`` before it starts a run.

Fabric reset alone
   You may assert ``hresetn`` at any time. The registers return to their reset values and the cache keeps running. A command written just before the reset may be lost. ``ahb_hreadyout`` stays high in reset, as AHB-Lite requires, and the slave takes no transfer while it is in reset, that is from the second or third ``hclk`` edge after ``hresetn`` falls until the second edge after it rises. A transfer whose address phase is sampled in that time completes with OKAY but is not performed (a write is dropped, a read returns 0). A transfer sampled at the first two or three edges after the fall may still be performed. The bus master must start its first transfer to the block at the third ``hclk`` edge after ``hresetn`` rises or later. The counters and ``STATUS`` read 0 until the first fresh snapshot arrives from the core side.

Both resets together
   You may assert ``rst_n`` and ``hresetn`` together, or overlapping in any way, at any time. Each domain behaves as in its reset alone. Every probe acknowledgement stays presented until it transfers, and no miss index is reused while L2 owes a beat for it.

L2 and the directory
--------------------

The block relies on L2 and the directory for coherence, and the requirements are listed in the document "Tunduru-L1D interface" (Requirements on L2 and the directory). Two of them shape the system design.

The directory writes a probed line in L2 only after it has taken the block's acknowledgement, and L2 must hold every miss to that line from the moment the directory sends the probe until the write is done, or until the directory decides not to write. A held miss waits at the head of the L2 request link with ``l2req_ready`` low, and the block's later requests wait behind it. An L2 that serves such a miss before the write leaves a line with old data in the block, and no later probe clears it.

The directory must raise ``probe_ack_ready`` without waiting for any request, response or fill of this block. A load to a probed line waits for the probe's acknowledgement, and every request behind it waits too, so an acknowledgement that waits on the block's own traffic can deadlock it.

Keep ``test_mode`` and ``scan_en`` low in functional use.

Port budgets
------------

Each budget is the external delay at the port, counted from the mean clock arrival at the block's port registers (see Clocks). The drivers and loads below are the ones that the block is timed with. The timing models leave the drivers out, because you time your own.

=================================  =====  ========  =================  ========
Ports                              Edge   Budget    Driver             Load
=================================  =====  ========  =================  ========
``req_*``, ``rsp_*``               west   380 ps    BUFx4_ASAP7_75t_R  4 fF
``l2req_*``, ``l2fill_*``          east   520 ps    BUFx4_ASAP7_75t_R  8 fF
``probe_*``                        east   520 ps    BUFx4_ASAP7_75t_R  8 fF
``ahb_*``                          south  1.25 ns   BUFx4_ASAP7_75t_R  4 fF
Clocks, resets, test               south            BUFx4_ASAP7_75t_R  4 fF
=================================  =====  ========  =================  ========

``probe_valid`` and ``l2fill_valid`` end on flops near their pins. ``req_valid`` ends on flops as well, and it also opens the clock gates of the request queue entry under the tail pointer, one gate above each group of about 32 flops. It has the same 380 ps budget as the other request pins. A port that has been idle takes its first transfer one cycle after the valid rises.

Pins and layers
---------------

===========================================  ===============================  ======  =======
Pins                                         Place                            Layers  Count
===========================================  ===============================  ======  =======
``rsp_*``                                    west edge, northern 84 um        M4, M6  522
``req_*``                                    west edge, southern 74 um        M4, M6  629
``l2fill_*``                                 east edge, northern 84 um        M4, M6  521
``l2req_*``, ``probe_*``                     east edge, southern 74 um        M4, M6  673
AHB-Lite, clocks, resets, test, chain 15     south edge, near the middle      M5      95
Scan chains 0 to 14                          south edge, west and east of     M5      30
                                             the middle
===========================================  ===============================  ======  =======

The block routes signals on M1 to M7. On M7 it leaves a third of all the die's M7 tracks (1,283 of 3,847) free for the compute unit's buses, as full-height routing blockages in the 89 bands between its M7 power straps, which run north and south over the whole width with VDD and VSS alternating every 2.7 um. Each blockage is 14 or 15 tracks (about 0.9 um) wide and lies midway between two straps. You may route north-south buses over the block in those bands. M8 and M9 carry the block's own power grid, and the abstract blocks both layers over the whole die. VDD and VSS are pins on the M9 straps, and your bumps connect to them from above. The block's IR analysis places the bumps on one array at a 50 um pitch, at x = 25 + 50i and y = 25 + 50j um from the lower-left die corner, with VDD where i + j is even and VSS where it is odd. This gives 8 VDD and 7 VSS bumps over the die, no two closer than 50 um. If the top level places its bumps differently, the IR analysis must be run again.

The block's share of the static IR budget is 3% of the supply per rail at 1.25 times its full-load power, which is the same as 2.4% (15 mV at 0.63 V) at full-load power. It is measured from ideal supplies at the bump feed points on M9, so it covers only the block's own grid from M9 down to the cells and macros. The drop in the bumps, the package and any supply path of yours ahead of them adds to it, and the chip's budget must hold that drop on top of the block's share.

Power
-----

The power targets are given in the document "Tunduru-L1D specification" (Power). Full load is a probe every 16th cycle and a request in each of the other cycles, with one load in eight missing. At idle, with both clocks running, every unit's clock gate is closed and no macro is clocked. For the IR analysis each enabled data macro is taken at 8 mW and each tag and merged-load macro at 3 mW, which are estimates from the typical-only views.

The power figures come from the gate-level bench on the routed netlist of run route-14, with its extracted parasitics (record "Run route-14"). The macro figures rest on the typical-only views at every corner and are estimates.

=======  ======================================  ============  ============  ============
Corner   Load                                    Cells, mW     Macros, mW    Cells of full
=======  ======================================  ============  ============  ============
TT       idle, both clocks running               2.47          1.68          10.0%
TT       quarter: 0.234 requests a cycle,        9.12          7.93          37.1%
         23% stores
TT       full: 0.933 requests a cycle, 25%       24.62         24.08         100%
         stores
SS       full                                    19.96         24.08         100%
FF       full                                    32.09         24.08         100%
=======  ======================================  ============  ============  ============

Of the full-load standard-cell power at TT, 5.17 mW is the clock tree with its gates, 7.33 mW the registers and 12.13 mW the logic. The report ``runs/reports/route-14-power.txt`` gives every corner and load. With the 50 um bump array, the static IR drop at full-load power at SS (0.63 V, 123.3 mW) is 2.05% (12.9 mV) on VSS and 1.96% (12.3 mV) on VDD in route-18, within the block's share of 2.4%.

Scan test
---------

The block has 16 scan chains, stitched after synthesis by location. Fifteen hold ``clk`` flops and one holds the ``hclk`` flops of the register slave.

================  ====================================================
Port              Use
================  ====================================================
``test_mode``     Hold at 1 for the whole test. The reset synchronizers are bypassed, so ``rst_n``, ``hresetn`` and ``por_n`` act directly. After the test, go through the power-on sequence with ``por_n`` again, because scan leaves the probe queue and the fill-owed flags in any state.
``scan_en``       1 to shift, 0 to capture. Every clock gate passes the clock while it is 1.
``scan_in``       Chain inputs, 16 bits
``scan_out``      Chain outputs, 16 bits
================  ====================================================

Shift runs at 10 ns on both ``clk`` and ``hclk``.

Using MBIST from software
-------------------------

MBIST tests all 13 macros at speed in about 2,567 ``clk`` cycles after the drain. The cache stops taking requests for the run and is empty after it, so start it only when the compute unit can wait.

1. Write 0x5 to ``CTRL`` (offset 0x004). Bit 0 starts the run and bit 2 keeps the counters running.
2. Poll ``STATUS`` (offset 0x008) until ``MBIST_DONE`` (bit 1) is 1. The run first waits until every outstanding request has been answered and every fill has arrived, so L2 must keep serving the block.
3. Read ``MBIST_PASS`` (bit 2). If it is 0, bits 28:16 show which macros failed, and ``MBIST_FAIL_ADDR`` (offset 0x00C) gives the first failing row and macro.

Probes are acknowledged throughout, although a probe that arrives once the drain is complete waits until the March starts and is then acknowledged as a miss. A core reset aborts the run.

Hand-off views
--------------

``make views`` builds every view from the final database into ``build/views/``. The document "Hand-off views" describes each file, what it leaves out and its check.

=============  ===================================================  ======================================================
View           Content                                              Use at the top level
=============  ===================================================  ======================================================
GDS            Layout of the block, without the SRAM macro          Merge the macro layouts under their master names.
               layouts
LEF            Abstract with the pins, VDD and VSS on the M9        Place the block and route to its pins. Route over it
               straps, and obstructions on M1 to M9 except the      only in the M7 bands, and connect the bumps to the M9
               reserved M7 bands                                    pins.
Liberty        Timing model of ``func`` at SS, TT and FF, without   Time the block from its clock pins. Do not derate the
               input drivers, with the block's derates and clock    instance again, and allow for the clock latency (see
               tree paths                                           Clocks).
Netlist        Flat routed netlist with scan, with and without      Gate-level simulation and flat timing, with the cell
               supply pins, without physical-only cells             and macro models.
SPEF           Extracted parasitics, one file for every corner      Flat timing with the netlist, under the block's
               (ASAP7 has one set of extraction rules)              instance path.
SDC            Constraints of ``func``, ``shift`` and ``mbist`` as  Time the block's netlist alone or in a flat run. The
               read on the routed database                          port delays name the block's own registers.
=============  ===================================================  ======================================================

The Liberty models rest on the typical-only macro views, so their timing is an estimate. The views are written again by each layout run, and those of the release run are the ones to use.
