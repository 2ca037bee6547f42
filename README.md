# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Routed layout](runs/layout-route.png)

The picture is the routed layout of run route-13, the same as route-12's pixel for pixel (signal wires on M2 to M7 without the power grid; the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

The figures below come from run route-13 (record "Run route-13"): `make signoff` in a fresh clone of commit 1760bfb, with an empty build folder and an empty HOME, 10,780 s (3 h 0 min) on a 15-core machine with the layout on 14 threads. Commit 1760bfb carries the RTL, constraints and flow of cb910d8; later commits change documents and records only. Route-13 repeats route-12 (cb910d8, run in the working copy's build folder from route-11's detailed route) exactly: the same final DEF, layout picture and sign-off figures. Sign-off figures are the `signoff` command's own, on extracted parasitics with 5% OCV and 10% on the macros. Every figure with an SRAM path or SRAM power rests on the typical-only macro views and is an estimate. Route-13's verdict is SIGNOFF OPEN: 24 groups pass (the lock group is not applicable in a clone away from the locked limits, and passes on the same commit in the working copy), and setup at SS and hold at FF (slack), the port-register window (clocks) and slew on 3 to 13 pins (electrical) miss and are listed in `signoff/pending`, each after three attempts. **The design is not signed off.** Release 1.0 stays commit a3be89a with run route-10 (a fresh-clone `make signoff`, SIGNOFF OPEN with the same classes open); `signoff run --release` was not run, because the release bars allow no open item.

