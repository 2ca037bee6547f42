First synthesis and placement at 32 entries
===========================================

These runs took the first complete RTL (PMT_ENTRIES = 32) through synthesis and global placement, with scan flops and clock gates in, and timed it at the slow corner in func mode (SS 0.63 V 100 C, 5% OCV, 10% on the macros, 28 ps setup uncertainty, ideal clocks, placement parasitics). The RTL was the working tree of the morning of 2026-12-20, before and up to commit 85ef353, so the figures cannot be rebuilt exactly from a commit.

Synthesis
---------

The first synthesis gave 36,176 cells, 13 of them macros: 10,514 flops (DFFHQNx1, RVT), 102 inferred and instantiated clock gates, 2,082 buffers and 23,463 LVT logic cells. Standard-cell area was about 5,116 um2, of which 3,066 um2 were flops and gates, plus 12,428 um2 of macros. A size sweep on the RTL of the same morning gave:

============  ================  ===========
PMT_ENTRIES   Standard cells    Cell area
============  ================  ===========
16            33,013            4,616 um2
32            36,443            5,146 um2
48            38,923            5,574 um2
============  ================  ===========

Every size lies below the planned 50,000 cells, so the table takes the largest legal size, 48 (see "Placement at 48 entries").

Clock gates on port paths
-------------------------

The first placement gated every register with an enable, including registers whose enable an input port reaches through logic. It met setup with 22.0 ps to spare and no negative slack. Those registers put port paths on clock-gate enables, whose clock arrives ahead of the registers', which the plan forbids and which sign-off judges against the mean clock arrival. Synthesis therefore keeps them off the clock gates (2,557 registers, mostly the L2 request queue), and the next placement failed::

    Worst setup slack (func, slow corner) -48.1 ps
    Total negative slack (func, slow corner) -13180 ps
    565 failing endpoints, all l2req_ready > u_l2q.l2req_wdata/l2req_addr

The ready fed the output register's load enable through five gates and a buffer tree. The fix was made in the RTL (commit d1ca4be and 9bfa587): no wide register's enable depends on a port, and synthesis now finds only 47 port-enabled registers, all narrow.

=====================  ==========  =========  ======  ==========  =============
Run                    Cells       WNS (ps)   TNS     Failing     Utilization
=====================  ==========  =========  ======  ==========  =============
port enables gated     36,443      +22.0      0       0           52.9%
port enables ungated   42,025      -48.1      -13.2   565         52.9%
=====================  ==========  =========  ======  ==========  =============

Not checked in these runs: hold, the clock tree, routing and every sign-off check except the floorplan and scan checks, which passed.
