Tunduru-L1D design review
=========================

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. Each finding below has a failing case, and its fix is now part of the document "Tunduru-L1D specification". No test or run named here exists yet, so every entry is planned. The testbench runs are named by their ``+test`` argument, and ``make model`` runs the message model and the pipeline model.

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
     - Planned: ``+test=races``, ``+test=random``
   * - DR-2
     - A store one cycle behind a miss to its line looks up before the miss's entry exists and leaves it unmarked. The fill then installs data from before the store.
     - high
     - Every check in T sees the pending-miss table as the op in D will leave it (hazard rules 2 and 3).
     - Planned: the pipeline model, ``+test=races``
   * - DR-3
     - A load after a probe merges onto the entry that the probe marked no-install and returns the old data of the fill.
     - high
     - A load that matches a no-install entry is rejected until the entry is freed, and then misses again.
     - Planned: the message model, ``+test=races``
   * - DR-4
     - A load merges in the cycle in which replay of its entry starts, after the replay read the list. The entry is freed and the load is never answered.
     - high
     - Replay of an entry does not start while a load to its line is in T or D (hazard rule 6).
     - Planned: the pipeline model, ``+test=fills``
   * - DR-5
     - At full load every issue slot is used, and a replay that stops issue after 4 cycles costs about 5.6 slots in 128 cycles, so the offered load cannot be taken.
     - medium
     - Fill beats, replays and acknowledgements wait for free cycles. Issue stops only after one has waited 16 cycles.
     - Planned: ``+test=workload``, which reports offered and achieved rates
   * - DR-6
     - A core reset clears a probe before its acknowledgement, and the directory waits forever. A store acknowledged before L2 took it is lost at the reset.
     - high
     - The probe unit is reset only at power-on and acknowledges probes as misses during a core reset. Stores are acknowledged after L2 accepts them.
     - Planned: ``+test=core_reset``
   * - DR-7
     - After two core resets a one-bit fill epoch repeats, and an old fill answers a new miss with the same id. At 48 entries the 6-bit id has no bit for the epoch.
     - high
     - Fill-owed flags for each pending-miss index, reset only at power-on. Owed beats are discarded and owed indices are not allocated.
     - Planned: ``+test=core_reset`` with one and two resets, and a build with ``PMT_ENTRIES`` = 48
   * - DR-8
     - With L2 idle at power-on the fill unit's clock gate stays closed through reset, so its flops keep their power-up state and it replays rows nobody wrote.
     - high
     - Every clock gate enable is forced on while its domain is in reset.
     - Planned: the four-state reset simulation, netlist runs of the testbench from random and all-ones flop states
   * - DR-9
     - MBIST starts while a load hit is in D, and the hit returns March data. A queued load issues after the start and installs a line during the run.
     - high
     - The start closes ``req_ready`` and drains everything before the valid bits are cleared and the multiplexers switch. ``req_ready`` rises two cycles after they switch back.
     - Planned: ``+test=mbist``
   * - DR-10
     - With the MBIST select held constant in both at-speed modes, no mode times a change of the register that drives about 1,800 multiplexer selects.
     - medium
     - ``func`` does not hold the select and times its changes and the March paths. Only ``mbist`` holds it at 1.
     - Planned: the sign-off timing run in ``func`` and ``mbist``
   * - DR-11
     - An M7 blockage over the middle third of the die cuts that third off from the bumps. Its 36 mW reach it sideways on M6 with about 26 mV (4.1%) of drop.
     - high
     - M7 power straps at a fixed pitch across the whole width, with the reserved third of the M7 signal tracks spread between them.
     - Planned: the sign-off IR run, the M7 reservation check
   * - DR-12
     - The valid inputs end on root clock gates whose clocks arrive about 120 ps early, beyond the 47 ps or 30 ps allowed from the mean clock arrival on port paths.
     - high
     - Root enables come from registered state only. A wake flop at each port opens its gate for the next cycle.
     - Planned: the sign-off timing run, ``+test=idle``
   * - DR-13
     - The IR analysis could take the average of about 4.2 enabled data macros instead of all eight.
     - low
     - None. All eight are kept at 8 mW, because a stream to one half and a fill to the other can enable all eight in one cycle.
     - Planned: the sign-off IR run, with the drop map of the macro row

Second review
-------------

A second review worked six more cases through the plan. Each case held, and the fix given for it is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan did not say when an entry closes to merges. A load could merge after the beat for its half had been written and replayed, and then wait for a replay that never comes.
     - high
     - An entry closes at its first beat write. That write does not happen while T holds a load to the line, and loads that match a closed entry are rejected.
     - Planned: the pipeline model, ``+test=fills``
   * - 2
     - With one free place in the L2 request queue, a miss in D and a store in T both count it as free. One of them has nowhere to go.
     - high
     - The check in T counts the enqueue of the op in D as taken (hazard rule 9).
     - Planned: the pipeline model, ``+test=races`` with ``l2req_ready`` held low
   * - 3
     - A reject squashes the op in I. If that op is a probe, the probe is lost or acknowledged out of order.
     - high
     - A reject squashes only a request. A probe stays in the probe queue until its acknowledgement transfers, and during a core reset every waiting probe is acknowledged as a miss.
     - Planned: ``+test=races``, ``+test=core_reset``
   * - 4
     - A start that closes issue at once leaves queued requests that can never drain, while the drain waits for the queue to empty.
     - high
     - A start closes ``req_ready`` only. The queue keeps issuing until everything is empty, and then issue closes.
     - Planned: ``+test=mbist``
   * - 5
     - Synchronizers with asynchronous clear assert the internal reset in the middle of a cycle. Gated and ungated flops can then leave or enter reset one cycle apart, and the assertion path is not timed.
     - medium
     - The synchronizers are plain flops, so both edges of the internal reset fall on a clock edge. Each reset is held for at least 4 cycles.
     - Planned: the four-state reset simulation, ``+test=core_reset``, ``+test=fabric_reset``
   * - 6
     - One fill-owed flag for each index, cleared by the first beat, lets the index be allocated again while the second beat of the old miss is still coming. That beat then answers the new miss with another line.
     - high
     - Two flags for each index, set when L2 accepts the miss and cleared by their own beats. An index is allocated only with both clear, and beats without a valid entry are discarded.
     - Planned: ``+test=core_reset`` with fills held back by L2
