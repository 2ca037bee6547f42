Tunduru-L1D specification
=========================

Tunduru-L1D is the vector L1 data cache of one compute unit. It holds 32 KB in four ways of 64 sets, with 128-byte lines and 48-bit physical addresses. The cache is write-through with no write allocate, and a store that hits invalidates its line. Lines are held shared and are tracked by the system directory, whose probes invalidate them. The block is implemented flat in ASAP7 at 1.06 GHz (0.943 ns), with about 50,000 cells and 13 SRAM macros. Most of the 228 compute units of the chip are idle or lightly loaded, so the block is built for low idle and partial-load power.

The design has one level. Its top module is ``tunduru_l1d``, and it has one parameter, ``PMT_ENTRIES``, the number of pending-miss entries (48 by default, legal from 16 to 48). The first synthesis gave 36,176 cells at 32 entries, below the planned 50,000, so the default is the largest legal size, which comes nearest it. The ports and registers are specified in the document "Tunduru-L1D interface".

Organization
------------

You address the cache with 64-byte half lines. A request always covers one aligned half line, and the physical address divides as follows.

=================  ======  ===========================================
Field              Bits    Use
=================  ======  ===========================================
Tag                47:13   35 bits, compared in all four ways
Set                12:7    64 sets
Half               6       Which 64-byte half of the 128-byte line
Byte offset        5:0     Byte within the half line (not on the ports)
=================  ======  ===========================================

Valid bits (64 sets by 4 ways) are kept in flops, not in the tag macros. A reset, a probe or a store hit clears a valid bit in one cycle without a tag write. The tag macros are written only when a miss allocates a way.

Memories
--------

The block contains 13 macros of three kinds from the ASAP7 kit.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 7 41

   * - Memory
     - Macro
     - Size (um)
     - Count
     - Contents
   * - Tag
     - ``fakeregfile_64x64``, two-clock 1R1W
     - 8.36 x 28
     - 4
     - One way each. Row = set. Bits 34:0 hold tag ``addr[47:13]``, the other bits are 0.
   * - Data
     - ``fakeram_256x128``, 1RW
     - 16.72 x 84
     - 8
     - Bank b (0 to 3) holds bytes 16b to 16b+15 of each half line, in two macros, one for each half. Row = {set, way}.
   * - Merged loads
     - ``fakeregfile_128x64``, 1R1W
     - 8.36 x 33.6
     - 1
     - The loads waiting on each pending miss. Row = {entry, slot}, holding {half, id} in bits 8:0.

Each pending-miss entry owns R rows of the merged-load macro, where R is the largest power of two not above 128/``PMT_ENTRIES``. R is 4 at 32 entries and 2 at 48, and entry e owns rows eR to eR+R-1.

A load hit reads one macro in each bank, the macro of its half, so it enables exactly four data macros besides the four tag macros. Every macro sits in a wrapper with its MBIST multiplexers and its own clock gate, whose enable is the access of that cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Unit
     - Module
     - Function
   * - Request queue
     - ``l1d_reqq``
     - Four entries of load or store (address, id, 512-bit data, 64-bit byte mask). An entry is held until the tag stage commits it.
   * - Tag pipeline
     - ``l1d_tagpipe``
     - Issue arbitration, tag read, four-way compare, valid bits, decision and victim choice.
   * - Pending-miss table
     - ``l1d_pmt``
     - ``PMT_ENTRIES`` entries with the line address CAM in flops, victim way and state. Owns the merged-load macro.
   * - Data banks
     - ``l1d_bank`` (4)
     - Two data macros, a fill write register and an output register for hits and replays.
   * - Return unit
     - ``l1d_ret``
     - Return register at the west edge, one response per cycle.
   * - Fill unit
     - ``l1d_fill``
     - Fill beat buffer, data macro write scheduling, a queue of two written beats whose merged loads are walked, a replay register, and install.
   * - L2 request queue
     - ``l1d_l2q``
     - Misses and write-through stores in one FIFO, in commit order, behind two output slots at the east pins that are sent in turn. A slot takes the next request only while it is empty, so ``l2req_ready`` reaches the slot flags and pointers and no wide register. At most four requests are held in the FIFO and the slots together. Store acknowledgement queue of four entries.
   * - Probe unit
     - ``l1d_probe``
     - Probe queue of two entries. Acknowledgements leave in probe order. Reset only by ``por_n``.
   * - Registers
     - ``l1d_csr``
     - AHB-Lite slave on ``hclk`` with control, status and event counters.
   * - MBIST
     - ``l1d_mbist``
     - March C- controller on ``clk`` for all 13 macros, started from ``l1d_csr``.
   * - Wrappers
     - ``l1d_sram_data``, ``l1d_sram_tag``, ``l1d_sram_list``, ``l1d_clock_gate``, ``l1d_sync``
     - SRAM wrappers, the clock gate cell and the two-stage synchronizer.

Pipeline
--------

Edge 0 is the rising ``clk`` edge at which a request or probe is accepted, and cycle n lies between edge n-1 and edge n. Every op passes the stages below in order.

=====  =====  ==================================================================
Stage  Cycle  Work
=====  =====  ==================================================================
I      1      Arbitration gives the slot to a waiting probe first, then to the request queue head, which the queue offers from a registered pointer. The set index addresses the four tag macros. The reserved ways, the valid bits of the set, the same-line and same-set flags against the op ahead, the fill-set flag and the open-probe flag are registered at edge 1.
T      2      Tag data out, four-way compare with the valid bits, CAM compare against every pending entry, free-entry and reserved-way checks. The decision is registered at edge 2. T is the commit point.
D      3      A load hit reads the four data macros of its half. A miss writes its entry, clears the victim's valid bit, writes the tag and its first merged-load row, and enters the L2 request queue. A store enters the L2 request queue. A probe clears a valid bit or marks an entry, and writes its result into its probe queue entry.
R      4      Data macro outputs are captured in each bank's output register.
X      5      Bank outputs reach the return register at the west edge.
=====  =====  ==================================================================

