Protocol models
===============

The coherence, ordering and replay rules of Tunduru-L1D are checked in two
Murphi models before the pipeline, pending-miss table and probe RTL is written.
The message model treats each L1 action as atomic and checks the protocol
between the compute unit, the L1, the L2 request link, the fill link and the
directory. The pipeline model steps stages I, T and D one clock edge at a time
with the valid bits, tags, data macros, pending-miss table (PMT), fill buffer
and queues, and checks that the hazard rules of the specification (Hazard rules) close
every race at the smallest size at which
requests collide.

Both models are in ``proto/`` and are checked with rumur (Debian package
``rumur``). You run them with ``make model`` from the top, or ``make -C proto``,
and the mutants with ``make -C proto mutants``. Each verifier is compiled with
``-O2 -mcx16``, uses 4 threads and is stopped after 300 s, which counts as a
failure. Generated C, verifiers and logs go to ``build/proto/``. The models are
not run in CI.

Properties
----------

Both models check the same properties.

=================== ==================================================================
Property            How it is checked
=================== ==================================================================
Ownership           Invariant: every valid line (every valid way in the pipeline
                    model) holds, for both halves, the data that L2 memory holds now.
                    Because the directory writes L2 only after the probe
                    acknowledgement, this is stronger than "no stale valid line after
                    an acknowledgement".
Data                At every load response the value is not older than memory at the
                    load's acceptance, no store to that half line accepted before the
                    load is still unapplied in L2, and memory has held the value.
                    Memory versions only count up, so this is "a value that memory
                    held between acceptance and response, including every earlier
                    store".
Order               Write-throughs reach L2 in acceptance order (message model),
                    probes are acknowledged in probe order (pipeline model), and the
                    L2 request link is one FIFO that L2 serves in order.
Unexpected messages Assertions: a second beat for one half, a beat for a miss that L2
                    has not accepted, a beat for a free entry without a core reset, a
                    response to an id with nothing outstanding, a merge row written
                    into a freed, closed or no-install entry, an allocation of a busy
                    index or reserved way, an L2 request queue overflow, an install
                    into a way that changed, a replay of a row that a later fill
                    wrote (pipeline model).
Structure           Invariants: a line is never valid and pending at once, never
                    valid in two ways, never has two PMT entries, and a pending way
                    is never valid.
Deadlock            Rumur's stuttering deadlock check, and a liveness property: from
                    every reachable state, a state with every request answered, every
                    PMT entry freed and every queue empty can be reached. A merged
                    load that is never answered, or an entry that is never freed,
                    fails it.
=================== ==================================================================

A model variable that holds no information (an idle request, a free entry, an
empty queue slot, the data of an invalid way) is undefined, so a read of it is
an error and idle states do not multiply.

Message model
-------------

``proto/l1d_messages.m`` holds one line of two halves and its whole protocol.

* Compute unit: 3 ids, loads and stores to either half, at most 2 stores in a
  run. Requests commit in order from the request queue.
* L1 line: invalid, valid, or pending with one PMT entry that is open, closed
  (first beat written) or no-install. A load hits, merges onto an open entry
  with a free row, is rejected by a closed, no-install or full entry, or
  misses. A store invalidates the line, marks a pending entry no-install and
  enqueues its write-through.
* PMT: 2 indices of 2 merged-load rows, with a fill-owed flag per index and
  half. An index is allocated only when its entry is free and no beat is owed.
  Merged loads are answered once the beat of their half is written. An entry
  with both beats written and every row answered is installed, or freed
  without install when it is no-install.
* L2 request link: one FIFO of 2 entries for misses and write-throughs. L2
  accepts the head at any time. A miss returns both halves as two beats, in
  either order, at any later time. A write-through is applied when accepted,
  and the store is acknowledged then.
* Directory: up to 2 probes outstanding. The L1 clears the line, marks a
  pending entry no-install and acknowledges. After an acknowledgement the
  directory may write either half in L2 (once in a run) or end without a write.
* One core reset, which empties the line, the PMT, the request queue and the
  L2 request queue and drops every outstanding request. Beats owed by L2 still
  arrive and are discarded.

Pipeline model
--------------

``proto/l1d_pipeline.m`` is a clock-edge model. One rule fires per edge and
computes the whole cycle in this order: the fill unit's choices on the
registered state, the D op's writes, the T decision on the arrays as the D op
leaves them, the fill unit's writes, and then D takes the T decision and T
takes the issue choice. It holds:

* Issue: probes first, then the request queue in order. The queue's head is in
  T and the next entry in I. A reject drops the T op and squashes a request in
  I, never a probe. A ``hold`` choice on every edge lets the queue leave I
  empty, which covers the reissue delay after a reject, the wake-up cycle and
  the 16-cycle issue stop.