| Target | Specification | Measured (run route-13) | Status |
|---|---|---|---|
| Core clock, setup at SS | 0.943 ns, slack >= 0 | -58.5 ps (49 endpoints, worst `u_tagpipe.cam_line_low[28]` into `u_tagpipe.d_slot`); +82.9 ps at TT, +133.2 ps at FF | open |
| Hold | slack >= 0 at every corner | +12.4 ps at SS and +3.3 ps at TT; -19.5 ps at FF (150 endpoints, `l2fill_data` into the fill unit's data register) | open |
| Fabric clock and scan shift | 2.5 ns, 10 ns | met in every mode (shift setup +5.55 ns at SS) | met |
| Port registers near the mean clock arrival | within 47.15 ps | 93.5 ps at SS (131 of 5,039 beyond), 78.7 ps at TT (112), 70.1 ps at FF (106), worst `u_ret.rsp_data[276]`; `hclk` 6.0 ps | open |
| Clock pin slew at TT | at most 60 ps | 31.8 ps | met |
| Slew, capacitance | Liberty's limits | 3 pins above 320 ps at SS, 6 at TT, 13 at FF, all far loads of one clock net (worst `clkleaf_515224/A`, 360.5 ps at SS, 362.3 ps at FF); 0 capacitance misses | open |
| Constraints, exceptions | as specified, each with a reason | sdc, constrained and exceptions pass in func, shift and mbist | met |
| Equivalence, RTL match, gate-level runs | pass | pass (24 gate-level runs on the synthesized and final netlists) | met |
| Hit return bandwidth | 67.8 GB/s | 67.9 GB/s | met |
| Full load sustained | a request every cycle but probes | 0.935, 0.928, 0.933 and 0.933 of 0.937 requests per cycle at 0, 10, 25 and 50% stores (`workload` run on the RTL, seed 1); 0.933 at 25% on route-13's routed netlist | met |
| Cells | about 50,000 (limit 100,000) | 42,798 synthesized, 56,293 placed in route-10 with scan, tree and repair, and 31 more from the repair on the routed database | met |
| Outline at 52% | 3:2, at most 40,423 um2 | die 245.43 x 163.62 um (40,157 um2), core 238.95 x 159.30 um; 58.0% routed in route-13 (and route-10) | met |
| Pin sides, macro orientation, M7 reservation | as specified | `make check-floorplan` passes | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | met |
| Scan | 16 chains | 15 chains on clk, one on hclk; `make check-scan` shifts all and captures three times on 168 counter and register flops of both clocks | met |
| Reset | no unknown control output | `make check-reset-x` passes on the RTL and the synthesized netlist | met |
| Idle power | at most 15% of full load | 5.8% (1.78 of 30.76 mW standard-cell power, TT) | met |
| Quarter-load power | at most 40% of full load | 36.3% (11.16 mW, TT; 38.0% at SS, 36.4% at FF) | met |
| Flops behind clock gates | at least 90% | 99.5% (12,684 of 12,751) | met |
| SLVT share | at most 25% | 0.6% of 56,002 standard cells | met |
| No SRAM enabled at idle | none | none of 26 enable pins | met |
| Static IR drop | 2.4% at full-load power | VSS 2.06% (14.4 mV), VDD 1.57% (11 mV) | met (estimate) |
| Coverage, mutants | 90%; 85% and 70% | 99.2% of lines, 98.3% of branches; mutants 90.0% and 95.0% (route-13's run of the mutant group; 90.0% and 90.0% in route-10 at a3be89a, before the directed test for mutant 97) | met |

## What is closed and what is open

RTL freeze is declared at commit b201767. Its change gave the L2 request port's head pointer a copy for each group of output pins (design review LC-6), which route-2 called for: the single pointer drove all 626 output selects through five buffer levels. Bench, coverage (99.2% of lines, 98.2% of branches) and mutants (86.7% and 90.0%, the same six survivors) pass on it. At freeze the outline is a die of 246.24 x 164.16 um (40,423 um2) around a core of 239.76 x 159.84 um (38,323 um2). That is 52.0% utilization, measured at the floorplan as the synthesized standard-cell area with scan flops (7,459.6 um2) plus the 13 macros (12,453.1 um2) over the core area. The flow sizes the core for 52% of the synthesized area, so since the changes after freeze below it gives a smaller die, 245.43 x 163.62 um (40,157 um2), within that outline. A change after freeze needs a reason from a report, a review or a failing test. It goes into rtl/ directly, with that reason in its commit message and in the list below, and is followed by the bench, coverage, mutants and, where the pipeline or protocol changed, `make model`. The ECO mechanism is kept for a change that is asked for as an ECO, and none has been.

Changes after freeze:

| Commit | Change | Reason |
|---|---|---|
| f5caf45 | The L2 queue's read pointer and waiting flag have one copy for each group of 32 slot inputs (design review LC-13) | Route-6 missed setup into the 627-bit slot load by 86.7 ps at SS, 490 ps of it in the select's buffer tree |
| 7234891 to 37bbcc4 | Clock gates of their own for the request queue entries, the tag stage's valid bits and the pending-miss entry state, and the counter snapshot carried across only when a count changed (design review LC-7 to LC-9 and LC-11) | Route-6's power check: 40.8% at quarter load against 40% |
| 89b7bd6 | HREADYOUT is high in the register slave's reset, and no transfer is taken while the slave is in reset (LC-10) | AHB-Lite requires HREADYOUT high in reset |
| cc66c62 | Merged loads are replayed from the written data macros, and the fill registers are freed at the write (LC-12) | The `workload` run took 0.698 and 0.802 of 0.937 requests per cycle at 0% and 10% stores |
| 3c8f529 | The request queue entries are gated per group of about 32 flops instead of per entry (LC-14) | Route-7's setup repair at global route ended 211 ps short on the LC-11 entry gates' enables from `req_valid` |

Bench, coverage and mutants pass after these changes, and `make model` passes with the replay register and rule 12 in the pipeline model. The model's mutant that removes rule 12 is not caught (document "Protocol models"), so the rule rests on its argument and on the `races` case that reaches it.

Closed: the specification, interface, design review and protocol documents; the protocol models (`make model`); the RTL and testbench, coverage and mutants, with full load met at 0 to 50% stores and the replay change reviewed independently (design review LC-12); the constraints for func, shift and mbist; the flow from synthesis to GDS with scan, clock gates, the floorplan, the M1 to M9 grid with the M7 reservation, the clock tree, routing, the repair on the routed database and fill; the own checks (floorplan and scan structure, scan stitching, reset, shares, bump points, four-state reset, scan shift and capture, power at three loads and the power report by corner, hand-off views), each seen to fail on its bad input; `make views`; release run route-10 from a clean checkout; runs route-11 and route-12 with the repair on the routed database in `make signoff`, and route-13, the same from a fresh clone, which repeats route-12 exactly. In route-13 routing (the repair's route included), DRC, LVS, equivalence, the RTL match, the 24 gate-level runs (on the synthesized and final netlists, MBIST of all 13 macros and test access among them), crossings, the placement, macro and grid checks, clock pin slew, capacitance, hold at SS and TT, power at idle and quarter load, and IR drop pass, as every own check does.

Open, from route-13 (record "Run route-13"; route-12 gave the same figures, record "Run route-12"; the repair's route and trials in record "Run route-11"; route-10's readings of the same paths in record "Run route-10"), each listed in `signoff/pending`:

- Setup at SS misses by 58.5 ps on 49 endpoints (55 in route-10; worst `u_tagpipe.cam_line_low[28]` into `u_tagpipe.d_slot`, a path inside the tag stage that route-8 did not show among its misses). Route-8 missed by 85.8 ps on input paths through hold cells. TT and FF meet with +82.9 and +133.2 ps. Read after route-10, the path's capture clock comes 97.9 ps before its launch clock, two gated branches of the tag stage that the tree balanced apart, which costs more than the miss (record "Run route-10", Worst paths).
- Hold misses by 19.5 ps at FF on 150 `l2fill_data` inputs into the fill unit's data register; SS and TT meet (+12.4 and +3.3 ps) since the repair on the routed database runs in `make signoff` (route-10 missed by 35.6 ps at SS and 13.2 ps at TT on `l2fill_valid` into the wake register, which the repair mends with a delay cell). These are input registers clocked 96 to 99 ps after the reference register of the port delays (read on route-10). The repair's hold repair gives up on them (RSZ-0064), and its delay cells go only where 100 ps of setup slack at SS remain, against their 52 to 90 ps. The repair's detailed route used to cost about one more detailed route (e4 on route-10's database: 62 min and 3,297 violations for its first pass, 75 min and 3,120 for its second, stopped), because the router, reading a routed database back, checks the clock tree's non-default rules (double spacing on 559 clock nets) against the pins of the cells on them; on the platform's gcd example the same read-back gave 4 violations with the rules and 0 without. The stage now takes the rules off before its route, which then ends clean in 14 to 16 min (route-12: 201 violations after its first pass, 0 after its fourth), and `ROUTE_ECO` defaults to 1 (record "Run route-11").
- The port-register window misses at every corner (93.5 ps at SS against 47.15 ps, 131 of 5,039 registers beyond it; 95.2 ps and 149 in route-10), worst on the return register `u_ret.rsp_data`, whose clocks come early. Read on route-9's stage databases, which route-10 repeats to the last digit up to global route, the window is set at global route: whole gated branches balanced on placement estimates land up to 58 ps from the mean at global route, and the clock spread at SS doubles from 114 ps after the tree to 219 ps. Balancing the branches again on global-route parasitics has not been run.
- 3 pins at SS, 6 at TT and 13 at FF miss the slew limit (route-10: 93, 66 and 102 before the repair), all far loads of the clock net `clknet_2_3_0__37502_` (a BUFx24 with 13 loads), worst `clkleaf_515224/A` at 360.5 ps at SS and 362.3 ps at FF, which route-10 also had; the repair does not touch clock nets. In route-11 the repair itself added a worse one (512.9 ps at SS behind `wire22992`), because the filler step that runs it did not apply the flow's dont-use list and slew repair took HB1xp67 delay cells as wire buffers; cb910d8 applies the list.
- Four mutant survivors stand (3, 10, 22, 95). Three change nothing at the ports (a merge-slot bit constant with two rows per entry, one data-macro address bit inverted on every functional access, and a look-ahead term that needs two entries on one line). The fourth (22, the MBIST drain ending with a probe in T) moves only the start of the March, for which the documents give no cycle count, and its directed test in `mbist` shows every outcome the interface defines unchanged. Mutant 97 (the walk's starvation term) is caught by a directed test in `fills` that holds an install with stores and probes to its set in every cycle (0caac98, after the release commit, so route-10's own mutant group still counts it as a survivor). The design review gives the reason for each. A survivor of an earlier draw, a clock gate's test enable held on in functional mode, has its directed test in `make power-se-stuck`: on the request queue's unit gate the bench passes and idle power rises from 5.8% to 8.7% of full load on route-8's corrected netlist, within the limit, so it is equivalent at the ports (design review, Mutant survivors).
- Detailed route's time: 4 h 24 min in route-10 on the earlier machine and 1 h 31 min in route-11 on the new one, with the same passes (22,500, 3,050 and 2,057 violations after the first three). Read on route-10's global-route database (record "Detailed route time on route-10's database"), each pass gives every one of about 2,500 tiles of 4 um a worker, and the first pass leaves its violations in the standard-cell band 20 to 60 um from the south edge, where cells fill 54 to 78% of the area. In trial a1 the first pass with the rules taken off all 559 clock nets left 19,337 violations against 22,500 and took 1 h 30 min of processor time against 3 h 54 min; its later passes and what the clock nets lose at default spacing were not run, so the rules stay on for the first route. Taking the rules off only the 112 leaf nets that inherit them from the leaf step (trial n1) changed global route and left setup and hold at -106.5 and -49.5 ps after its repair, against -53.8 and -31.8 ps. Lowering the band's cell density was not tried.

Attempts per class: setup 3 (flow fixes of trials t1 and t3, read pointer copies and finer gates in the RTL, route-8), hold 3 (routed repair, setup margin at global route, setup margin at the tree in trial t5, which changed nothing), clocks 3 (the leaf reach, and the output region released after global placement so that the leaf step leaves no register beyond reach, which together met the clock pin slew and left the port window open; trunk bounds and leaf balancing in trial t6, which brought the port registers within -19.3 to +35.8 ps of the mean at SS on placement estimates but spread to -42.3 to +79.3 ps at global route, and are in the flow but off), slew 3 (the third is trial t6's trunk bounds: 26 pins over 320 ps at global route against route-9's 77, but 634 to 638 ps on three leaf buffers that its leaf pass moved back onto a long trunk net), power 2 (finer clock gates, met at 36.3% in route-10 and route-11). The repair on the routed database in route-11 is no new attempt: it is hold's and slew's second, now run inside the flow. Setup and hold at SS and FF on the input paths are limited by the same thing: input ports have a minimum delay of 0 from the mean clock arrival, and the input registers whose clocks come later than the mean need delay cells at FF that cost two to three times as much at SS. Bringing those registers' clocks to the mean (the port window) is what both wait for.

`runs/signoff.csv` holds route-13's figures, written by its `make signoff` with `--record` (the same as route-12's), and `signoff/pending` lists route-13's misses.

Each reset alone in mid-traffic is tested by `core_reset` and `fabric_reset`, and the first access after each release by `core_reset`, `random` and `fabric_reset`.

Limits of the own checks: the scan and reset simulations run without delays, the scan check captures on 168 flops of the event counters and the register slave only and learns each flop's storage polarity from its own reset capture, and the reset check covers power-on with idle inputs only, so a register without reset behind a known gate term can go unseen. The power check counts no glitches, its macro figures rest on typical views, and its SS and FF figures use the one extraction corner that the kit's rules give. The view check does not read back the GDS, the SPEF, the netlist with supplies or the SDC files, and the Liberty models carry the block's own derates.

## Using the repository

The test command is `.ci/run`, which runs `make ci`: the sign-off groups that need only the sources, beside them the flow through placement in a build variant of its own (`ci`), and then beside each other its reports and checks, the early sign-off of the placed database and the own checks that run on it with their bad inputs, four at a time. The `ci` variant places without the timing- and routability-driven passes of global placement and writes no stage reports, because no CI check reads them, so `make report-place` gives no congestion figure there. The release flow keeps both. On a clean checkout of e685152 with an empty HOME and the old CI steps, synthesis took 199 s, the floorplan 231 s, placement 1,303 s (752 s of it global placement, of which the two driven passes took about 625 s) and the checks on the placed database 663 s one after another, 2,396 s in all, and the CI service took 2,450 s and 2,658 s on the last two landings. With the `ci` variant and the checks side by side, a clean-checkout dry run of `.ci/run` at 24e0c7e, with an empty HOME and no other job on the machine, passed in 1,169 s (synthesis 204 s, floorplan 143 s, placement 414 s and the checks on the placed database 408 s), within the 20 minutes that CI aims at. One at 52937e9 took 1,407 s with a detailed route on 10 threads beside it (record "CI time"). On the new machine of runs route-11 and route-12, clean-checkout dry runs with an empty HOME passed in 508 s at dccba96 and 471 s at cb910d8, each with other runs beside it.

`make signoff` builds the layout to GDS on 14 threads, with the repair on the routed database (`ROUTE_ECO=0` leaves it out), the views, runs the own checks and the whole `signoff` command beside them, and writes each step's result and time to `build/signoff/steps-base.log`. With `LAYOUT=keep` it takes the layout already built. Route-10, the release run from a clean checkout of a3be89a into an empty build folder, took 25,102 s (7 h 0 min) on the earlier machine: 22,311 s for the layout, 4 h 24 min of it in detailed route, and 2,791 s for the views, own checks and sign-off beside each other (runs/reports/route-10-steps.txt). On the new machine, route-11's layout steps took 9,540 s in all (1 h 31 min in detailed route, 19 min in the repair; 16 min in route-12) and the views, own checks and sign-off 1,383 to 1,501 s beside each other (runs/reports/route-11-steps.txt and route-12-steps.txt), and route-13, a whole `make signoff` from a fresh clone with an empty build folder, took 10,780 s (3 h 0 min): 9,359 s for the layout (1 h 28 min in detailed route, 16 min in the repair) and 1,421 s for the views, own checks and sign-off (runs/reports/route-13-steps.txt). Start a release run at the beginning of a working day.

Other targets: `synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views`, `report-place`, `picture-final`, `power-report` (routed power at idle, quarter and full load at TT, SS and FF, with clock tree, registers, logic and macros apart), `do-route-eco` (the repair on the routed database alone, on the detailed route already built), `power-se-stuck` (the power check with one clock gate's test enable held on), and the checks `check-floorplan`, `check-shares`, `check-resets`, `check-power-sources`, `check-reset-x`, `check-scan`, `check-power`, `check-views`, `check-scan-order`, each with a `-bad` form that must see the check fail, as do `power-report-bad` and `check-route-eco-bad`.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review, the protocol models and the hand-off views. The run table and the run records are in runs/.