The table below gives each event of the RTL as built when nothing contends. Rows for fill beats and replays count from edge f, at which a fill beat is accepted. The latencies in the last column were measured by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Operation
     - Events
     - Latency
   * - Load hit
     - Tag macros read at edge 1, hit registered at edge 2, data macros read at edge 3, bank output registers at edge 4, return register at edge 5. ``rsp_valid`` is high in cycle 6.
     - 6
   * - Load miss
     - Miss registered at edge 2. At edge 3 the entry, the tag, the victim's valid clear, merged-load row 0 and the L2 request queue head are written. ``l2req_valid`` is high in cycle 4. The fill-owed flags are set at the edge after L2 accepts the miss.
     - f+8 for the beat of its half accepted at edge f, 14 when L2 takes the miss at edge 4 and presents that beat in cycle 5 to an idle fill port
   * - Store
     - Committed at edge 2, when its data is loaded into the register midway across the block. At edge 3 a hit clears the valid bit, a pending match marks the entry no-install, and the write-through enters the L2 request queue. ``l2req_valid`` is high in cycle 4. The acknowledgement is queued at the edge at which L2 accepts the write-through and takes the next empty return slot, three cycles before ``rsp_valid``.
     - 8 to the acknowledgement
   * - Probe
     - Wins I in cycle 1 and is compared in cycle 2. At edge 3 the valid bit is cleared or the pending entry is marked, and the result is written into the probe queue entry. ``probe_ack_valid`` is high in cycle 4 and transfers at edge 4 if ``probe_ack_ready`` is high.
     - 4
   * - Fill beat
     - Accepted into the east buffer at edge f. In cycle f+1 its entry is looked up, and at edge f+1 the beat moves to the fill registers of the four banks. At edge f+2 it is written into the four macros of its half and enters the walk queue, if the op in D does not read that half, no replay reads that half or waits for the same macro row, the walk queue has room and, for the first beat of an entry, no load to the entry's set is in T. The first write closes the entry. The next beat can move to the fill registers at the same edge.
     -
   * - Replay
     - The walk of the oldest written beat reads its first merged-load row in cycle f+3. In cycle f+4 the row is out, and a load of the beat's half moves to the replay register at edge f+4. A replay granted in cycle c reads the four data macros of its half at edge c, like a hit in D. The bank output registers are loaded at edge c+1, the return register at edge c+2, and ``rsp_valid`` is high in cycle c+3.
     - f+8
   * - Install
     - Once every row of the second beat has been read and its last load of that half has moved to the replay register, the valid bit is set (unless the entry is no-install) and the entry leaves the CAM at the same edge. The last replay can still wait in the replay register.
     -

