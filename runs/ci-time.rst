CI time
=======

CI took 2,450 s and 2,658 s on the CI service at the last two landings before this change, against the 20 minutes it aims at. Each step of ``make ci`` was timed on a clean checkout of e685152 with an empty HOME, the flow path one step after another and the source-only sign-off beside it.

==========================================  ===========  ==========================  ==========================
Step                                        e685152      Dry run of 52937e9          Dry run of 24e0c7e
==========================================  ===========  ==========================  ==========================
Synthesis                                   199 s        211 s                       204 s
Floorplan, grid and scan                    231 s        153 s                       143 s
Placement                                   1,303 s      573 s                       414 s
Checks on the placed database               663 s        470 s                       408 s
Source-only sign-off (beside the flow)      352 s        not timed                   not timed
Whole run                                   2,396 s      1,407 s                     1,169 s
==========================================  ===========  ==========================  ==========================

The e685152 figures add up the steps run one after another, and the dry runs are ``.ci/run`` itself from a clean clone. The run of 52937e9 had a detailed route on 10 threads beside it, and the run of 24e0c7e had the machine to itself.

Global placement took 752 s of the placement step. Run again on the same database, it took 127 s without the timing- and routability-driven passes, its stage report included, and 303 s with only the routability-driven one (16 routability iterations) and no stage report, so the two passes cost about 625 s. The resize stage spent about 160 s of its 194 s on its stage report, which no CI check reads. The checks on the placed database ran one after another, led by the scan stitching check (287 s), the scan shift on the placed database (188 s) and the floorplan check's bad inputs (168 s).

CI now builds a variant of its own (``ci``) that places without the two driven passes and writes no stage reports, and runs the checks on the placed database four at a time. The scan shift on the placed database runs in a folder of its own, so that it does not share one with the shift inside the stitching check. The release flow is unchanged. The placement report of the ``ci`` variant gives no congestion figure, because only the routability-driven passes estimate it, and says so.
