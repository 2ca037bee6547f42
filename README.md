# Tunduru-L1D

Tunduru-L1D is the vector L1 data cache of one compute unit: 32 KB, four ways, 128-byte lines, write-through without write allocate, kept coherent by the system directory's probes. It takes one 64-byte request per cycle and returns 64 bytes per cycle on a hit. This repository holds its RTL, testbench, protocol models, constraints and the flow that takes it flat to GDS in ASAP7 at 1.06 GHz with 13 SRAM macros (four tag, eight data and one merged-load macro).

![Placed layout](runs/layout-place.png)

The picture is the placed design of run place-5 (white: standard cells; outlines: the eight data macros along the north edge, the four tag macros and the merged-load macro in the band below).

## Targets and results

Figures come from commit 9eb2da4 (runs place-5 and the CI run on a clean checkout of it, which reproduced the placed slack exactly) unless the run says otherwise. "Placed" figures are at global and detailed placement with ideal clocks and placement parasitics; no clock tree, routing or sign-off timing has been run in the committed flow yet.

| Target | Specification | Measured | Run | Status |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | 0.943 ns, slack >= 0 | -0.6 ps worst slack, -0.7 ps total, placed, func | place-5 (`make ci-flow`) | open: not routed |
| Setup within 5% of the period at placement | >= -47 ps | -0.6 ps | place-5 | met |
| Hold at FF | slack >= 0 | not measured | none | open |
| Fabric clock | 2.5 ns | +774.2 ps worst slack of the hclk group, placed, func | place-5 | open: not routed |
| Port budgets (380, 520, 1,250 ps from the mean clock arrival) | as specified | constraints accepted by `signoff --early` in all three modes (sdc, constrained, exceptions pass); placed port paths meet setup but the two l2req_ready paths at -0.6 ps | place-5, ci-early | constraints closed; timing open until routed |
| Hit return bandwidth | 67.8 GB/s | 67.9 GB/s (64 bytes every cycle at 0.943 ns) | bench `+test=stream` | met on RTL |
| Full load sustained | a request every cycle but probes | 0.931 of 0.937 requests per cycle at 25% stores | bench `+test=workload` | met at this mix; 77% at 0% stores (listed) |
| Cells | about 50,000 (limit 100,000) | 42,871 synthesized (13 of them macros), 46,200 standard cells placed with taps, scan and repair | place-5 | met |
| PMT entries | 16 to 48 | 48 | synth-1, record "First synthesis and placement at 32 entries" | chosen |
| Floorplan | 3:2 at 52% | 1.5000, 52.0% at the floorplan, 53.1% after placement and repair | place-5, `make check-floorplan` | met |
| Pin sides, macro orientation, keep-outs | as specified | 0 misplaced pins, macros R0 or MY only | place-5, `make check-floorplan` | met |
| Signals M1 to M7, a third of M7 reserved | as specified | 33.3% of M7 tracks (1,137 of 3,410) blocked between straps | place-5, `make check-floorplan` | met at placement |
| Scan | 16 chains | 16 chains, 15 on clk and 1 on hclk, every scan flop on a chain | place-5, `make check-floorplan` | stitched; shift simulation not written |
| SLVT share | at most 25% of cells | 0.1% (34 cells) | place-5, scripts/report_shares.tcl | met at placement |
| Idle power | at most 15% of full load | not measured | none | open |
| Quarter-load power | at most 40% of full load | not measured | none | open |
| Flops behind clock gates | at least 90% | 99.4% (11,865 of 11,932) | place-5, scripts/report_shares.tcl | met at placement |
| No SRAM enabled at idle | none | not measured on the netlist | none | open |
| Static IR drop | 2.4% at full-load power | not measured | none | open |
| DRC, LVS | clean | not run | none | open |

## What is closed and what is open

Closed: the specification, interface and design review documents; the two Murphi protocol models (`make model`, all four configurations pass, about 5 minutes); the RTL at full size with `PMT_ENTRIES` = 48; the self-checking testbench, whose 12 runs pass on the RTL in about 4 seconds; coverage (90% of lines and branches required) and mutants (26 of 30 and 18 of 20 caught, commit 9eb2da4); the constraints for func, shift and mbist, accepted by `signoff run --early`; the flow through placement with scan flops and clock gates in; the floorplan, pin, layer, M7 and scan checks.

Open: the clock tree, routing, GDS and every sign-off check that needs them (listed in `signoff/pending`). The clock tree and routing scripts (flow/clock_tree_pre.tcl, flow/clock_tree.tcl, flow/clock_balance.tcl, flow/global_route_post.tcl) are a trial, recorded in the run record "Clock tree trial", and are not yet run by CI. Also open: the power and IR figures; the SLVT share after routing; the scan shift simulation and the four-state reset simulation; gate-level runs of the bench; six mutant survivors: three show nothing at the ports (a merge-slot bit that is constant with two rows per entry, one data-macro address bit inverted on every functional access, and a clock gate's test enable stuck on, which costs only power), and three still need a better test (a probe in T when the MBIST drain completes, the rows-full look-ahead for a merge in D, and the free-entry choice two cycles behind an allocation); full-load throughput when stores are rare. The design is not signed off.

## Using the repository

The test command is `.ci/run`, which runs `make ci` (about 28 minutes on 8 cores from a clean checkout):

- `signoff run signoff/tunduru_l1d.toml --only lock,design,bench,coverage,mutants`
- `make ci-flow`: synthesis, floorplan, power grid, scan insertion, placement, the placement report, the floorplan and scan check, and the reset check
- `signoff run signoff/tunduru_l1d.toml --early` on the placed database, which fails on an unconstrained endpoint or a constraint that matches nothing

Other targets: `make synth`, `floorplan`, `place`, `report-place`, `check-floorplan`, `check-floorplan-bad` (the check on deliberately bad inputs, which must fail), and `make model` (outside CI).

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs the design off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Python 3, and rumur for `make model`. `build/` is a scratch folder and can be a link to a cache.

The documents in doc/ are the specification, the interface, the integration notes, the design review and the protocol models, with a title page. The run table and the run records are in runs/.
