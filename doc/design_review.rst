Tunduru-L1D design review
=========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Each finding below has a failing case, and its fix is now part of the document "Tunduru-L1D specification". A later change to the architecture gets the same review, and the third table holds those.

Coverage names the testbench runs by their ``+test`` argument and the cases inside them by their task, the protocol models by ``make model`` and their mutants, and the project's own checks by their make target. Every testbench run named here passes on the RTL of this revision, and the models pass as listed in the document "Protocol models". Route-10 is the release run, one whole ``make signoff`` of a3be89a (RTL of 3c8f529, which holds LC-7 to LC-14, with the scan stitching fix 333ee32 in the flow) that ended SIGNOFF OPEN. Its gate-level runs of the testbench (the ``gatesim`` group: every run on the synthesized and the routed netlist), equivalence and the RTL match pass. Route-10 also ran the own checks ``check-resets`` and ``check-reset-x``, and they pass. After it, with the tests of 0caac98, the bench, coverage and mutant groups were run again on the RTL, and they pass. Where a row has no run, the cell says so. The design is built with ``PMT_ENTRIES`` = 48, and on this revision the testbench passes at 48 and at 32 entries.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A store acknowledged in its own slot and a replay given that same slot reach the return register at the same edge. The return port has no ready, so one response is lost.
     - high
     - A store is acknowledged in an empty slot after L2 accepts its write-through. One arbiter gives each empty slot to one replay or one acknowledgement.
     - ``races`` (``race_acks_under_backpressure``, ``race_full_rate_mix``), ``stream`` (acknowledgements and replays among back-to-back hits), ``random`` at seeds 1 and 2. Every run fails when an id is not answered exactly once.
   * - DR-2
     - A store one cycle behind a miss to its line looks up before the miss's entry exists and leaves it unmarked. The fill then installs data from before the store.
     - high
     - Every check in T sees the pending-miss table as the op in D will leave it (hazard rules 2 and 3).
     - The pipeline model (mutants ``no_d_view`` and ``no_d_view_set`` caught), ``races`` (``race_orders`` puts a store from one cycle before to four cycles after a miss to its line, ``race_load_behind_miss``)
   * - DR-3
     - A load after a probe merges onto the entry that the probe marked no-install and returns the old data of the fill.
     - high
     - A load that matches a no-install entry is rejected until the entry is freed, and then misses again.
     - The message model (mutants ``merge_no_install`` and ``store_no_mark`` caught), the pipeline model (``merge_on_no_install`` caught), ``races`` (``race_load_after_mark``, PC-5, with a store and with a probe)
   * - DR-4
     - A load merges in the cycle in which replay of its entry starts, after the replay read the list. The entry is freed and the load is never answered.
     - high
     - Replay of an entry does not start while a load to its line is in T or D (hazard rule 6).
     - ``races`` (``race_merge_timing`` puts a second load 1 to 14 cycles behind the miss, across both beats and the replays). The pipeline model holds rule 6 and passes, but it does not catch the mutant without the rule, because the entry already closes at its first beat write (second review, case 1).
   * - DR-5
     - At full load every issue slot is used, and a replay that stops issue after 4 cycles costs about 5.6 slots in 128 cycles, so the offered load cannot be taken.
     - medium
     - Fill beats, replays and acknowledgements wait for free cycles. Issue stops only after one has waited 16 cycles.
     - ``workload`` at 25% stores (0.933 of 0.937 requests per cycle on this revision, at least 98% required). The same run at 0, 10, 25 and 50% stores with ``+store_percent`` at seeds 1 to 5, outside the list of runs, after LC-12 (lowest 0.926). ``stream`` holds every acknowledgement and replay to its bound while hits go on. ``fills`` (``fill_install_held``) holds an install with stores and probes to its set in every cycle and checks that issue stops for it.
   * - DR-6
     - A core reset clears a probe before its acknowledgement, and the directory waits forever. A store acknowledged before L2 took it is lost at the reset.
     - high
     - The probe unit is reset only at power-on and acknowledges probes as misses during a core reset. Stores are acknowledged after L2 accepts them.
     - ``core_reset`` (resets in mid-traffic with stores and probes, and ``reset_probe_sweep``: a probe accepted at every edge from 6 before to 4 after ``rst_n`` falls, with ``probe_ack_ready`` ready and held low). The message model has one core reset in every run.
   * - DR-7
     - After two core resets a one-bit fill epoch repeats, and an old fill answers a new miss with the same id. At 48 entries the 6-bit id has no bit for the epoch.
     - high
     - Fill-owed flags for each pending-miss index, reset only at power-on. Owed beats are discarded and owed indices are not allocated.
     - ``core_reset`` on the 48-entry build: one and two resets while L2 holds the fills back, ``reset_with_owed_fill`` (PC-7) and ``reset_owed_then_power_on``. The message model (``owed_flags_ignored``) and the pipeline model (``owed_flags_ignored_pipeline``) catch the rule's removal.
   * - DR-8
     - With L2 idle at power-on the fill unit's clock gate stays closed through reset, so its flops keep their power-up state and it replays rows nobody wrote.
     - high
     - Every clock gate enable is forced on while its domain is in reset.
     - ``check-reset-x`` (four-state Icarus simulation with the macros uninitialized, no control output unknown after reset) on route-6's RTL and synthesized netlist, and on the RTL and synthesized netlist of this revision. ``gatesim``: all 12 runs from three random flop states and from all ones, on both netlists of route-6 and on the synthesized netlist of this revision, which has the gates of LC-7, LC-8 and LC-11. This revision has no routed netlist yet.
   * - DR-9
     - MBIST starts while a load hit is in D, and the hit returns March data. A queued load issues after the start and installs a line during the run.
     - high
     - The start closes ``req_ready`` and drains everything before the valid bits are cleared and the multiplexers switch. ``req_ready`` rises two cycles after they switch back.
     - ``mbist`` (a start with requests queued, under traffic and probes, at each offset of a burst of requests, and behind a stream of back-to-back hits, with probes at every offset around the start and the end, and ``mbist_probe_at_drain`` with two probes at every offset over the end of a drain that a held fill keeps open)
   * - DR-10
     - With the MBIST select held constant in both at-speed modes, no mode times a change of the register that drives about 1,800 multiplexer selects.
     - medium
     - ``func`` does not hold the select and times its changes and the March paths. Only ``mbist`` holds it at 1.
     - Route-6's sign-off timing in ``func``, ``shift`` and ``mbist`` at SS, TT and FF. In ``func`` the paths from ``select_q`` are timed and meet at every corner, with at least 54.2 ps of setup and 35.2 ps of hold slack (at SS, 1,220 endpoints have their worst setup path from it). These paths end at macro pins, so their figures are estimates.
   * - DR-11
     - An M7 blockage over the middle third of the die cuts that third off from the bumps. Its 36 mW reach it sideways on M6 with about 26 mV (4.1%) of drop.
     - high
     - M7 power straps at a fixed pitch across the whole width, with the reserved third of the M7 signal tracks spread between them.
     - Route-6: ``check-floorplan`` (M7 straps at a fixed pitch over the core width, a third of the tracks between them reserved) passed, and sign-off's ``grid`` and ``ir`` passed with 1.64% on VDD and 2.09% on VSS at full-load power, against 2.4% (3% at 1.25 times). The IR figures are estimates, because the macro power is the specification's.
   * - DR-12
     - The valid inputs end on root clock gates whose clocks arrive about 120 ps early, beyond the 47 ps or 30 ps allowed from the mean clock arrival on port paths.
     - high
     - Root enables come from registered state only. A wake flop at each port opens its gate for the next cycle.
     - ``idle`` (each port's first transfer after idle, one cycle after its valid). Route-6's sign-off timed the port paths and found 285 of 5,039 port registers at SS more than 47 ps from the mean clock arrival (94 ps at worst), which is open. Route-8's sign-off, with the request queue's group gates of LC-14 in place of LC-11's entry gates, found 466 at SS (70.5 ps at worst) and 322 at FF (82.3 ps), still open (record "Run route-8").
   * - DR-13
     - The IR analysis could take the average of about 4.2 enabled data macros instead of all eight.
     - low
     - None. All eight are kept at 8 mW, because a stream to one half and a fill to the other can enable all eight in one cycle.
     - Route-6's sign-off ``ir``, which added 8 mW to every data macro and 3 mW to every tag and merged-load macro: 1.64% on VDD and 2.09% on VSS (worst at the way-2 tag macro), within 2.4%. No map of the drop over the macro row was made.

Second review
-------------

A second review worked six more cases through the plan. Every one of them fails on the plan as written, and each is fixed in the RTL as the table says.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix in the RTL
     - Covered by
   * - 1
     - The plan does not say when an entry closes to merges. A load can merge after the beat of its half has been written and replayed, and then waits for a replay that never comes.
     - high
     - An entry closes at its first beat write. That write waits while a load to the entry's set is in T, and a load that matches a closed entry is rejected.
     - The pipeline model (mutant ``first_beat_not_held`` caught), ``races`` (``race_merge_timing``, PC-4)
   * - 2
     - With one free place in the L2 request queue, a miss in D and a store in T both count it as free, and one of them has nowhere to go.
     - high
     - The check in T counts the enqueue of the op in D as taken.
     - The pipeline model (mutant ``l2_space_loose`` caught), ``races`` (``race_store_behind_miss_queue_full``, PC-6, and ``race_l2_queue_full``)
   * - 3
     - A reject squashes the op in I. If that op is a probe, the probe is lost or acknowledged out of order.
     - high
     - A reject squashes only a request. A probe stays in the probe queue until its acknowledgement handshake, and during a core reset every waiting or issued probe is acknowledged as a miss.
     - ``races`` (``race_probe_behind_rejected_store``), ``core_reset`` (``reset_probe_sweep``, two probes in the queue at every offset around the reset)
   * - 4
     - An MBIST start that closes issue at once leaves queued requests that can never drain, while the drain waits for the queue to empty.
     - high
     - A start closes ``req_ready`` only. The queue keeps issuing until everything is empty, and then issue closes.
     - ``mbist`` (a start with requests queued, under traffic and probes, and with a burst of requests at each offset from the start)
   * - 5
     - Synchronizers with asynchronous clear assert the internal reset in the middle of a cycle. Gated and ungated flops can then leave or enter reset one cycle apart, and the assertion path is not timed.
     - medium
     - The reset synchronizers are plain flops without asynchronous clear, so both edges of an internal reset fall on a clock edge.
     - ``check-resets`` (no flop with an asynchronous set or clear in the synthesized netlist), run in CI, in route-6 and on this revision (12,751 flops). ``check-reset-x`` on the RTL and synthesized netlist of route-6 and of this revision. Route-6's sign-off ``crossings`` found the ``rst_n`` synchronizer and no unlisted crossing.
   * - 6
     - One fill-owed flag for each index, cleared by the first beat, lets the index be allocated again while the second beat of the old miss is still owed. That beat then answers the new miss with another line.
     - high
     - Two owed flags for each index, one for each half, reset only at power-on. An index is allocated only with its entry free and both flags clear.
     - ``core_reset`` (``reset_with_owed_fill`` with the owed beats arriving before and after the new miss, ``reset_owed_then_power_on``), the message model (``owed_flags_ignored``) and the pipeline model (``owed_flags_ignored_pipeline``)

Later changes
-------------

Five changes to the architecture were made after the plan. Hazard rule 11 came while the RTL was written, and the two output slots of the L2 request queue came from the first clock tree. These two were reviewed in the same way as the plan. The head pointer copies came from the first routed design, and replays from the data macros were made to meet full load at any store share. The core clock was built by design after route-13, and it was reviewed in the same way as the plan.

Hazard rule 11 of the document "Tunduru-L1D specification" (Hazard rules) rejects a load that would miss or merge on a line whose probe has been looked up and not yet acknowledged, and it retries the load when an acknowledgement transfers. The cases below were worked through against the requirements, the plan and the RTL.

The rule closes its failing case for every probe that passes through the pipeline. A probe that wins I in cycle k is marked as looked up at edge k. The first load that can see its line after the lookup is in I in cycle k+1 and finds the mark, and a load ahead of the probe is covered by rules 2 and 7. The retry cannot be lost, because a rejected request also counts an acknowledgement from the two edges before its reject.

No deadlock or starvation was found in these cases:

- The directory holds ``probe_ack_ready`` low. The load waits, and the requests behind it wait with it. They go on when the acknowledgement transfers, as long as the directory never waits on a request of this block before it takes the acknowledgement (document "Tunduru-L1D interface", Requirements on L2 and the directory).
- Two probes are in the queue. A load to the second probe's line is retried at the first acknowledgement, rejected again and released by the second.
- A store or a third probe to the line. Neither is held by the rule, and the store marks any pending entry no-install as before.
- An MBIST drain. The waiting load keeps the core from being quiet, so probes are still served and the acknowledgement arrives.
- A core reset. The waiting load is dropped, and probes that were looked up before the reset stay marked until their acknowledgement.

The rule is redundant when L2 follows the hold rule of the protocol models (PC-1), which the specification requires, and neither row below fails then. Every miss that the rule holds back would reach L2 after the directory sent its probe, and L2 then holds it until the directory's write, so the fill carries the new data. With the testbench's L2, which follows the hold rule, a directed load behind a probe with a held acknowledgement returns correct data with the rule removed. The rule does not replace the hold rule, because a miss sent after the acknowledgement and served before the write still leaves a stale line (PC-1). The rule is only needed for an L2 that holds misses from the acknowledgement instead of from the probe, and for such an L2 it leaves the gap in the last row. Directed cases with such an L2 reproduce LC-1 with the rule removed and the core reset form of LC-2 with the rule in place. They are not yet part of the testbench, and the MBIST form of LC-2 follows from the same probe queue logic without a run. The probe unit now covers both forms of LC-2.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - The directory holds ``probe_ack_ready`` low after a probe's lookup. A load to the line misses, and L2 takes the miss before the acknowledgement. The directory writes the line at the acknowledgement, a load accepted after it merges onto the miss and returns the old data, and the line is installed stale.
     - high, with an L2 that holds misses from the acknowledgement
     - Rule 11. A load that would miss or merge on a line with a looked-up, unacknowledged probe is rejected until an acknowledgement transfers.
     - ``random`` (acknowledgements held for 10 to 60 cycles, no deadlock). The failing case itself is not covered: no testbench run has an L2 that holds misses from the acknowledgement, and the directed cases above were not kept. The pipeline model leaves out a low ``probe_ack_ready``.
   * - LC-2
     - A probe to line X is accepted during a core reset, or waits unissued when the reset starts, and is acknowledged as a miss without a lookup. The directory holds ``probe_ack_ready`` low past the reset. A load of X accepted after the reset is not compared with that probe, misses, and L2 takes the miss before the acknowledgement. A load accepted after the acknowledgement then merges and returns the old data, and X is installed stale. A probe accepted while MBIST runs is answered the same way and leaves the same gap after the run.
     - medium, with an L2 that holds misses from the acknowledgement
     - Fixed in the probe unit: loads are compared with every probe that has been looked up or answered as a miss without a lookup, until its acknowledgement is taken. A probe that waits for I issues ahead of every request, so the wider compare cannot hold a load forever. With the hold rule no fix would be needed.
     - ``core_reset`` (``reset_probe_sweep``) and ``mbist`` (``mbist_probe_sweep``) accept probes at every edge around a reset and around the start and end of a run, with ``probe_ack_ready`` held low, and check each probe's acknowledgement. Their L2 follows the hold rule, so the failing case itself is not covered.

L2 request output slots
~~~~~~~~~~~~~~~~~~~~~~~

With the clock tree built, ``l2req_ready`` missed setup by 92.6 ps at SS into the 628-bit load select of the L2 output register (644 endpoints). Its input budget leaves 395 ps inside the block, and the clock derates take another 67 ps between the reference register and the capturing one, which left about 300 ps for a buffer tree of five levels and a two-gate select. The single output register was replaced by two slots that are sent in turn. A slot is loaded only while it is empty, so the ready reaches the two slot flags, the head pointer, the queue counts and the acknowledgement queue, and no wide register. The cases below were worked through against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-3
     - L2 takes a request in every cycle while misses and stores arrive in every cycle. The head slot is sent in cycle t and empties at edge t+1, the other slot is sent in cycle t+1, and the emptied slot is loaded at edge t+2 and sent in cycle t+2.
     - high, if it failed
     - One request per cycle is kept. A request pushed into an empty queue is still sent in the cycle after D, as before.
     - ``races`` (``race_miss_pairs_on_link``: two and four misses accepted on consecutive edges leave on consecutive edges), ``workload`` (0.933 of 0.937 offered requests per cycle on this revision), ``stream``, ``fills``. Route-6's layout has the slots, and its gate-level runs pass.
   * - LC-4
     - Two stores wait in the slots while four acknowledgements are owed or reserved.
     - medium
     - A store moves into a slot only when the acknowledgements owed plus the stores in both slots stay below four, so an acknowledgement queue entry is reserved for each store that L2 can take.
     - ``races`` (``race_acks_under_backpressure``, ``race_l2_queue_full``) and ``random`` pass, but whether any of them reaches two stores in the slots with acknowledgements owed is not measured
   * - LC-5
     - A core reset while both slots are full and ``l2req_ready`` is low.
     - medium
     - The reset clears both slot flags and both pointers, and no request is presented after it.
     - ``core_reset`` passes, but whether it resets with both slots full and ``l2req_ready`` low is not measured


Head pointer copies
~~~~~~~~~~~~~~~~~~~

With the tree built and the design routed, the L2 request outputs missed setup by 103.6 ps at SS (239 endpoints). The slot head pointer drove the select of all 626 output pins through five buffer levels, which took 234 ps, and it is a port register, so the tree cannot clock it earlier. The pointer now has copies, one for each group of 32 data pins, two for the mask pins and one for the address and identifier pins. Each copy is reset with the pointer and toggles on the same sends. Synthesis keeps every copy, because each is marked to be kept and is loaded from its own output.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-6
     - A copy disagrees with the head pointer, so one group of pins shows the other slot.
     - high, if it happened
     - Every copy and the pointer are cleared by the same core reset and toggle on the same send condition in the same clock domain, so they are equal after every edge. No other logic writes them.
     - ``workload``, ``stream``, ``fills``, ``core_reset`` (each request's address, data and mask pins are compared with the reference model), and route-6's gate-level runs on its netlists, which hold the copies. In route-6's sign-off the L2 request outputs missed setup at SS by 44.4 ps (72 of 1,202 outputs), against 103.6 ps in route-2.
   * - LC-13
     - Route-6 missed setup at SS by 86.7 ps into the 627-bit load of the output slots. A copy of the read pointer (``read_q``) selected the slot inputs through five buffer levels (490 ps). The read pointer and the waiting flag now have a copy for each group of 32 data bits, each mask half and the address. A copy that disagrees with ``read_q`` or ``waiting_q`` loads one group of a slot from the wrong entry.
     - high, if it happened
     - Every copy is cleared by the same core reset as ``read_q`` and ``waiting_q``, on the same clock, and steps on the same take and push conditions, so it equals them after every edge. The copies are marked to be kept.
     - ``workload``, ``stream``, ``fills``, ``races``, ``core_reset`` on this revision (each request's pins at L2 compared with the reference model), on the RTL and on the synthesized netlist from random and all-ones flop states. Timing of the change has not been run on a layout.


Finer clock gates and the register slave's reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-6's power check gave 12.43 mW of standard-cell power at quarter load against 30.44 mW at full load, 40.8% against a limit of 40%. The unit gates of the tag stage, the pending-miss table, the request queue and the return unit stay open for whole request flights (78 to 88% of cycles at quarter load), and registers behind them that change only in a few cycles of a flight were clocked in all of them. Each change below moves such registers behind a gate opened by the event that changes them, without changing a latency, the protocol or any port. A review of the AHB-Lite slave found that it held ``ahb_hreadyout`` low in reset, which AHB-Lite does not allow. The cases were worked through against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-7
     - Valid bits of the tag stage behind their own gate (``l1d_tagpipe``). A clear, an install, a core reset or an MBIST drain in a cycle in which the new gate is closed.
     - high, if a valid bit were missed
     - The gate opens at a core reset, while the drain is done or MBIST runs, at a D-stage clear and at every install, the only conditions that change a valid bit. The drain now clears the bits even where the unit gate was closed, which leaves them cleared as before.
     - ``races``, ``fills``, ``core_reset``, ``mbist`` (hits, misses after clears, probes and resets checked against the model)
   * - LC-8
     - Pending-miss entry state behind its own gate (``l1d_pmt``). An allocate, mark, merge, close or free in a cycle in which the new gate is closed.
     - high, if an entry kept a stale state
     - The gate opens at a core reset and at each of the five events, the only conditions that change valid, closed, no-install or the merge count. Line and way keep their per-entry gates.
     - ``fills``, ``races``, ``random``, ``core_reset`` (merges, replays and installs checked against the model)
   * - LC-9
     - Counter snapshot carried across only when a count changed (``l1d_csr``). A count that changes at the edge at which the held counts are taken, a clear, a core or fabric reset.
     - medium, a counter read would be stale
     - A dirty flag on the free clock is set by every counter gate enable and cleared by a request only if no count changes at that edge, so the change is taken at the next request. A clear or core reset forces the take. The flag travels in ``held_status_q[30]`` under the same handshake. After a fabric reset the first round carries a clear, so the first snapshot that a read can see is fresh. Read values are the same in every cycle.
     - ``registers``, ``fabric_reset``, ``core_reset``, ``idle`` (counters compared with the model after idle, traffic, clears and both resets)
   * - LC-10
     - ``ahb_hreadyout`` low in reset (``l1d_csr``), against AHB-Lite. A transfer in the reset or at the first two ``hclk`` edges after ``hresetn`` rises.
     - medium, a bus master could hang or violate the protocol
     - ``ahb_hreadyout`` is always high. A transfer whose address phase is sampled while the slave is in reset is not performed (write dropped, read 0), with OKAY and no wait state. The first transfer taken is at the third edge after the release, one edge earlier than before.
     - ``fabric_reset`` (HREADYOUT high in reset, a write at the first edge after the release dropped, a read at the third edge served), ``registers``
   * - LC-11
     - Request queue entries behind explicit gates opened by ``req_valid``, room and the tail pointer (``l1d_reqq``). A request offered while the queue is full, blocked by MBIST or not yet woken; the new port path into a gate enable.
     - high, if an entry in use were written; medium for timing
     - Only the free tail entry can be written by a request that is not taken, as before the change in every cycle with room. The ready output stays out of the enable. The path from ``req_valid`` to the entry gates is the one port path into a gate enable; on route-6's database at SS the ``req_valid`` paths have 597 ps of slack and an entry gate's clock pin is about 160 ps ahead of the queue's registers, so the path keeps about 400 ps, to be confirmed by the next layout run.
     - ``workload``, ``quarter``, ``stream``, ``random`` (every request's address, data and mask are compared with the reference model at L2 and at the return port), ``mbist`` with requests queued
   * - LC-14
     - Request queue entries gated per group of about 32 flops (``l1d_reqq``), after route-7's global route left the LC-11 entry gates' enables 211 ps short at SS: a gate above a whole entry takes its clock about 320 ps before the entry's flops. A request in a cycle in which some groups' gates open and others do not.
     - high, if an entry were written in part; medium for timing
     - The 19 gates of an entry share one enable, ``req_valid`` with room and the tail pointer, so every group of the entry loads at the same edge. Each gate sits one leaf above its flops, so its enable has the port budget less one leaf's delay. Timing on a layout is not yet run.
     - ``workload``, ``quarter``, ``stream``, ``random``, ``races`` (every request's address, data and mask compared with the reference model at L2 and at the return port); bench, coverage and mutants on this revision

Replays from the data macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's fill register held a beat until its write and every replay of its half were done, and the next beat waited in the fill buffer. With few stores the empty return slots that replays need are scarce, so beats backed up, fills reached their entries late and loads to closed entries were rejected again and again. At 48 entries the ``workload`` run took 0.698 of 0.937 offered requests per cycle with no stores and 0.802 with 10%, below the 98% that the testbench asks.

Replays now read the data macros that the beat was written to, so the fill registers are free from the edge of the write, and a second beat buffer in each bank (4 by 128 flops) is not needed. The fill unit keeps a queue of two written beats, walks the oldest one's merged-load rows and passes each load of its half to a one-load replay register, which reads the four macros of its half in an empty slot as a hit in D does. The entry is installed once its rows are read, and hazard rule 12 keeps a new beat off the replay's macro row. Store acknowledgements now take an empty slot ahead of a replay that has waited less than 16 cycles. With replays first, the 10% mix failed at two of five seeds (0.916 and 0.918) because acknowledgements waited 16 cycles and stopped issue. A walk queue of four beats gave no gain in an earlier form of the change, and a replay register of two loads added at most 0.004 requests per cycle in the 20 runs, so both were left at the smallest size that passes. Synthesis (``make synth``) gives 42,744 cells and 18,621 um2 of cell area, against 44,233 cells and 18,739 um2 from the same flow before the change. The change adds 64 flops, and each bank's output register lost its input from the fill register. Timing was not run on the changed design. The paths to watch are the replay grant into the data macro enables and addresses, and the write decision, which now also loads the fill registers and their clock gates. The change was then reviewed against the specification and the RTL by a reviewer who had no part in it. The cases below were worked through, and none showed wrong behaviour:

* a later fill writing the replay's macro row after the entry is freed (rule 12)
* a replay read and a fill write to one macro half in one cycle, and a hit and a replay in one cycle
* the half and row that a replay reads, and a store or a probe to the line between the write and the replay
* a second beat moving to the fill registers at the edge its entry closes, and the set flag over the two queued beats
* a later hit to the same row while a replay waits
* a core reset or an MBIST start with a replay or a walk pending
* the return port's arbitration between hits, replays and acknowledgements, and the full-load figures at seed 1

No bench run reached rule 12: with the rule removed, all 12 runs passed. The ``races`` run now has a case in which a beat for a waiting replay's row arrives after its entry is freed (``race_replay_row_reused``), and with the rule removed it fails with 20 data errors. The resets of the replay register and the walk count are redundant rather than tested, because a replay is granted in the first reset cycle and a walk ends within the 4-cycle minimum reset. The review also found three places in the document "Tunduru-L1D interface" that still gave the old order of install, replays and acknowledgements, and they were corrected. Timing of the changed paths was not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-12
     - Full load with no stores or 10% stores. The fill register of each bank holds a beat until its replays are done, beats back up behind it, and loads to closed entries are rejected until the install, each reject costing three issue slots.
     - medium
     - Replays read the written data macros, the fill registers are freed at the write, the entry installs once its rows are read, and acknowledgements go ahead of replays that have not waited 16 cycles. ``workload`` takes 0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores (seed 1), with every probe.
     - ``workload`` (25% stores) and the same run with ``+store_percent=0``, ``10`` and ``50`` at seeds 1 to 5, ``stream`` (now also probes every resident line twice), ``fills``, ``races`` (now also fills the rows of every entry at once, and reaches rule 12 in ``race_replay_row_reused``), ``random``, and the pipeline model with rule 12, which does not reach the case that needs the rule (document "Protocol models", Mutants)

Core clock built by design
~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-13's misses all came from the core clock tree, so the clocking of the plan was replaced by the structure of the document "Tunduru-L1D specification" (Clock distribution). Its layout-level changes keep the function: each nested gate is folded into one gate whose enable is the AND of both, and each gate is copied into every region of its registers with the same enable and test enable. The machine's equivalence check and RTL match were run on route-13's final database with one gate copied and one folded, and both passed (12,769 registers' next states and 12,751 clocks proved equal). A copy given another gate's enable failed equivalence on exactly its 177 registers, and a fold that kept only the outer enable failed on the 512 registers of the return unit. A fold that kept only the inner enable passed, because that enable already implies the outer one, so the fold keeps the AND for gates where it does not.

The new plan was then reviewed against the requirements by a reviewer who had no part in it, on the plan's structure built on route-13's placement before sizing and repair. Cases 3 and 4 work as written. The others are below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-15
     - A gate whose registers span the die (the return register's gate, 16 copies from x = 8 to 204 um, and the L2 queue's sub gates of 627 flops, 16 to 18 copies). Enable timing to each copy, and idle and quarter-load power.
     - medium, for power
     - The enables come from registered state and keep about 400 ps at SS once their nets are buffered. The clock that never stops gains about 380 gate inputs and 83 branch buffers. The sizing keeps the smallest cell within 2 ps of the best, and the power check measures both ratios on the routed design.
     - ``make power-report`` of route-14: 10.0% at idle and 37.1% at quarter load at TT (12.0% and 38.1% at SS), clock power at full load 5.17 mW against route-13's 10.69 mW
   * - LC-16
     - A port register at the far end of a macro row (a return bit near x = 200 um, a fill input at the east edge). Port paths are timed against the reference register, with which they share no part of the tree, so the 5% OCV covers the whole latency on both sides (about 42 ps at SS, 23 ps at FF).
     - high, the fill inputs missed hold by 35.5 ps at FF before repair
     - Written into the skew budget. The fill inputs take hold delay from the repair at global route and on the routed database. The return output keeps +139 ps at SS.
     - route-14 sign-off: hold +0.8 ps at FF and +1.9 ps at SS, port window 40.5 ps at SS. Two ``l2fill_id`` inputs miss setup at SS by 116.2 ps through the delay cells that the repair on the routed database put in for hold, which is open
   * - LC-17
     - Scan shift with every gate open, and the hops of a chain between regions and gate copies.
     - low
     - Each copy passes the clock while ``scan_en`` is high, folded or not, and a hop between regions needs at most one hold buffer, which the flow's hold repair puts in because it times shift paths.
     - route-14: sign-off hold in shift +0.8 ps at FF, ``check-scan`` passes
   * - LC-18
     - A core reset in mid-traffic, with folded gates whose two enables come from different reset logic.
     - low
     - The fold is the same Boolean function as the nesting, and the installed synthesis only infers gates whose enable has priority over the reset, so no inner gate hides a reset that its enable lacks. The path from ``core_reset`` to the gate enables is the longest enable path, and it is timed.
     - route-14: ``gatesim`` (24 runs on the synthesized and routed netlists, ``core_reset`` and ``random`` among them), equivalence and the RTL match pass
   * - LC-19
     - The tag macros' clock pins against the tag read path. The tag macros lie west of the H-tree's first split and the tag stage east of it, so the path shares only the feed, and about 33 ps of OCV falls on the block's most critical path. A macro clocked late costs the read path and one clocked early costs macro-input hold.
     - high, the tag stage missed setup in route-13
     - Written into the skew budget. The macros are sized to the registers' mean like any other branch. Moving the tag stage under one half of the H-tree or clocking the read pins early on purpose was not tried.
     - route-14 sign-off: no tag read path among the misses at SS. The tag stage misses by 53.4 ps on ``cam_line_low`` into ``d_entry``, registers on taps in other quadrants about 51 ps apart, which is open
   * - LC-20
     - ``req_valid`` into the request queue's entry gates after folding and copying. The gate's clock leads the reference by about 143 ps at SS, and the copies of the address and identifier gates lie up to 219 um from the west pins.
     - medium, -118 ps before repair
     - Setup repair after the tree met every path on placement estimates (+1.2 ps). Keeping the entry's control flops near the pins was not needed for that and was not done.
     - route-14 sign-off: no ``u_reqq`` gate enable among the 33 misses at SS
   * - LC-21
     - The sizing's objective averaged the SS and FF errors, so +19 ps at SS and -11 ps at FF scored zero.
     - medium
     - The sizing takes the larger of the two errors.
     - route-14's tree: -20.0 to +15.3 ps at SS and -7.6 to +7.9 ps at FF after sizing (record "Trial c1")
   * - LC-22
     - Tree cells made on top of macros, which legalization moved about 10 um after their sizes were chosen.
     - low
     - Each cell is moved to the nearest point outside the macro halos when it is made.
     - route-14's tree step: no clock cell moved by legalization more than 2 um after sizing

Clock balance and repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-14 left setup at SS open through the spread that grows between the tree and the extracted wires, and through delay cells that the repair on the routed database put in for hold. The repair there now gives clock buffers another threshold voltage on the extracted wires, repairs setup by threshold voltage alone and puts each hold delay cell beside the pin it delays (document "Tunduru-L1D specification", Clock distribution and Skew budget). A reviewer with no part in the change worked cases through it on trial e1's final database and the committed scripts of f95136a (record "Run route-15"). Cases 2 to 4 and 7 work. The others are below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - LC-23
     - Corner tracking once a level mixes flavours. LVT is 0.788 of RVT at SS and 0.832 at FF for ``BUFx4f``, so a level no longer scales as one kind of cell.
     - low
     - The balance takes the larger of the SS and FF errors. The specification now describes the balance and says that a shift between flavours beyond the 5% derate is not modeled.
     - Trial e1: spread 64.9 to 29.3 ps at SS, 44.6 to 23.2 ps at TT, 32.9 to 20.6 ps at FF; hold +3.0 / +3.6 / +2.3 ps in every mode
   * - LC-24
     - Hold buffers moved beside their loads by instance origin. A macro's origin lies up to 84 um from its input pins, and a chain of buffers was moved one at a time.
     - medium
     - Delay cells go to the centre of the pins they drive, and the moves repeat until a chain settles (677096d).
     - Route-15a: 21 delay cells, none moved more than 1 um after insertion
   * - LC-25
     - OpenROAD's hold repair on a routed database, which times each net it splits by wire-load models.
     - high, setup at SS fell to -34.9 ps in trial e2
     - One ``HB1xp67`` goes in front of each pin within 8 ps of a hold miss and only where 100 ps of setup slack stays (677096d).
     - Route-15a: hold +7.9 ps, setup +9.2 ps at SS in sign-off
   * - LC-26
     - The setup repair after the route runs after the last hold repair, and nothing checks hold after it.
     - medium
     - Removed for another reason (LC-27).
     - Route-15b
   * - LC-27
     - Not found by the review: the resizer removes the wires of every net on a cell whose flavour it changes. After the route nothing routes them again.
     - high, route-15a failed routing, LVS and parasitics on 12 nets
     - The setup repair runs only ahead of the route, which routes those nets again (4223c70). The clock balance changes flavours by ``swapMaster`` itself, which keeps the wires.
     - Route-15b: routing, LVS and parasitics pass
   * - LC-28
     - Leakage of LVT and SLVT clock buffers, and SLVT in the clock tree, which the specification allowed only for timing repair.
     - low
     - The specification names the balance as a use of LVT and SLVT.
     - Trial e1: clock leakage at SS 18.0 to 26.6 uW; route-15a: idle 10.1% and quarter load 37.1% at TT
   * - LC-29
     - The list of flavour changes is checked only for the cell's size, and has no bad-input case.
     - low
     - Not changed. A master of the same size that is not the same cell in another flavour would pass the reader.
     - Not covered


Power-on reset, status after a start, victim choice, bumps and M7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of the RTL and two of the layout were found after release 1.1 by cases worked against the documents (LC-30 to LC-34). The RTL changes are in commits 3ac1821 and 9bb1af3, the bump array and the M7 share in a3e72fd and the grid in f65c45b. One of the RTL changes adds a port, so the changed plan was then reviewed against the requirements by a reviewer with no part in it, who read only the requirements and the three plan documents. The victim choice, the bump array and the M7 bands held under every case tried. The review's findings are LC-35 to LC-42, and each was answered in the documents.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 25 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-30
     - After a passing run, two misses with fills 40 cycles late and a start: a ``STATUS`` read about 16 ``clk`` cycles after the write returns 0x6, the previous run's result, and 0x0 after power-on. The busy term fell in the ``hclk`` cycle of the start's acknowledge, one edge before its snapshot was taken. A read in the write's data phase had the same fault.
     - high
     - The start is shown until the next command is sent, and a write in its data phase counts.
     - ``mbist`` (``mbist_status_stream``), from the data phase, twice
   * - LC-31
     - A, B and C fill three ways of a set and D misses into the fourth. A store marks D no-install and a load of D is rejected. When D's entry is freed the retried miss evicts A, although D's way is invalid.
     - medium
     - Stage I drops the way of the entry freed at the same edge, which is the install's row (9bb1af3). The first form, in the pending-miss table's reserved-way search (3ac1821), missed setup at SS by 85.3 ps in route-16; with the form of 9bb1af3, route-18 meets setup at SS with +5.3 ps.
     - ``fills`` (``fill_retry_after_free``), with 0 to 47 entries held
   * - LC-32
     - ``rst_n`` and then ``hresetn`` asserted while a probe acknowledgement is held and two beats are owed: the acknowledgement is withdrawn for ever, and a new miss takes the owed index.
     - high
     - New input ``por_n``, which alone resets the probe queue and the fill-owed flags.
     - ``core_reset`` (``reset_overlap_with_owed_fill``)
   * - LC-33
     - The IR analysis put bumps of the two rails 35.4 um apart, and ran at TT.
     - medium
     - One 50 um array with the rails alternating, judged at SS. The grid was strengthened for it.
     - ``check-floorplan``; route-16's ``ir`` group
   * - LC-34
     - The M7 reservation was a third of the tracks between straps, 29.8% of the die's.
     - medium
     - A third of all M7 tracks of the die, none on a strap.
     - ``check-floorplan``
   * - LC-35
     - The documents said that a start is shown until "a snapshot taken after the start" arrives. A snapshot taken after the write but before the core has the start would end it with the old result.
     - high as written
     - Documents: the override ends with the snapshot that answers the start command, which the core takes in the cycle in which it receives the start and which shows the start as busy.
     - ``mbist_status_stream`` at one phase of the two clocks; no sweep of phases
   * - LC-36
     - The rules for ``por_n`` stood only in the integration notes. Released after ``rst_n``, or pulsed alone, it clears owed flags or a presented acknowledgement.
     - medium
     - The interface's Power-on and its requirements on L2 and the directory state the rules.
     - Not covered: no run releases ``por_n`` apart from the resets
   * - LC-37
     - After scan test the probe queue and the owed flags hold shifted values, which ``rst_n`` no longer clears. With all ones no entry is free.
     - medium
     - The power-on sequence with ``por_n`` is required after scan test.
     - Not covered by a simulation
   * - LC-38
     - The documents quoted route-14's drop as percentages of 0.70 V, and the claim of where the drop lies had no run behind it.
     - medium
     - Route-16's figures at SS, and the estimate named with its run.
     - Route-16's ``ir`` group
   * - LC-39
     - The port table, the interface and the integration notes gave different hit bits for an acknowledgement presented before a core reset and taken during it.
     - low
     - All three say that a presented acknowledgement keeps its hit bit.
     - ``core_reset`` (``reset_probe_sweep``)
   * - LC-40
     - ``MBIST_FAIL`` and ``MBIST_FAIL_ADDR`` show the previous run's failures beside ``MBIST_BUSY`` until the run clears them.
     - low
     - Documents: read them once ``MBIST_DONE`` is 1.
     - Not covered
   * - LC-41
     - The track count of the die (3,847) did not match the die size in the integration notes (245.43 um, 3,834 tracks).
     - low
     - The documents give route-16's die, 246.24 um, which holds 3,847 tracks.
     - ``check-floorplan``
   * - LC-42
     - The first access after ``rst_n`` at the third ``clk`` edge assumes that the synchronizer resolves in two edges.
     - low
     - The interface allows one more edge.
     - Not covered (simulation has no metastability)

Mutant survivors
----------------

The sign-off mutant draw on the RTL with replays from the data macros and the finer clock gates left three survivors of the 30 mutants drawn over all modules (3, 10 and 22) and four of the 20 drawn in control logic (91, 95, 97 and 108), in the run ``signoff run signoff/tunduru_l1d.toml --only mutants``. Three of them now fail a testbench run. Three change nothing that a port can show, for the reasons given in the table, and each of them was run against a directed test that would show it. One (22) changes only timing that no requirement fixes. Mutant numbers are those of the sign-off draw, whose seed is the default. With the tests for 91 and 108, ``signoff run signoff/tunduru_l1d.toml --only bench,coverage,mutants`` caught 90.0% of all mutants and 90.0% of the control mutants (90.0% and 80.0% before). With the tests for 22 and 97 added (commit 0caac98) the same run catches 90.0% of all mutants and 95.0% of the control mutants, and the survivors are 3, 10, 22 and 95. Coverage is 99.2% of lines and 98.3% of branches. Before that run, each of those two mutants was applied by hand to a copy of the RTL and run in Verilator with the testbench run that holds its test, with the results given in its row.

On the RTL of 9bb1af3, with the fixes of LC-30 to LC-32, ``signoff run signoff/tunduru_l1d.toml --only design,bench,coverage,mutants`` passes with 99.2% of lines, 98.3% of branches, 90.0% of all mutants and 95.0% of control mutants, and the survivors are again 3, 10, 22 and 95. The draw of 3ac1821, whose first form of the LC-31 fix sat in the pending-miss table, had one more mutant there (21, the freed entry left in for entry 41). It survived the first form of ``fill_retry_after_free``, which freed entry 0, and was caught once the case held 1 to 47 entries so that the freed entry takes every index.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Mutant
     - Change
     - Outcome
     - Test or reason
   * - 91
     - ``l1d_tagpipe``: the store term of ``l2_ok`` stuck at 0, so a store in D is not counted against the L2 request queue.
     - caught by ``races``
     - With ``l2req_ready`` low, three stores take three of the four queue places, a fourth store takes the last place in D, and a miss is in T behind it (the case with three stores ahead of the sweep over one to five). The miss must be rejected. With the mutant it is taken, two later stores are then taken as well, the queue holds seven requests for six places, and a write-through leaves with the wrong address and data.
   * - 108
     - ``l1d_pmt``: part of ``d_entry == e`` stuck at 1 in the free-entry search for one entry, which the failing case shows to be entry 3, so that entry is not offered while D allocates entry 2.
     - caught by ``races``
     - Miss, hit and miss are accepted on consecutive edges with exactly two free entries, indices e-1 and e, for every e from 1 to 47. The second miss must leave on the L2 link in cycle 4 after its acceptance. With the mutant it is rejected once, because entry e was hidden in the cycle in which the first miss allocated e-1, and it leaves three cycles late.
   * - 3
     - ``l1d_pmt``: the slot term of the CAM match reduction stuck at 1 for one entry.
     - no change at the ports
     - At 48 entries each entry has two merged-load rows. An entry is allocated with a count of 1, and a load merges only while the count is 1: at 2 the entry is full, and with a merge of the same line in D the look-ahead rejects the load. The low count bit is therefore 1 whenever the slot is used, which is the stuck value. Directed tests: ``races`` merges a second load onto a miss one cycle behind it (PC-2) and at every cycle up to its fill (PC-4), and sends three loads back to back to a missing line at each of the 48 entry indices, so rows 0 and 1 of every entry are written by two loads of one miss. The mutant passes all of them. At 32 entries, with four rows, the same change would be visible.
   * - 10
     - ``l1d_sram_data``: address bit 4 of the data macro for half 1 of bank 2 inverted on the functional input of the MBIST multiplexer.
     - no change at the ports
     - Every functional access of that macro (the beat write, the hit read and the replay read) uses the same inverted row, so a line of set s is kept in the row of set s xor 4 and read back from there. MBIST drives the other input of the multiplexer and writes every row before it reads it, and the drain clears every valid bit before the March, so no load returns March data and no March read sees functional data. Directed test: ``fills`` now fills all four ways of sets 8 and 12, which differ in that bit, and reads both halves of every line back as hits. The mutant passes it, as it passes ``stream`` and ``mbist``.
   * - 95
     - ``l1d_pmt``: in the reduction of the rows-full look-ahead, the value carried from entries 0 to 16 dropped when entry 17 matches.
     - no change at the ports
     - The carried value can be 1 only when entry 17 and a lower entry match the CAM line at once. Two valid entries never hold one line, because a second miss to a line merges or is rejected (document "Tunduru-L1D interface", Two misses to one set), so the value dropped is always 0. The look-ahead itself is now exercised at every entry index by the three back-to-back loads in ``races``.
   * - 22
     - ``l1d_tagpipe``: ``drained_q`` may rise while a probe is in T.
     - no change at the ports, the March starts two cycles early
     - Directed test: ``mbist`` (``mbist_probe_at_drain``). A miss whose fill L2 holds back keeps the drain open after the start. Two probes of valid lines, one edge apart, follow the release of the fill at each of 18 offsets, so that in one run the first probe is in T as the core becomes quiet and the second arrives after it. The case checks what the interface defines: a probe served as usual is acknowledged with hit 1 within its bound, a probe that arrives once the block is quiet waits for the March and is acknowledged with hit 0 after it, probes hit up to one offset and miss from there on, the run ends with DONE and PASS, and the line filled during the drain misses after the run. The documents do not give the number of cycles from the end of the drain to the start of the March, and they give the run only as about 2,567 cycles plus the drain, so the case does not time them. The case fails on two broken copies of the RTL, one in which the drain ignores a probe in I and one in which probes are held back only once the drain is done: a probe at one offset hits in one run and misses in the other, and no run has the first probe served and the second waiting. The other cases of ``mbist`` pass both copies. On the RTL the first probe is in flight at the end of the drain at offset 9, and the waiting probe is acknowledged 3 cycles after it. The mutant passes the case in simulation, with the waiting probe acknowledged 1 cycle after the first. It also passes ``races`` and ``fills``. The probe in T has already read and compared its tags. Its result is taken at the edge at which ``select_q`` rises, so the probe unit's answer of hit 0 during the run never reaches it, and the drain clears the valid bits at that same edge, together with the probe's own clear. Only the start of the March moves, and with it the acknowledgement of probes that wait for it, ``MBIST_DONE`` and the rise of ``req_ready`` after the run. The mutant is therefore equivalent at the ports apart from that timing.
   * - 97
     - ``l1d_fill``: ``walk_waiting_q`` inverted in the starvation term of the merged-load walk.
     - caught by ``fills``
     - Directed test: ``fills`` (``fill_install_held``). A load misses, L2 holds the second beat for 40 cycles, and stores to eight other lines of the set are offered at every edge from six cycles before that beat, alone or with a probe of another line of the set every fourth cycle. A store or probe of the set is then in T in every cycle and holds the install (rule 5). Issue must stop once the oldest walk has waited 16 cycles, so the line is installed within 20 cycles of the beat's acceptance (2 to write the beat, 16 of waiting and 2 to drain issue). A probe of the line 28 cycles after the beat must be acknowledged with hit 1. With stores alone, some edge up to 24 cycles after the beat must take no store, because the stop fills the four-entry request queue. On the RTL the first edge without a store is 22 cycles after the beat, and every probe hits. The mutant fails the case in simulation in all four variants (6 failures): the probe finds the entry still pending and is acknowledged with hit 0, so the line is not installed, and with stores alone a store is taken at every edge. The earlier reason for its survival, that only latency changes, therefore did not hold. Without the stop the hold ends only in a cycle with no store or probe of the set in T, for example when a load to the line is rejected and holds back the requests behind it. The ports do not show whether a store or probe of the set was in T in every cycle of the case. The mutant's failure shows that it was on this revision, but a later change that leaves a gap in the stream would let the case pass without reaching the stop.

The survivor said earlier to show nothing at the ports, a clock gate's test enable stuck on in functional mode, is not in this draw. Its directed test, ``make power-se-stuck``, ties the test enable of one clock gate high in the final database and runs the power check on it. It ran on route-8's layout with the two buffer inputs of its stitching fault reconnected in the netlist (record "Run route-8"), once with the request queue's unit gate and once with all 192 gates:

- With the unit gate held open, every bench window passes, so the ports show nothing in those runs. The power check shows it: idle standard-cell power rises from 1.789 to 2.713 mW (5.8% to 8.7% of full load) and quarter load from 36.2% to 37.7%, both still within their limits, so the check passes and the mutant is caught only by comparing the figures.
- With every gate held open, the bench fails (a request is never answered), because the gates that synthesis inferred took over their registers' enables, and a register clocked in every cycle loads whatever is at its input.

So the mutant on a unit gate is equivalent at the ports and costs about 0.9 mW at idle. No check fails on it by itself.