* T: tag compare with the valid bits, CAM compare, free index (entry free and
  both owed flags clear), free merged-load row, victim way, L2 request queue
  space. Because the D op is written first, T sees its valid clear, allocation,
  merge row, no-install mark and L2 enqueue (hazard rules 1 to 3 and case 2).
* D: hit read of the data macros, miss allocation (entry, victim valid bit
  cleared, tag written, miss enqueued), merge row write, store (valid clear,
  no-install mark, write-through enqueued), probe (valid clear, no-install
  mark, acknowledgement).
* Fill unit: a one-beat buffer and a one-load replay register. A beat is
  written when the D op does not read its half and the replay register holds
  no load of the same way and half (rule 12). The first beat of an open entry
  is held while T holds a load to its line (case 1), and its write closes the
  entry. A beat for a free index is dropped. A merged load whose half is
  written moves from its row to the replay register when the register is
  empty or sends its load at the same edge, but not while a load to its line
  is in T or D (rule 6). In a cycle whose D op is not a load hit, the replay
  register sends its load with the data that the macros hold at that edge, or
  else one store acknowledgement is sent. An entry with both beats written and
  no row left sets its valid bit and leaves the CAM at the same edge (rule 4),
  unless it is no-install or the D op marks it, even while its last load waits
  in the replay register. An install is held while a probe or store to its
  line is in T (rule 5).
* Environment: the compute unit, L2 and directory of the message model, with
  one external event (request, probe, L2 acceptance, fill beat, directory write
  or end) per edge. An event is taken at the edge before the first cycle that
  sees it.
* One core reset, atomic, which acknowledges every held probe as a miss.

It is run in three configurations, which ``proto/Makefile`` sets by editing the
model's constants.

================== ===== ==== === ======= ==== ======== ====== ================= ======
Configuration      Lines Ways Ids Entries Rows L2 queue Stores Directory         Resets
================== ===== ==== === ======= ==== ======== ====== ================= ======
pipeline_line      1     1    2   2       2    1        2      2 probes, 1 write 1
pipeline_set_store 2     2    2   2       2    1        1      1 probe, no write 0
pipeline_set_probe 2     2    2   2       2    1        0      1 probe, 1 write  0
================== ===== ==== === ======= ==== ======== ====== ================= ======

Both lines of the set configurations map to the one modeled set. The L2 request
queue has one entry so that two ids can fill it and the check of case 2 is
reached. With two entries, as first tried, two ids can never overflow the
queue, and the mutant that loosens the check survived.

Results
-------

The runs below are from ``make model`` on 4 threads, with the replay register
and rule 12 in the pipeline model. The time is the verifier's run, liveness
proof included.

================== ========= =========== ======== ==============
Model              States    Rules fired Time (s) Result
================== ========= =========== ======== ==============
messages           2,786,139 14,137,535  83       no error found
pipeline_line      1,531,489 10,076,858  103      no error found
pipeline_set_store 831,952   4,272,161   59       no error found
pipeline_set_probe 898,586   4,536,153   67       no error found
================== ========= =========== ======== ==============

Larger sizes were tried and cut down. The first pipeline model, which let
several external events happen between two edges, held two lines, every write
source and a reset, and was still growing at 62 million states when the 300 s
limit stopped it. The one-event-per-edge form with two lines, one store, one
directory write and no reset explored 5.7 million states in 85 s and then
needed more than 400 s for its liveness proof, so it was split into the two
``pipeline_set`` configurations. The pipeline model with one line and 3 ids
passed 4 million states at the limit.

Mutants
-------

Each mutant removes one rule of the specification from a copy of a model. All
of them but ``replay_row_not_held`` are caught, so those rules are needed at
these sizes and the checks see the failure each causes.

=========================== ================== =============================================
Mutant                      Model              Caught by
=========================== ================== =============================================
store_no_mark               messages           load answered before an earlier store
store_hit_kept              messages           no stale valid line
probe_no_mark               messages           no stale valid line
merge_no_install            messages           load answered before an earlier store
owed_flags_ignored          messages           fill beat for a miss that L2 has not accepted
l2_serves_during_write      messages           no stale valid line
no_d_view                   pipeline_line      allocation of a busy index
no_d_view_set               pipeline_set_probe allocation of a busy index
install_not_held            pipeline_line      no stale valid line
first_beat_not_held         pipeline_line      merge row written into a closed entry
merge_on_no_install         pipeline_line      load returned data older than its acceptance
l2_space_loose              pipeline_line      L2 request queue overflow
owed_flags_ignored_pipeline pipeline_line      miss sent to an index that still owes a beat
replay_row_not_held         pipeline_line      not caught (see below)
=========================== ================== =============================================