A stream of hits with no probes returns 64 bytes every cycle (67.8 GB/s at 0.943 ns, 67.9 GB/s at the testbench's period). Each probe takes one issue slot from requests. Under full load the testbench saw a probe acknowledged 7 cycles after acceptance while issue was stopped for waiting beats and replays. A port that wakes from idle adds one cycle through its wake flop.

Full load is a probe every 16th cycle and a request in every other cycle, one load in eight missing, which offers 0.937 requests and 0.0627 probes per cycle. The testbench's ``workload`` run measures it over 3,000 cycles, with misses to lines that are neither valid nor pending, the other loads to lines loaded beforehand, and L2 presenting the first beat of a miss 10 to 16 cycles after it takes the miss and the second up to 2 cycles later. The run passes when at least 98% of the offered request rate and every offered probe are accepted. Its store share is 25%, and ``+store_percent=N`` sets another. The table gives the requests per cycle accepted at seed 1 (``+test=workload +seed=1 +store_percent=N``, RTL of 9bb1af3, as in release 1.2). Every run also accepted all of the offered probes.

=========== ======================== ===================
Store share Requests per cycle       Share of offered
=========== ======================== ===================
0%          0.935                    99.7%
10%         0.928                    99.0%
25%         0.933                    99.5%
50%         0.933                    99.5%
=========== ======================== ===================

Seeds 2 to 5 at the same four shares were run as well, and the lowest of those 16 figures is 0.926 (98.8%, seed 2 at 25% stores). Only the 25% run is part of the testbench's list of runs.

Rejects
~~~~~~~

A request that T cannot commit is rejected. T drops it and squashes the request in I (a probe in I is never squashed). A request is rejected in T when:

- it needs a pending-miss entry and none is free (free means the entry is unused and both of its fill-owed flags are clear),
- it is a load that would merge and its entry has no free merged-load row,
- the L2 request queue has no room for it,
- all four ways of its set are reserved by pending misses,
- it is a load that matches a closed entry or an entry marked no-install, or
- it is a load that would miss or merge on a line whose probe has been looked up and not yet acknowledged (hazard rule 11).

The request queue takes the registered reject one cycle after T, issues nothing in that cycle and rewinds to the rejected request. That request then waits for a release event: a pending-miss entry freed, a fill beat accepted, a request sent on the L2 link or a probe acknowledged. An event in the two cycles before the reject arrives also releases it, because T could not yet see it.

Fill beats, replays and store acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fill beats do not use issue slots. A beat for half h is written in a cycle in which the op in D does not read half h, and the fill registers are free again from that edge. The written beat enters a walk queue of two beats. The walk of the oldest beat reads its entry's merged-load rows one per cycle from the list macro and passes each load of its half to the replay register, and it moves on to the next beat once every row has been read. A written beat waits in the fill registers while the walk queue is full.

Replays read the data macros that the beat was written to, in an empty return slot, with the same timing as a hit in D. The replay register holds one load, and it is loaded from flops so that the data macro enables do not depend on the list macro's output. Replays leave in the order in which their beats were written, and by row within a beat.

A return slot is empty when the op in D is not a load hit. One arbiter gives each empty slot to one replay or one store acknowledgement. Store acknowledgements go first, unless the replay has waited 16 cycles and the oldest acknowledgement has not.

Fill beat writes, replays, store acknowledgements and installs held by rule 5 wait for free cycles and do not stall issue on their own. The beat in the fill registers is aged from its move there, the oldest walk from the edge at which it became oldest, and the replay from its load. A replay of a beat that was already 16 cycles old when it was written starts at that age. While any of them has waited 16 cycles or more, issue stops for requests and probes alike until it has been served. A beat held only by a full walk queue does not stop issue, because the oldest walk then ages on its own.

The L2 request queue sends its head from one of two output slots and holds at most four requests in all. A store moves into a slot only when the acknowledgement queue (four entries) has room for it and for every store already in the slots.

Victim choice
~~~~~~~~~~~~~

A miss takes the lowest invalid way that no pending entry of the set has reserved. If every unreserved way is valid, one round-robin pointer for the whole cache chooses among the unreserved ways. The pointer is 0 after a core reset. Round robin takes the first unreserved way at or after the pointer, and the pointer then moves to the way after the one taken. It does not move when an invalid way is taken. A way stays reserved while a pending entry of its set holds it, and a miss to a set with all four ways reserved is rejected. The victim's valid bit is cleared at allocation, so the old line is gone from that edge on.

Hazard rules
------------

Valid bits in flops, tags written at allocation and installs outside the issue slots leave the pipeline with the hazards below. Rules 1 to 7 come from the plan, rules 8 to 10 settle the second review's cases, rule 11 was added with the RTL, and rule 12 came with replays from the data macros. The RTL closes each of them, and the pipeline model (see `Protocol models`_) checks rules 1 to 10. The model holds rule 12 but does not reach the case that needs it.

1. A T lookup in the cycle in which D clears a valid bit of the same set (probe, store hit or victim) sees the bit as cleared.
2. Every T check sees the pending-miss table as the op in D will leave it. The D op's line address is compared like one more CAM entry, its allocation and merge are taken off the free-entry and free-row counts, and its marks apply. A store or probe one cycle behind a miss to its line therefore marks the new entry no-install, and a second miss to that line merges or is rejected.
3. Two misses to one set on consecutive cycles never take the same victim way, and two misses on consecutive cycles never both take the last free entry. T takes the second free entry when D has just taken the first.
4. No T lookup sees a line as neither valid nor pending. An entry leaves the CAM at the same edge at which its valid bit is set.
5. An install waits while a store or probe to the entry's set is in T, and is dropped if that op marks the entry no-install. The install sees a mark that the op in D sets in the same cycle, and an entry already marked no-install is freed without the wait.
6. Replay of an entry does not start while a load to its line is in T or D, so a load that merges is always answered. The pipeline model passes without this rule, because rule 8 already keeps the entry open until a beat is written. It is kept.
7. A store or probe that matches a pending entry marks it no-install. Later loads to that line are rejected until the entry is freed, and then they miss again behind the store or probe.
8. An entry closes to merges when its first fill beat is written to the data macros, whether or not any load waits for that half. That first write waits while a load to the entry's set is in T. A load that matches a closed entry is rejected and hits once the line is installed.
9. The L2 request queue check in T counts the enqueue of the op in D (miss or store) as already taken.
10. A reject squashes only a request in I. A probe stays in the probe queue until its acknowledgement handshake completes.
11. A load that would miss or merge on a line whose probe has been looked up and not yet acknowledged is rejected, and an acknowledgement releases it. Without the rule, an L2 that takes a miss between a probe's lookup and its acknowledgement answers it with data from before the directory's write. A load accepted after the acknowledgement can then merge onto that miss and return the old data, and the line is installed stale. The rule compares the two probe queue entries in I, and it covers only probes that passed through the pipeline. It is redundant when L2 follows the hold rule (see `Coherence and ordering`_), as the document "Tunduru-L1D design review" (Later changes) shows.

12. A fill beat is not written into a macro row while the replay register holds a load of that row and half. The entry is installed and freed once its last load has moved to the replay register, so its way can be taken by a new miss before that load has read it.

Rules 5 and 8 compare the set, not the line, so they may hold an install or a beat for a load or store to another line of that set. Their set flag covers the beat in the fill buffer, the one in the fill registers and both beats in the walk queue.

Coherence and ordering
----------------------

Misses and write-through stores share one L2 request link and leave in T commit order, which for stores is acceptance order. L2 serves requests to one line in the order it receives them. A fill for a miss sent before a store to its line therefore carries data from before the store, and it answers only the loads that merged before the store. Because the store marked the entry no-install, that fill is not installed.

A probe that matches a pending entry marks it no-install, so its fill answers only the loads that were already waiting. A probe's acknowledgement leaves after the valid bit has been cleared. A load hit that committed in T before a probe returns its data even if the acknowledgement leaves first.

The directory updates L2 only after it has taken the acknowledgement, and L2 must hold every miss to a line from the moment the directory sends its probe for that line until the directory's write of that line is done, or until the directory decides not to write. Without this hold, a miss served between the acknowledgement and the write installs a line with old data that no later probe will clear. The hold is a requirement on the system, given in the document "Tunduru-L1D interface" (Requirements on L2 and the directory). With it, no load accepted after an acknowledgement returns data older than L2 holds.

A store is acknowledged on the return port (``rsp_store``) only after L2 has accepted its write-through, so an acknowledged store is never lost.

Clocks
------

===========  ========  ==========  ==============================================
Clock        Port      Period      Domain
===========  ========  ==========  ==============================================
Core         ``clk``   0.943 ns    Everything except the AHB side of ``l1d_csr``
Fabric       ``hclk``  2.5 ns      AHB side of ``l1d_csr``, asynchronous to ``clk``
Scan shift   both      10 ns       Every scan flop, in mode ``shift``
===========  ========  ==========  ==============================================

Clock uncertainty is 28 ps for setup and 10 ps for hold. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5% OCV on cells and 10% on the macros, whose views are typical only. Control crosses from ``hclk`` to ``clk`` by a toggle request and acknowledge handshake through ``l1d_sync``. Status and counters cross back through a snapshot register and the same kind of handshake, which runs continuously. The status is taken in every round, and the counters only when a counter has changed or been cleared since they were last taken; a flag that travels with the status (``held_status_q[30]``) tells the ``hclk`` side to capture them, so what a read returns is the same in every cycle and an idle cache moves no count flop.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock reaches every register through the same sequence of cells: eight buffers of a fixed layout from the pin to a tap, then one branch buffer, one clock gate and one leaf buffer. Each level's cells and wires are alike over the whole die, so the levels track each other across corners, and the spread that is left comes from load and wire differences inside a level, which sizing reduces. The balance on the routed database then gives some buffers another threshold voltage, described at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Level
     - Cells
     - Cell
     - Structure
   * - Feed
     - 2
     - ``BUFx16f``
     - From the ``clk`` pin at x = 141.6 um on the south edge to the core centre (122.7, 81.8 um), about 101 um, with a repeater every 45 um or less.
   * - H-tree
     - 31
     - ``BUFx16f``
     - Five levels that halve the core alternately in x and y, into 8 x 4 regions of 29.9 x 39.8 um. Each node sits at the centre of its box and drives the centres of its two halves, over 59.7, 39.8, 29.9, 19.9 and 14.9 um. A branch with no register below it is left out.
   * - Tap
     - 31
     - ``BUFx6f`` to ``BUFx24``
     - One at the centre of each occupied region. The region at the north-west corner holds no register.
   * - Branch
     - 83
     - ``BUFx6f`` to ``BUFx24``
     - At most 10 gate-level cells each, at their centroid. Every region has at least one, because a tap that drove 51 gate cells directly came 45 ps after one that drove four.
   * - Gate
     - 574
     - ``ICGx1`` to ``ICGx5``
     - A copy of the register's clock gate in its region, at the centroid of its leaves, with at most six leaves. The 21 ungated registers (reset synchronizers and wake flops) get a buffer here instead.
   * - Leaf
     - 1,426
     - ``BUFx4f`` to ``BUFx24``
     - Above at most 16 registers within 20 um of half perimeter, or above one macro clock pin.

Synthesis nests each unit's inferred gates below the unit's gate, so 11,314 registers sit below two gates. Before the tree is built, each inner gate is moved onto the clock below the tap and its enable becomes the AND of both enables, which gives the registers the same pulses in every cycle. The inner gate's enable must then settle before the outer gate's clock edge as well, which both enables already do, because each comes from registered state and ``req_valid`` meets the entry gates one leaf above the flops. A gate's copies share its enable and test enable nets, so every copy opens in the same cycles, scan shift forces each one open through ``scan_en``, and a reset forces each one on.

Each SRAM clock pin has its own gate and leaf buffer at the macro, like a register group of one, and is sized to the registers' mean like a register group. In route-14 the macro clock pins lie from -4.6 to +8.2 ps of the mean at SS after the tree, and from -3.0 to +20.4 ps at global route.

After the tree is placed, each tap, branch, gate and leaf is sized, level by level from the taps down and twice over, so that the mean arrival of its registers is nearest the mean arrival of all at both SS and FF. Every size of a level is timed on all its cells at once, and each cell keeps the smallest size within 2 ps of its best, taking the larger of its SS and FF errors. The step does not run again at global route, because OpenROAD's repair there stops after a resize inside the incremental route (record "Trial c1"). Global route moves the spread from 35.3 to 53.4 ps at SS in route-14, within the budget below.

The spread grows again from global route to the extracted wires, and on a routed database a new size moves pins and needs new wires. The RVT, LVT and SLVT forms of a cell share one layout apart from the implant layers, so a change of flavour keeps every wire. Before the last repair, the clock buffers' flavours are chosen on the extracted wires, depth by depth from the clock pin down. Every buffer of a depth is timed in each flavour at once, and each keeps its flavour unless another brings the mean arrival of its registers more than 1 ps nearer the mean of all, taking the larger of its SS and FF errors. The buffers start in RVT, the slowest flavour the flow loads, so only late branches are brought forward. Clock gates keep RVT. On route-14's detailed route this changed 193 buffers (173 to LVT, 20 to SLVT) and took the spread of the ``clk`` registers from 64.8 to 29.4 ps at SS and from 32.8 to 20.6 ps at FF. Starting every buffer in LVT, so that a branch could also be made later, gave the same spread at SS and a wider one at FF, with 1,374 buffers changed (record "Run route-15").

The tree is built by the project's scripts from the floorplan and the registers found in the netlist. The tree builder builds only the ``hclk`` tree, whose 204 registers lie together near the south edge.

Global route keeps clock nets on M5 to M7, and the M7 band reserved for the compute unit is blocked to them as to every net. Which layers each level takes has not been read out level by level. No net of ``clk`` carries a non-default rule, and only the root nets of the tree builder's ``hclk`` tree keep theirs. The rules on 559 clock nets of the earlier tree cost pin access in detailed routing, which now takes 26 minutes instead of 88 (record "Run route-14").

Skew budget
^^^^^^^^^^^

Port budgets count from the mean arrival, and every register on a port path must lie within 30 ps of it at SS and FF on extracted parasitics (sign-off's bar is 47 ps). Setup allows 28 ps of uncertainty and hold 10 ps, and the 5% OCV applies to the part of the tree that a launch and a capture register do not share. For two registers below one tap that part is the branch, gate and leaf levels, about 145 ps at SS, and for registers in opposite halves of the die it is everything below the feed, about 340 ps at SS, which costs 7 to 17 ps of OCV on each side of a path.

Two kinds of path get less than that from the tree and are budgeted on their own:

- A port path is timed against the clock of the reference register, with which the port register shares no part of the tree in the timing model. The OCV then covers the whole latency, about 21 ps at SS and 12 ps at FF on each side. The fill inputs need hold delay of about 40 ps at FF for it, which the repair at global route and on the routed database puts in front of their registers. On the routed database each delay cell is an ``HB1xp67`` beside the pin it delays, because a delay cell that drives a long wire costs far more at SS than its timing without wire shows.
- The tag macros lie west of the H-tree's first split and the tag stage's registers east of it, so the tag read path shares only the feed, and about 33 ps of OCV at SS comes off the tag stage's budget of 650 ps.

The 5% derate is one figure for every flavour. The kit has no corner in which LVT and RVT move apart, so the skew that a level of mixed flavours could gain from such a shift is not modeled, and the balance relies on the SS and FF corners alone.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Level
     - SS
     - FF
     - Allowed spread of level input arrival
   * - Feed and H-tree to tap inputs
     - 274 to 278 ps
     - 159 to 163 ps
     - 5 ps
   * - Branch inputs
     - 307 to 319 ps
     - 177 to 185 ps
     - 15 ps
   * - Gate inputs
     - 341 to 370 ps
     - 197 to 213 ps
     - 30 ps
   * - Leaf inputs
     - 373 to 420 ps
     - 211 to 236 ps
     - 50 ps
   * - Registers
     - 439 ps mean, -20 to +15 ps
     - 244 ps mean, -8 to +8 ps
     - 20 ps from the mean at the tree, 30 ps at global route and on extracted parasitics

The arrivals in the table are route-14's placement estimates after sizing. The lower levels are allowed more spread than the upper ones because the sizing of each level takes up what the levels above leave. On extracted parasitics route-14 kept the port registers within 22.6 ps of the mean at FF but reached 40.5 ps at SS, because the spread grows from the tree to global route and again to extraction. With the balance by threshold voltage on the routed database, route-15b keeps them within 18.7, 12.1 and 12.8 ps at SS, TT and FF, inside the 30 ps budget.

The ``hclk`` tree is built by the tree builder with clusters of at most 20 registers within 30 um and a buffer every 30 um. Its port registers lie within 4.3 ps of the mean in route-14, against a bar of 125 ps.

Resets
------

``rst_n``, ``hresetn`` and ``por_n`` are asynchronous, active-low inputs. Each is synchronized into its own domain by a two-stage ``l1d_sync`` of plain flops without asynchronous clear, so the internal resets (``core_reset``, ``fabric_reset`` and, from ``por_n`` into ``clk``, ``por_reset``) assert and release on a clock edge. Every other flop has a synchronous reset. Each reset must be held low for at least 4 cycles of its clock with the clock running. Every clock gate's enable, root or inferred, is forced on while its domain is in reset, so the synchronous reset reaches every gated flop. The per-SRAM clock gates are not forced, because no flop sits behind them.

Two parts of the core domain use ``por_reset`` only: the probe unit and the fill-owed flags. L2 and the directory keep running through any overlap of ``rst_n`` and ``hresetn``, so neither reset may clear a presented acknowledgement or the record of owed beats, and a separate power-on input is needed to start both from a known state.

Core reset alone
   The cache is emptied (every valid bit cleared). The request queue, the pipeline, owed responses, pending store acknowledgements and unsent L2 requests are dropped, so ``l2req_valid`` falls without a transfer, and the pending-miss table is cleared. ``req_ready`` and ``l2fill_ready`` are low during the reset. The probe unit keeps running. A probe whose lookup result was written before the reset keeps it, and every other waiting or new probe is acknowledged as a miss. A running MBIST is aborted. The counters are cleared, and the core side of the register crossing keeps acknowledging commands, but a start that arrives during the reset is dropped.

Fill-owed flags
   Each pending-miss index has two flags, one for each half. Both are set at the edge after L2 accepts the miss request, and each is cleared at the edge after its beat is accepted. After a core reset, beats still owed for misses sent before it are accepted and discarded, and an index is allocated only when its entry is free and both of its flags are clear. A beat whose index has no valid entry is dropped in its first cycle in the fill buffer, without a write or a replay.

Fabric reset alone
   The registers of ``l1d_csr`` return to their reset values and the cache keeps running. ``ahb_hreadyout`` is high in reset, as AHB-Lite requires, and at all other times. The slave takes no transfer while it is in reset, that is from the second or third ``hclk`` edge after ``hresetn`` falls until the second edge after it rises. A transfer whose address phase is sampled in that time completes with OKAY and no wait state, but a write is dropped and a read returns 0. A transfer sampled at the first two or three edges after the fall may still be performed. The first transfer taken is at the third edge after ``hresetn`` rises. ``CTRL`` reads its reset value at once. ``STATUS``, ``MBIST_FAIL_ADDR`` and the counters read 0 until the first fresh snapshot arrives from the core side. The counters count in the core domain, and the slave clears them by a command sent across after the reset, about one snapshot refresh after it ends. The MBIST state is kept. The handshakes between the domains recover without acting twice, although a command written just before the reset may be lost.

Core and fabric reset together
   Each domain behaves as in its reset alone, however the two overlap.

Power-on
   ``por_n`` is asserted with both resets for at least 4 ``hclk`` cycles, while L2 and the directory are in reset too, and is released no later than ``rst_n``. It resets the probe unit and the fill-owed flags as well. It is asserted again only after scan test, which leaves those flops in any state.

No port accepts a transfer while the logic behind it is in reset. A request whose valid is high when ``rst_n`` rises is accepted at the third ``clk`` edge after the rise: two edges for the synchronizer and one for the wake rule, as measured by the testbench.

Modes
-----

The block is timed in three modes. Each holds the constants below by case analysis.

==========  ==========================  ===============================================================
Mode        Clocks                      Case analysis
==========  ==========================  ===============================================================
``func``    clk 0.943 ns, hclk 2.5 ns   ``test_mode`` = 0, ``scan_en`` = 0. The MBIST select register ``select_q`` is not held, so its changes and the March paths are timed as single-cycle paths.
``shift``   clk 10 ns, hclk 10 ns       ``test_mode`` = 1, ``scan_en`` = 1
``mbist``   clk 0.943 ns, hclk 2.5 ns   ``test_mode`` = 0, ``scan_en`` = 0, ``select_q`` = 1
==========  ==========================  ===============================================================

Power
-----

Every unit has its own root clock gate, an ICG whose test enable is tied to ``scan_en``. Root enables come from registered state only. The gate of the request queue opens when it holds an entry, or when a free-running wake flop saw ``req_valid`` at the previous edge. The probe and fill gates work the same way with ``probe_valid`` and ``l2fill_valid``. This costs one cycle when a unit wakes from idle, and it keeps the late valids away from the clock gate enables. Wide registers with enables get their own gates at synthesis.

A unit gate stays open for whole request flights, so registers that change only in some cycles of a flight sit behind gates of their own, opened by the event that changes them. These enables come from registered state through logic, except ``req_valid`` at the request queue's entries, and each gate with a reset flop behind it is forced on in reset:

- Each request queue entry is loaded through 19 gates of its own under the queue's gate, one above each group of about 32 flops (16 data groups, two mask groups and one for the address, identifier and store flag), all open in a cycle with ``req_valid`` high, room and the tail pointer on the entry. A request that is not taken writes only the free tail entry. This is the one port that reaches clock gate enables: an entry can take a request in every cycle in which ``req_ready`` is high, and only ``req_valid`` tells the cycles that carry one. A gate above a whole entry takes its clock about 320 ps before the entry's flops, which left its enable 211 ps short at global route in route-7, so each gate sits one leaf above its flops, where its clock is only that leaf's delay early. Synthesis still keeps ports off inferred gates.
- The 256 valid bits of the tag stage have their own gate, open at a core reset, the MBIST drain and run, a D-stage clear and an install.
- The state of the pending-miss entries (valid, closed, no-install, merge count) has its own gate, open at a core reset, an allocate, a mark, a merge, a close and a free.
- The return register loads only in cycles that return load data, and each T and D register only behind its stage's valid.
- The register slave's counter snapshot is carried across only when a count has changed (see Clocks).

Each SRAM clock pin has its own gate, enabled only by an access in that cycle, so no macro is enabled or clocked at idle. A load hit enables four data macros and the four tag macros. A probe enables the four tag macros only.

Flops and clock gates are RVT and logic is LVT. Clock buffers are RVT, except those that the balance on the routed database makes LVT or SLVT (see Clock distribution). Elsewhere SLVT cells are used only where timing repair needs them, and the repair on the routed database repairs setup by threshold voltage alone.

Full load is a probe every 16th cycle and a request in each of the other cycles, with one load in eight missing. Quarter load applies requests at a quarter of that rate with the same miss ratio and the same probe rate. Idle has both clocks running and no traffic. The targets are:

=====================================================  ===============
Target                                                 Limit
=====================================================  ===============
Standard-cell power at idle                            15% of full load
Standard-cell power at quarter load                    40% of full load
Flops behind clock gates                               at least 90%
SRAM macros enabled at idle                            none
SLVT cells                                             at most 25%
Static IR drop per rail at 1.25 times full-load power  3%
=====================================================  ===============

Static drop is linear in current, so the IR limit is the same as 2.4% at full-load power (15 mV at 0.63 V). The IR analysis takes 8 mW on each of the eight data macros and 3 mW on each tag and merged-load macro, which are estimates from the typical-only macro views. A stream to one half keeps the same four data macros enabled, and a fill write to the other half can enable the other four in the same cycle, so only all eight enabled bounds every full-load pattern.

Test
----

Scan
~~~~

After synthesis the project's scan script swaps flops for SDFH cells and stitches 16 chains by location, 15 on ``clk`` and one on ``hclk``. A chain never mixes clock domains and never ends on the first stage of a synchronizer. With ``test_mode`` high the reset synchronizers are bypassed, so the internal resets follow ``rst_n``, ``hresetn`` and ``por_n`` directly, and every clock gate passes the clock while ``scan_en`` is high. The RTL ties ``scan_out`` to 0 and the scan script connects it.

MBIST
~~~~~

``l1d_mbist`` runs March C- on all 13 macros in parallel at speed on ``clk``, through the multiplexers in the SRAM wrappers. The elements are {up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0} with all-zero and all-one data, and each macro is walked over its own depth (256, 64 or 128 rows). The March takes 2,560 operation cycles (10 x 256), set by the 256-row data macros, and a run takes about 2,567 ``clk`` cycles from the start to done, plus the drain.

A run proceeds as follows:

1. Software writes ``CTRL.MBIST_START``, and the command crosses to ``clk``. A start while a run is busy is ignored.
2. ``l1d_mbist`` raises ``mbist_drain_request``. A hold flop keeps ``req_ready`` low from then until the release. The request queue keeps issuing.
3. The core waits until the request queue, every pipeline stage, the pending-miss table, the fill buffer, the replays, the pending store acknowledgements and the L2 request queue are empty. Probes are served as usual until the core is quiet. From then on a new probe waits in the probe queue.
4. The core closes issue, clears every valid bit and raises ``core_drained``, which stays high while the drain request does.
5. ``select_q`` rises and switches the wrapper multiplexers, and the March runs. The valid bits are held clear, and every waiting or new probe is acknowledged as a miss while ``mbist_active`` is high.
6. ``select_q`` falls at edge F at the end. ``mbist_release`` pulses at edge F+2, after which ``req_ready`` may rise, and ``MBIST_BUSY`` falls and ``MBIST_DONE`` rises at edge F+3.

Pass or fail for each macro and the first failing row and macro are readable over AHB. If several macros fail in one cycle, the lowest macro index is recorded. The cache is empty when the run ends. A core reset aborts a run.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle, wider than tall, at 52% utilization. Utilization counts standard cells other than fill and tap cells, plus macros, over the core area. The macros take

   8 x 16.72 x 84 + 4 x 8.36 x 28 + 8.36 x 33.6 = 11,236 + 936 + 281 = 12,453 um2.

With about 7,000 um2 of cells planned, the core area is (12,453 + 7,000) / 0.52 = 37,410 um2. At 3:2 the height is the square root of 37,410 / 1.5, which is 158 um, and the width is 237 um. The core of 237 x 158 um (37,446 um2) gives 51.9% utilization. The core is inset by 4.5 um on the west and east sides and by 3 um on the north and south sides, so the die of 246 x 164 um is also 3:2. The outline is recomputed from the first synthesis and fixed at RTL freeze.

Macro row
~~~~~~~~~

The eight data macros stand in one row flush with the north core edge, 84 um tall, bank 0 westmost. Each bank is a pair whose west macro is mirrored (MY), so that the pins of both macros, which are on M4 on one side, face a shared vertical channel that holds the bank logic. Macros are placed in R0 or MY only. Across the 237 um width the row is laid out as below.

=====================================  =================  ==============
Item                                   Width (um)         Count
=====================================  =================  ==============
Data macros                            16.72              8
Bank channels                          12                 4
Gaps between banks                     11.75              3
West end (return register)             10                 1
East end (fill buffer)                 10                 1
Total                                  237                
=====================================  =================  ==============

Every macro has a 2 um placement halo. A channel leaves 8 um of placeable width, about 670 um2, against about 200 um2 of bank logic (a fill register, an output register and the MBIST multiplexers), which leaves room for the 538 macro pins that enter it. The return register sits in the west end of the row, level with the return pins, and the fill buffer sits in the east end, level with the fill pins.

Logic band
~~~~~~~~~~

Below the row a band 158 - 84 = 74 um tall holds the pipeline. From west to east it holds the request queue, the tag macros as two facing pairs around the tag stage, the CAM with the merged-load macro, and the fill unit, L2 request queue and probe unit. Ways 0 and 1 are stacked and mirrored west of the tag stage and ways 2 and 3 are stacked east of it, so all four pin sides face the compare logic. The stack is 2 x 28 = 56 um tall. The register slave and the MBIST controller sit at the middle of the south edge.

The band has 237 x 74 = 17,538 um2, of which the tag and merged-load macros take 1,217 um2. About 5,800 um2 of the 7,000 um2 of cells are placed there, which is a local density near 36%. The block is limited by wires and pins rather than cell area.

Pins
~~~~

Request and return pins are on the west edge, facing the address unit. The L2 and probe links are on the east edge. AHB-Lite, clocks, resets and test pins are on the south edge. West and east pins use M4 (48 nm pitch) and M6 (64 nm pitch). With one pin on every second track, an edge carries 1 / 0.096 + 1 / 0.128 = 18.2 pins per um.

================================  ==========  =========  ========  ===========  =========
Pin group                         Edge        Span (um)  Pins      Capacity     Use
================================  ==========  =========  ========  ===========  =========
Return (``rsp_*``)                west north  84         522       1,531        34%
Request (``req_*``)               west south  74         629       1,349        47%
Fill (``l2fill_*``)               east north  84         521       1,531        34%
L2 request and probe              east south  74         673       1,349        50%
AHB-Lite, clocks, resets, test    south       237        124       2,468 (M5)   5%
================================  ==========  =========  ========  ===========  =========

The south pins use M5. West and east pins are placed between the M6 power straps, which take a share of the M6 tracks but keep the worst span below 60%.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. The macros block M1 to M4, so over the macro row the return and fill buses run east and west on M6 only. Return bits run west from each bank's channel and fill bits run west from the east end, and at every macro position the two buses together carry 512 bits, which is 39% of the 1,312 M6 tracks across the 84 um row. In the band the buses use M4 and M6. Store data crosses the band from west to east with one register stage midway.

M7 carries VDD and VSS straps 0.544 um wide across the whole width, alternating every 2.7 um, so every part of the die has a path from M8 down to M6. The die holds 3,847 M7 tracks, and a third of them (1,283) is blocked for the compute unit's buses, shared over the 89 gaps between straps as one band of 14 or 15 tracks midway in each gap, so that no strap lies in a reserved band. The block's own signals use under 1% of M7. The floorplan check counts the share of all M7 tracks on the database.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the cell rows. M5 straps 0.12 um wide run north and south every 2.7 um for each pair, over the macro row too, where they pick up the macros' M4 power bars. M6 straps 0.416 um wide run east and west every 5.4 um, M7 straps as above, and M8 and M9 straps 1.8 um wide, VDD and VSS alternating every 2.8 um, carry power from the bumps. They cover 64% of both layers, because M9 is thin. The bumps stand on one array at a 50 um pitch starting 25 um from the lower-left die corner, with VDD and VSS alternating along rows and columns, which puts 8 VDD and 7 VSS bumps over the die. Each bump feeds the grid at several points on the M9 straps of its rail under its 16 um pad, and those points are the analysis's sources. The floorplan check holds the bumps at least 50 um apart and every feed point under a pad of its rail.

OpenROAD's drop analysis on the placement of run route-16a, with standard-cell power spread by area, is an estimate, but it gave the same drop as the sign-off of route-15 for the earlier bump map once scaled to the same current. On the earlier grid with this bump array it put about half of the drop in M8 and M9 and the rest between M7 and the cells, so M5, M6 and M7 carry more metal than the stock grid as well as M8 and M9 (record "Run route-16"). The IR check runs at SS (0.63 V) on the workload's power.

Timing budget
-------------

Figures that use the macros' clock to output (218 ps), setup (50 ps) or hold (50 ps) come from typical-only views with a 10% derate and are estimates. The standard cells carry a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Tag stage (T)
     - 943 - 28 uncertainty - 240 macro clock to output leaves 675 ps. Less about 25 ps of flop setup that is 650 ps, or about 620 ps of logic before the 5% derate, for the compare, the valid bypass, the CAM and the decision. The registered line address is copied for the tag comparators and for each half of the CAM to split the fanout. Estimate.
   * - Data macro address (D)
     - From the D register to eight macros: 943 - 28 - 55 setup = 860 ps, less the register's clock to output. Estimate.
   * - Transport (X)
     - Bank output register to the return register, up to about 200 um of M6, in one cycle.
   * - Return output
     - 943 - 28 - 380 = 535 ps allowed inside. About 60 ps is planned after the return register, which sits at the west edge.
   * - Request input
     - 535 ps from the pins into the request queue and the wake flop.
   * - L2 and probe links
     - 943 - 28 - 520 = 395 ps inside, from the east output registers to the pins and from the pins into the fill buffer, the probe queue and the wake flops.
   * - Valid inputs
     - ``probe_valid`` and ``l2fill_valid`` end on flops near their pins, never on a clock gate enable. ``req_valid`` also opens the request queue's entry gates, whose enables must settle before the gates' clock, one leaf ahead of the queue's registers (see Power).
   * - AHB-Lite
     - 2,500 - 28 - 1,250 = 1,222 ps inside, each way.
   * - Macro hold
     - About 55 ps at each macro input at every corner, mended by hold buffers near the macro pins. Estimate.

Port budgets are counted from the mean clock arrival, so the registers at the ports must be clocked within 47 ps (5% of the period) or 30 ps of the mean arrival.

Protocol models
---------------

The message protocol and the pipeline were model-checked in Murphi before the pipeline, pending-miss table and probe RTL was written. The message model covers the messages between the cache, L2 and the directory. The pipeline model follows the pipeline cycle by cycle, with its tables and only the stalls and bypasses stated here. Both check ownership, data, order and deadlock, and ``make model`` runs them. Their results, their mutants and what each leaves out are set down in the document "Protocol models".

The models settled these points, and the RTL follows them:

- L2 holds a miss to a line from the directory's probe until the directory's write of that line (see `Coherence and ordering`_). The message model found the stale line that follows without it.
- A beat for a free index is dropped in its first cycle in the fill buffer, because its owed flag clears when it is accepted and the index can be allocated again from the next cycle.
- A beat is written into its entry's way even when the entry is no-install, because its replays read it there. The way stays reserved, so no hit reads it.
- A merged load is replayed once the beat of its half is written. The model gives an empty slot to the replay register ahead of store acknowledgements, and the RTL gives it to acknowledgements first. The order changes only latency.
- The install sees the D op's no-install mark in the same cycle, and a no-install entry is freed without the rule 5 hold.
- T can see the old tag of a way that D allocates at the same edge. This is safe because D clears that way's valid bit at the same edge and the way cannot install for at least two more edges. This point is argued, not modelled.

Neither model holds ``probe_ack_ready`` low, so rule 11 is not modelled.

Known limitations
-----------------

Full load is met at 0, 10, 25 and 50% stores (see `Pipeline`_), but with little margin. The testbench fails its ``workload`` run below 98% of the offered request rate, and the lowest figure of the 20 runs in that section is 98.8%. Only the run at 25% stores is in the testbench's list, because the list already holds the twelve runs that sign-off allows, so the other shares are not checked on every change.

A replay is answered one cycle later than when replays were read from the fill registers (f+8 against f+7), because each load passes the replay register. Under a continuous stream of hits to the beat's half, the testbench measured 30 cycles from a beat to the replay of its merged load (29 before).
