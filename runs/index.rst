Runs
====

Each row is a flow run that decided something. Figures are at SS (0.63 V, 100 C) with 30 ps setup uncertainty and 5% OCV unless marked. Cells count everything placed but the six macros. Runs B to F used ``make`` at 4 threads, runs J and K at 8. Runs K and R are extracted and their hold and cell figures are signoff's own. Run R is recorded in ``baseline.rst``, tests T, F2, W, Z1 and Z2 and the release runs S, X and Z4 in ``release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 10 8 8 12 12

   * - Run
     - RTL, flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - B
     - RTL of 18:30, before 442e7d3
     - placement
     - -103.0
     - -2,993
     - +11.4 (ideal clocks)
     - not run
     - not run
     - 52,721
     - 7,095.5
   * - C
     - RTL of 18:55, before 442e7d3
     - trial tree
     - -8.9 placed, -224.5 after the tree
     - -35.0 placed
     - -121.2 after the tree, unrepaired
     - not run
     - not run
     - 53,785
     - 7,199.0
   * - E
     - 442e7d3, 0fb9c68
     - trial tree
     - -13.3 placed, -183.2 after the tree
     - -26.7 placed
     - -90.6 (SS), -83.4 (FF) after the tree, unrepaired
     - not run
     - not run
     - 50,068
     - 6,934.6
   * - F
     - 442e7d3, 0fb9c68
     - trial tree, from an empty build
     - as run E
     - as run E
     - as run E
     - not run
     - not run
     - 50,068
     - 6,934.6
   * - G
     - c9d90a1, 0fb9c68
     - trial tree
     - +3.4 placed, -73.1 after the tree
     - 0 placed, -6,176 after the tree
     - +11.4 (SS, ideal clocks), -57.9 (SS) after the tree, unrepaired
     - not run
     - not run
     - 48,306
     - 6,767.9
   * - J
     - c9d90a1, c21d225
     - detailed routing, stopped (DRT-0255)
     - +2.7 after the tree repair, -135.7 at global route
     - -13,221 at global route
     - -70.7 (FF) at global route
     - 18
     - not run
     - 56,180
     - 7,760.5
   * - K
     - c9d90a1, 12db503
     - GDS and a whole signoff run, repeated by ``make signoff`` from an empty build (3845aba)
     - -20.0 extracted (+10.5 placed, -29.0 at global route)
     - -26.0
     - +3.2 (FF), -103.5 in shift before the shift hold exceptions
     - 0
     - 0 (signoff drc), 0 router markers
     - 57,088
     - 7,852.8
   * - L
     - c9d90a1 with arrays mapped early, trial flow
     - detailed routing, stopped (SRAM leaf buffers beside the pins)
     - +4.0 after the tree repair
     - 0.0 after the tree repair
     - +4.0 (FF) after the tree repair
     - not read
     - not run
     - 55,878
     - 7,742.5
   * - M
     - c9d90a1 with arrays mapped early, trial flow
     - global routing, stopped (core reset synchronizer clocked at 611 ps)
     - -242.2 at global route
     - -25,511 at global route
     - -190.1 (FF) at global route
     - 0
     - not run
     - 56,443
     - 7,801.9
   * - P
     - c9d90a1 with arrays mapped early, trial grid and repair rounds
     - first repair round on the routed block, stopped (DRT-1231)
     - -51.1 extracted (-145.5 at global route)
     - -120.1
     - -39.1 (FF)
     - 0
     - 0 router markers
     - 56,447
     - 7,801.0
   * - Q0
     - c9d90a1, first designed-tree baseline
     - global routing (clock 395.2 ps latest, 113.2 ps skew in its estimate)
     - -165.8 at global route (+2.0 after the tree repair)
     - -2,087 at global route
     - -74.6 (FF) at global route
     - 0
     - not run
     - 54,836
     - 7,537.2
   * - Q1
     - 1a1ddd3, H distribution, payload move, dense SRAM M5
     - global routing, stopped (38 gcells over capacity)
     - -504.9 before repair at global route
     - -22,646
     - -91.8 (FF) before repair
     - 38
     - not run
     - 55,986
     - 7,733.3
   * - QA, QB
     - 1a1ddd3; QA without the payload move, QB derated by 0.20
     - global routing; QA stopped congested, QB stopped in repair (EST-0104)
     - QB -125.6 before repair
     - QB -559.6
     - QB -59.2 (FF) before repair
     - QA congested, QB 0
     - not run
     - 55,986
     - 7,733.3
   * - R
     - c707179 on 1a1ddd3, clean checkout
     - filled GDS, whole sign-off (first repair round on the routed block stopped, DRT-1231)
     - +5.4 extracted (-12.1 at global route)
     - 0
     - -13.2 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 57,088
     - 7,850.3
   * - T
     - eb4fd6a flow with six loads a tap, from run R's placement
     - global routing (clock 368.2 ps latest, 68.6 ps skew in its estimate)
     - +2.7 at global route
     - 0
     - -24.5 (FF) at global route
     - 0
     - not run
     - 58,145
     - 7,978.0
   * - F2
     - eb4fd6a flow, from run R's tree repair
     - filled GDS, views, whole sign-off
     - +12.1 extracted (+3.4 at global route)
     - 0
     - -5.4 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 57,877
     - 7,948.7
   * - S
     - eb4fd6a on 1a1ddd3, clean checkout (release run)
     - filled GDS, views, whole sign-off (SIGNOFF OPEN recorded, --release FAIL on slack and electrical)
     - +12.1 extracted (+3.4 at global route)
     - 0
     - -5.4 (FF), 12 endpoints
     - 0
     - 0 router markers, 0 DRC
     - 57,877
     - 7,948.7
   * - W
     - 47f8fdc repair stage, on run S's routed block
     - repaired routed block, final database, views
     - +12.1 extracted
     - 0
     - +2.5 (FF)
     - 0
     - 0 router markers
     - 57,908
     - 7,951.7
   * - X
     - 47f8fdc on 1a1ddd3, clean checkout (release run)
     - filled GDS, views, whole sign-off (SIGNOFF PASS recorded and with --release; own clock check fails by 0.2 ps)
     - +12.1 extracted (+3.4 at global route)
     - 0
     - +2.5 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 57,908
     - 7,951.7
   * - Z1
     - clock gates cut above 128 registers, on run Y's placement
     - global route and its repair
     - +3.3 at global route
     - 0
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 57,186
     - 7,876.7
   * - Z2
     - as Z1, with the scan order stage (6822d71)
     - global route and its repair
     - +1.6 at global route
     - 0
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 57,078
     - 7,863.4
   * - Z4
     - 6ad569f on 1a1ddd3, clean checkout (release run)
     - filled GDS, views, whole sign-off (SIGNOFF PASS recorded and with --release; every own check passes)
     - +18.9 extracted (+1.6 at global route)
     - 0
     - +3.3 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 57,084
     - 7,863.9
   * - N1
     - SRAM leaves on the region tap, placement scan order
     - global route and repair
     - +4.0
     - 0
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 56,470
     - 7,801.4
   * - N2, N3
     - SRAM taps of their own (at the region's tap, halfway), scan order by leaf
     - global route and repair
     - +4.2, +2.6
     - 0
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 53,902, 53,340
     - 7,548.3, 7,481.6
   * - N5
     - 6c477b3 (SRAM taps beside the leaves, second global-route tuning)
     - global route and repair
     - +11.1
     - 0
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 53,197
     - 7,485.1
   * - N6
     - 6c477b3 to cedc761, the build of test N5
     - detailed routing; the repair on the routed block stopped on DRT-1231
     - +4.8 before that repair (extracted)
     - 0
     - +5.7 (FF, extracted)
     - 0
     - 0 router markers after detailed routing
     - 53,197
     - 7,485.1
   * - N7
     - 754605a on 1a1ddd3, fresh clone from an empty folder (release run)
     - filled GDS, views, whole sign-off (SIGNOFF PASS recorded and with --release; every own check passes)
     - +2.9 extracted (+4.0 at global route)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 53,276
     - 7,498.9
   * - D1
     - 0143786 on cb95888, fresh clone from an empty folder
     - filled GDS, views, whole sign-off (SIGNOFF FAIL on clocks, listed as open; make check-clock fails)
     - +0.02 extracted (-4.0 at global route)
     - 0
     - +7.9 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 53,517
     - 7,502.7
   * - D2
     - copy of D1's build, a tap relay in the repair on the routed block
     - repair on the routed block, stopped (DRT-1231 three times, then 126 router markers)
     - not reached
     - not reached
     - not reached
     - 0
     - 126 router markers
     - not reached
     - not reached
   * - D3
     - 84fb469 (relays before the far taps) on cb95888, D1's build copied up to placement
     - filled GDS, views, whole sign-off (SIGNOFF PASS; make check-clock fails on 80.7 ps skew at SS)
     - +23.3 extracted (-3.5 at global route)
     - 0
     - +4.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 53,592
     - 7,507.7
   * - G1
     - da8de75 (SRAM leaf swaps in the repair on the routed block) on cb95888, run D3's routed block
     - filled GDS, views, whole sign-off (SIGNOFF PASS with --record and --release; every own check passes)
     - +23.3 extracted
     - 0
     - +4.7 (FF)
     - 0
     - 0 router markers, 0 DRC
     - 53,592
     - 7,507.7
   * - G2
     - da8de75 on cb95888, fresh clone, empty build folder
     - repair on the routed block, stopped (169 router markers)
     - +10.0 at global route; +3.8 routed and extracted
     - 0
     - +3.6 (FF, routed and extracted)
     - 0
     - 169 router markers in the repair
     - 53,593 at global route
     - 7,507.7 at global route
   * - G3
     - da8de75 with an uncommitted last resort in the repair on the routed block, run G2's build
     - repair on the routed block, stopped (169 router markers after routing every data net again)
     - as run G2
     - 0
     - as run G2
     - 0
     - 169 router markers in the repair
     - as run G2
     - as run G2
   * - A6
     - cb95888, a64eeb9 (from an empty folder; views fa87f5c)
     - sign-off (SIGNOFF OPEN)
     - +2.2
     - 0
     - +3.6 (FF)
     - 0
     - 0
     - 53,593
     - 7,507.7
   * - K2
     - cb95888, 7f91010 on run A6's tuned tree (views 81d24b0)
     - sign-off (SIGNOFF PASS, not recorded)
     - +1.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 53,596
     - 7,508.1
   * - K3
     - cb95888, 81d24b0 (fresh clone, empty build folder)
     - sign-off (SIGNOFF PASS), release run
     - +1.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 53,596
     - 7,508.1
   * - LA2, LA3
     - 442e7d3 at ``LOOKAHEAD`` 2 and 3
     - placement
     - -80.4, -137.4
     - -29,615, -2,715
     - +12.1, +11.9 (ideal clocks)
     - not run
     - not run
     - 38,977, 47,614
     - 5,809.5, 6,664.4

Records:

- ``runs/placement.rst``: the first placements and the SEC-DED path (runs B, C, E)
- ``runs/trial_tree.rst``: the trial clock tree and the clock gates (runs C and E)
- ``runs/lookahead.rst``: the cell counts that set ``LOOKAHEAD``
- ``runs/clock_gates.rst``: registered clock-gate enables (run G)
- ``runs/routing.rst``: the first routed block, the clock tree on extracted wires, routing and the repairs after it (runs J and K)
- ``runs/signoff.rst``: the sign-off runs of releases 1.4 to 1.6 (runs G1, A6 and K3), the first whole signoff run on run K and its clean rebuild, and ``runs/signoff.csv``, the recorded figures of the last
- ``runs/closure.rst``: the array mapping, the trial power grid and the clock tree changes tried after run K (runs L, M and P)
- ``runs/release.rst``: the repairs moved before detailed routing, the repair round on the routed block, six loads a tap, a wider hold margin, the release run S, the repair rounds on the routed block taken up again, the release run X, the split clock gates and the scan order, the SRAM clock schedule and the scan order by leaf, the RTL repairs of release 1.4 (tests E, G, T, F, F2, H, run S, tests V1 to V6, run U, test W, runs X and Y, tests Z1 and Z2, runs Z3 and Z4, tests N1 to N5, runs N6 and N7, runs D1 and D3 and test D2, runs G1 and G2 and test G3), the repeatable flow of release 1.5 (tests A1 to A5 and A7 to A9, run A6), and the last electrical check at global routing of release 1.6 (test K1, runs K2 and K3)
