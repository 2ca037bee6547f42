Placement at 48 entries
=======================

With PMT_ENTRIES set to 48 (see "First synthesis and placement at 32 entries"), three placements were needed to bring the L2 request link inside its output budget. Each run is synthesis, floorplan, power grid, scan insertion and stitching, and global and detailed placement (`make ci-flow`), timed at SS in func mode with 5% OCV, 10% on the macros and 28 ps of setup uncertainty.

L2 link fed through the read pointer
------------------------------------

Commit d1ca4be with the table at 48 fed ``l2req_*`` from the four queue entries through a registered read pointer, so that ``l2req_ready`` reached no wide enable. Synthesis fell from 42,025 to 38,656 cells, because only 47 registers were left with port-fed enables. The read pointer then fanned out to 628 outputs through a 4:1 mux tree, and the outputs missed their 520 ps budget::

    -212.2  top > port   11  1xBUFx24 4xBUFx6f 1xNOR2x1 1xOA21x2 1xAO21x1 1xAND2x2 1xBUFx3 1xSDFHx1
            _61982_/QN > l2req_id[1]
    Worst paths by group: top > port  20  -212.2

Output register selected by the ready
-------------------------------------

Commit 9bfa587 put an output register back at the east pins, loaded with the next request when the ready is high or the register is empty. The ready now ends on registers, as the plan asks, but it reaches them through the load select of 628 bits. Synthesis maps that select as if the port arrived at the start of the cycle and puts two gates ahead of the buffer tree, so the path misses by 73.5 ps::

    -73.5  port > u_l2q   7  1xAO21x1 1xOA211x2 1xBUFx3 1xBUFx5 1xBUFx6f 1xOR2x2 1xBUFx2
           l2req_ready > u_l2q.l2req_wmask[2]$_DFFE_PP_/D

Two send slots
--------------

The L2 queue now has two send slots at the east pins. One is on the port while the other loads the next request on registered state alone, and a one-bit send pointer, which the ready flips, selects the slot that drives the pins. The ready reaches four small flops, and the outputs leave a register through one 2:1 mux.

==========================  =========  =========  ========  =========  ===========  ==================
Run                         Cells      WNS (ps)   TNS (ns)  Failing    Utilization  Overflowed tiles
==========================  =========  =========  ========  =========  ===========  ==================
read pointer (d1ca4be+48)   38,656     -212.2     -97.8     626        53.7%        2.45%
output register (9bfa587)   42,487     -73.5      -14.1     534        53.2%        2.40%
two send slots              see the run table
==========================  =========  =========  ========  =========  ===========  ==================

Cells are synthesized standard cells with the 13 macros. Overflowed tiles are the global placer's own estimate at its last iteration. Not run: the clock tree, routing and sign-off timing.