Removing rule 12 (a beat is not written into the row of the load in the replay
register) is not caught in ``pipeline_line``, and the other configurations
were not run with it. The model gives an empty slot to the replay register
ahead of store acknowledgements, and with 2 ids every step that could reuse
the way (a store or probe to the line, a new miss, its fill) needs a slot in
which the waiting replay is sent first. The RTL gives acknowledgements first,
so a replay can wait longer there. Rule 12 therefore rests on the argument in
the specification (Hazard rules) and not on the model. A model that lets an
acknowledgement take the slot first, with a third id, would reach the case.

Removing rule 6 (replay waits while a load to the line is in T or D) is not
caught in any of the three pipeline configurations. Case 1 already keeps the
entry open until its first beat is written, a replay needs a written beat, and
a load that merged has written its row by the edge at which that beat is
written. Rule 6 stays in the specification and the model, because it costs
little and still protects an implementation that reads the merged-load list
before the first beat is written.

Decisions taken in the models
-----------------------------

The plan leaves the points below open. The models take them as stated here,
and the specification (Protocol models) carries them.

1. L2 and the directory must not answer a miss to a line between sending its
   probe and writing L2. L2 holds such a miss (head of the link) until the
   write is done or the directory ends without one. Without it the L1 keeps a
   stale valid line (counterexample 1).
2. The fill-owed flag of a beat clears when the beat is accepted, as case 6
   states. A beat for a free index is therefore dropped in its first cycle in
   the fill buffer, from the registered PMT state and without waiting for a
   bank slot. From the next cycle that index can be allocated again, and a beat
   still waiting then would be written into the new entry. An implementation
   that cannot drop at once must clear the flag when the beat leaves the
   buffer.
3. A beat is written into the data macros of its entry's way even when the
   entry is no-install. Replays read that data. The way stays reserved, so no
   hit reads it.
4. A merged load is replayed once the beat of its half is written. Rows go in
   order of entry index and row. Replays come before store acknowledgements in
   an empty return slot.
5. The install check sees the D op's no-install mark in the same cycle. A
   no-install entry is freed without the rule 5 hold. A mark from D onto an
   entry freed at that edge has no effect.
6. The round-robin victim pointer moves past the chosen way whenever it is
   used, and only then.
7. The tag macros are read at the end of I, so a T op can see the old tag of a
   way that the D op allocated at that same edge. This is safe because that D
   op also cleared the way's valid bit, and the way cannot be installed for at
   least two more edges. The model reads the current tag, so this point rests
   on that argument and not on the model.

What the models leave out
-------------------------

The message model holds one line, at most one directory write and one reset in
a run. It has no timing, and a store is acknowledged when L2 accepts it.

The pipeline model leaves out these parts of the design:

* The R and X stages. A load's data is checked when D reads the macros, and
  the return port is modeled only as one response per cycle.
* The 16-cycle counters of waiting fill beats, replays and acknowledgements.
  The issue ``hold`` choice covers any issue stop they cause.
* A low ``probe_ack_ready``. Acknowledgements leave at the D edge, so the
  window between a probe's lookup and its acknowledgement, which hazard rule 11
  of the specification closes, does not exist in either model.
* More than one external event per edge. Two events at one edge are covered
  only where moving one of them by a cycle gives the same race.
* Request queue depth 4, L2 request queue depth 4, 32 PMT entries and 4 merged
  rows. With 2 ids and 2 rows, the reject for a full merged-load list is not
  reached in the pipeline model. The message model, with 3 ids, reaches it.
* Reset in the two-line configurations, and a reset that lasts more than one
  edge.
* MBIST drain and the fabric reset.
* Other sets. Requests to other sets do not share a CAM match, victim or
  valid bit with the modeled set.

Counterexamples
---------------

One counterexample was found against the plan as written. The testbench cases
that follow from it and from the mutants are in the document "Protocol cases".

Counterexample 1 (message model, before decision 1). The directory sends a
probe for line X while X is invalid in the L1 and has no PMT entry. The L1
acknowledges it as a miss. A load of half 1 of X is accepted, misses,
allocates entry 0 and sends its miss. L2 accepts the miss and returns both
beats with the data that X held before the write. The load is answered (legal,
because memory still held that data), and the line is installed. Then the
directory writes half 0 of X in L2. The L1 now holds a valid copy of X with old
data, and any later load to half 0 hits on it. The L1 did everything the plan
asks. The fault is that the directory served this L1 a copy after taking the
acknowledgement and before its write. The fix is decision 1, kept in both
models, and the testbench's L2 must follow it.
