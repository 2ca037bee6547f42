Clock tree trial
================

These runs built the clock tree on placements of the 32-entry and the 48-entry design as a trial for the next stage. They are not part of the committed flow's results: each started from a copy of a base placement in a variant folder of its own, and the figures are OpenROAD's own with placement parasitics (slow = SS 0.63 V 100 C, fast = FF, 5% OCV, 10% on the macros). Every figure with a macro path rests on the typical-only SRAM views and is an estimate. Sign-off was not run.

Stock tree
----------

The stock tree on the 32-entry placement spread the registers over 574 to 701 ps at SS (127 ps) and 323 to 425 ps at FF (102 ps), with 2,450 registers at SS and 998 at FF beyond 30 ps of the mean. The tree builder put every clock gate on one tree and the 20 ungated registers on another, then padded the short side with BUFx24 chains. The ICGx1 root gates were the slowest stage (91 ps and a 165 ps slew at SS into 10.8 fF). Hold repair ran 21 minutes and stopped at -98.8 ps with 1,091 endpoints failing, 508 of them scan inputs between chain neighbours in branches 60 to 100 ps apart.

Gate sizing and branch balancing
--------------------------------

Tree-only probes, measured with the mean that sign-off uses:

===============================  =========  ===============  ===============  =====================
Probe                            Entries    Mean SS / FF     Skew SS / FF     Beyond 30 ps SS / FF
===============================  =========  ===============  ===============  =====================
stock (BUFx24, ICGx1)            32         638 / 380 ps     127 / 102 ps     2,450 / 998
BUFx12, -balance_levels          32         756 / 407 ps     152 / 100 ps     4,967 / 797
ICGx4 gates, stock buffers       32         501 / 307 ps     86 / 57 ps       299 / 9
ICGx4 gates, stock buffers       48         514 / 314 ps     111 / 71 ps      642 / 148
ICGx4 gates, SLVT buffers        48         462 / 302 ps     85 / 67 ps       418 / 106
===============================  =========  ===============  ===============  =====================

Sizing the gates up (flow/clock_tree_pre.tcl) helped everywhere. flow/clock_balance.tcl then shifts each branch below a gate, each root register and each SRAM clock pin toward a fixed target mean, and settled in four passes with 9 registers at SS and 2 at FF beyond 30 ps.

Repair after the tree
---------------------

With a hold margin of 20 ps, hold repair found 12,788 endpoints, inserted 10,656 buffers and stopped (RSZ-0060, buffer limit). Most scan-input endpoints met without margin; input ports missed by 45 to 62 ps because the input delay counts from the early arrival of the reference register (derated 0.95) while the capturing register is read late (1.05). With a 5 ps margin, hold repair added 6,671 buffers (+3.3% of cell area, 58% utilization) and left -6.6 ps at SS and -6.2 ps at FF in a fresh session. Setup at SS was -156.8 ps on ``l2req_wdata``, because that placement predates the L2 output register and the repair at placement.

Global route
------------

Global route on the balanced tree (8 threads, 1,646 s, of which 1,043 s were repair) had no overflow after six extra iterations, 718,254 um of wire, M6 at 48% and M7 at 2.35% with the reservation kept. The routed clock nets sit on M4 to M7 while the placement estimate assumed M5 throughout, and the balance was lost:

======================  ==============================  ==============================  ====================  ============  ==============
Stage                   clk SS mean, range, beyond 30   clk FF mean, range, beyond 30   hclk skew SS / FF     Setup (SS)    Hold (SS / FF)
======================  ==============================  ==============================  ====================  ============  ==============
after tree and repair   516.2 ps, 470 to 542, 12        312.6 ps, 279 to 339, 2         7.0 / 7.4 ps          -156.8 ps     -6.6 / -6.2 ps
after global route      538.7 ps, 476 to 591, 568       330.4 ps, 284 to 378, 418       6.3 / 7.0 ps          -386.4 ps     -2.2 / -3.2 ps
======================  ==============================  ==============================  ====================  ============  ==============

The setup figures belong to the older RTL of that placement (the L2 link before its output register). 8,166 hold buffers were in by then, and 142 clock pins were above 60 ps of slew at SS (20 above 100 ps, all root registers hung on trunk nets). Detailed route was not run.

What follows
------------

The trial leaves these causes for the next runs: balancing must be done on global-route parasitics, with clock nets kept on M5 to M7; no register may hang on a trunk net; input-port hold against the derated reference register needs at least 10 ps of margin or the input-capture branches clocked 10 to 15 ps ahead of the mean; and the trial must be repeated from the current placement (see "Placement at 48 entries"). The scan enable also missed the 943 ps clk-to-hclk bound at ``u_csr.snapshot_count_q[*]/SE`` by about 102 ps, which is not yet explained. The clock tree and routing stages are not yet part of ``make ci-flow``.
