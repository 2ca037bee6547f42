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

Commit 29b3f58 tried two send slots at the east pins: one on the port while the other loaded on registered state, and a one-bit send pointer, which the ready flipped, selected the slot that drove the pins. The ready then reached only four small flops, but the pointer drove 628 output muxes spread along the east edge, and the outputs missed by more::

    -241.2  top > port   10  1xBUFx24 4xBUFx6f 1xAOI21x1 1xBUFx2 1xINVx8 1xBUFx3 1xSDFHx1
            _67966_/QN > l2req_addr[6]

Output register with setup repair at placement
----------------------------------------------

The queue went back to the output register of 9bfa587, with the load select kept as a net of its own. The next placement missed by 112.8 ps, and its path showed the cause: placement mends only slew and fanout, so the ready's tree to the 628 selects was built of undersized buffers (a BUFx3 driving 30 fF with a 132 ps slew, 76 ps for one stage)::

    545.88 v l2req_ready (in)
    594.18 v input865/Y (BUFx2_ASAP7_75t_L)
    638.46 ^ _39566_/Y (NOR2x2_ASAP7_75t_R)
    715.29 ^ place12018/Y (BUFx3_ASAP7_75t_L)      fanout 5, 30.2 fF, slew 131.7
    779.11 ^ place12015/Y (BUFx6f_ASAP7_75t_L)
    889.51 ^ place12008/Y (BUFx10_ASAP7_75t_L)     fanout 94
    953.49 ^ place12007/Y (BUFx3_ASAP7_75t_L)
    986.53 ^ u_l2q.l2req_wdata[199]$_DFFE_PP_/D    required 873.74, slack -112.79

The placement stage now ends with a setup repair (flow/place.tcl: repair_timing, then legalization). It resized 62 cells and added one buffer in 24 seconds, and the design met setup within a picosecond::

    repair_timing -repair_tns 100 -setup -verbose
    [INFO RSZ-0099] Repairing 611 out of 611 (100.00%) violating endpoints...
    final |  0 | 62 | 1 | 0 | 0 | +0.0% | 0.918 | -37500.0 | 0.0 | 0 |

    Worst setup slack (func, slow corner) -0.6 ps
    Total negative slack (func, worst corner) -0.7 ps
    Setup endpoints failing 2
    Worst setup slack, hclk group, slow corner 774.2 ps

The repair's own figure (+0.9 ps) is timed with the flow's constraints, which leave scan_en and test_mode free; the report uses the func constraints.

==============================  =========  =========  ========  =========  ===========  ==================
Run                             Cells      WNS (ps)   TNS (ns)  Failing    Utilization  Overflowed tiles
==============================  =========  =========  ========  =========  ===========  ==================
read pointer (d1ca4be+48)       38,656     -212.2     -97.8     626        53.7%        2.45%
output register (9bfa587)       42,487     -73.5      -14.1     534        53.2%        2.40%
two send slots (29b3f58)        42,591     -241.2     -89.7     626        53.7%        2.14%
output register, no repair      42,871     -112.8     -41.7     611        53.1%        2.42%
output register, repaired       42,871     -0.6       -0.0007   2          53.1%        2.42%
==============================  =========  =========  ========  =========  ===========  ==================

Cells are synthesized standard cells with the 13 macros; the repaired placement holds 46,200 standard cells with taps and repair buffers (runs/reports/place-5-shares.rpt). Overflowed tiles are the global placer's own estimate at its last iteration. The worst slack of -0.6 ps lies well inside the 47 ps (5% of the period) that the placed design must reach. Not run: the clock tree, routing, hold and sign-off timing.
