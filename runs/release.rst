Release runs
============

After run R, the repairs of the global-route step were reordered and completed, so that slew, setup and hold are repaired against the tree that the block keeps, before detailed routing. The changes were tried as tests on copies of run R's databases and then taken to the final run from a clean checkout. Figures are at SS for setup and at FF for hold unless marked, in the global-route estimate of the stage named.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Test
     - Start, threads
     - What changed
   * - E
     - run R's routed block, 6
     - The repair round on the routed block, with DRT-1231 pins read from the router's own messages
   * - G
     - run R's tree repair, 4
     - Slew and capacitance repaired at global routing; order of tuning and repairs; repairs in a session of their own
   * - T
     - run R's placement, 8
     - Test F's flow with the region taps limited to six loads instead of ten
   * - F
     - run R's tree repair, 8
     - Tuning, then slew, setup, hold and setup again in a session of their own
   * - F2
     - test F's tuned database, 8
     - Test F with a last hold repair
   * - H
     - test F's tuned database, 4
     - Test F2 with hold margins of 20 ps and a last slew repair
   * - S
     - clean checkout, 8
     - The release run of F2's flow
   * - V1
     - run S's routed block, 8
     - A repair round on the routed block that routes every signal net again
   * - V2
     - run S's routed block, 8
     - A repair round that routes only the changed nets, with the guides of every other net taken off
   * - V2b
     - test V2's database, 6
     - Routing again the nets of every cell near test V2's markers
   * - V5
     - run S's routed block, 6
     - Test V1 with the clock nets' wires kept
   * - V6
     - run S's routed block, 8
     - The committed round with the new cells padded by one site on each side before legalization
   * - V3, V4
     - run U's routed block, 8
     - Test V2's round with 10 passes a routing and a retry on the markers' nets (V3) and on their cells' nets (V4)
   * - U
     - clean checkout, 8
     - The two repair rounds on the routed block in the flow

Test E: the repair round on the routed block
--------------------------------------------

The round of ``eco.tcl`` was run on a copy of run R's routed block and its extraction. Its detailed routing stopped on DRT-1231 at the same pin as in run R (``u_response_queue.g_entry[6].header[8]`` SE). The stage now keeps the router's messages in a string while it runs, because the error carries only the message number and the log file is not flushed when it returns. It read the pin from the string, unrouted the five nets of its cell and routed again, which this time ran to its end. The repair reported +15.4 ps of setup at SS and +5.0 ps of hold at FF with its mixed parasitics (880 cells added or changed, 1,776 nets routed again), but the detailed router ended its 20 passes with 6,517 markers:

.. list-table::
   :header-rows: 1

   * - Marker
     - Count
   * - Short
     - 2,998
   * - Against a cell's LEF shapes
     - 2,357
   * - Corner spacing
     - 735
   * - Metal spacing
     - 344
   * - Cut short
     - 83

They lie all over the block, and 3,813 of them were already there at 30% of the first pass of the first attempt, so the retry did not cause them. Their cause was not found. The repair on the routed block stays out of the release flow, and the repairs moved before detailed routing (tests G to F2).

Test G: repairs at global routing, and their order
-------------------------------------------------

Run R repaired setup and hold at global routing, then tuned the tree against the global routes. The tuning moved the arrivals, and hold at FF read -30.1 ps after it (-13.2 ps extracted). No slew repair ran after the tree. Test G tried three orders on run R's tree-repair database:

1. Slew and capacitance repair (``repair_design`` with 20% margins: 112 slew misses, 169 buffers on 107 nets), setup repair (-29.3 to +0.4 ps), tuning, then a fresh ``estimate_parasitics -global_routing`` and the hold repair in the same session: ``repair_timing`` stopped on EST-0104 (inconsistent parasitics state), as in run QB.
2. The same, with the hold repair in a session of its own that routes the tuned database again: before the hold repair, setup read -48.1 ps and hold -63.8 ps at FF on 1,316 endpoints, so the tuning had undone the setup repair. Stopped there.
3. The tuning first, in the global-route stage, and every repair in a session of its own (stage ``grt_repair``): before repair -86.8 ps setup and -53.0 ps hold at FF. The setup repair reached +0.1 ps and the hold repair +5.7 ps on 1,658 endpoints, but after the hold repair's legalization and incremental routing the stage read -38.8 ps of setup (TNS -245.3 ps) and +1.3 ps of hold. The worst path, ``u_ingress.writeback_valid`` to ``u_packer.u_writeback_window.slot_busy[0]``, launched 63 ps late against its capture (349.7 against 286.3 ps) and ran through two wire buffers of the slew repair.

Tests F and F2 keep the third order and repair once more at its end.

Test T: six loads a tap
-----------------------

The latest registers of run R hang on one tap of the staging band (``clktap_r5``) that drives ten loaded branches from the top of its ladder. Test T limited a tap to six loads, from run R's placement with test F's flow. The tree stage read better with the placement estimate, but after tuning and repair the global-route estimate read worse than test F's, so the change was dropped:

.. list-table::
   :header-rows: 1

   * - Tree at SS (ps)
     - Mean
     - Latest
     - Skew
     - Port registers
   * - Run R, tree stage, placement estimate
     - 299.0
     - 344.0
     - 71.8
     - 25.8
   * - Test T, tree stage, placement estimate
     - 295.7
     - 338.0
     - 65.8
     - 22.5
   * - Test F, global-route estimate after repair
     - 314.5
     - 351.8
     - 67.2
     - 32.5
   * - Test T, global-route estimate after repair
     - 335.7
     - 368.2
     - 68.6
     - 31.4

Test T's last setup repair (four resizes) also took hold at FF from +10.0 to -24.5 ps on a write-back SRAM data input (``u_writeback_line.hold_data[44]`` to ``u_wb_beat0`` ``wd_in[44]``), because the setup repair does not guard hold. That is why test F2 ends with a hold repair.

Tests F and F2
--------------

Test F added a second setup repair without buffer removal after the hold repair, and a 10 ps margin on the first. Test F2 added a last hold repair, from test F's tuned database. Both ran at 8 threads, as ``make signoff`` does, so that a clean run of the same scripts repeats them. Test F was stopped in detailed routing to give test F2 the cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R
     - Test F
     - Test F2
   * - Global route, before repair (setup at SS, hold at FF, ps)
     - -125.6, -59.2 (before tuning)
     - -86.8, -53.0
     - as test F
   * - Global route, after repair (setup at SS, hold at FF, ps)
     - -12.1, -30.1
     - +3.4, +1.3
     - +3.4, +10.0
   * - Cells, global route
     - 57,088
     - 57,873
     - 57,877
   * - Detailed routing markers
     - 0
     - stopped
     - 0
   * - Extracted setup at SS, hold at FF (ps)
     - +5.4, -13.2 (61 endpoints)
     - not run
     - +12.1, -5.4 (12 endpoints)
   * - Slew misses at SS, TT, FF
     - 225, 59, 89
     - not run
     - 8, 1, 1

The worst remaining hold path runs from ``u_response_line.hold_beat`` through a ``BUFx6f`` with 62 loads into ``u_rsp_beat0`` ``wd_in[73]``, whose clock arrives 93 ps after the launching register's at FF. The worst slew is at the output of the hold buffer ``hold14692`` (0.410 ns at SS): a delay cell driving a long wire, inserted after the slew repair.

The test F2 tree, extracted (``scripts/check_clock_tree.tcl``, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
     - Port spread
     - Pin slew
   * - SS
     - 307.1
     - 272.3
     - 350.3
     - 78.0
     - 38.9
     - 58.6
   * - TT
     - 247.2
     - 215.6
     - 291.2
     - 75.6
     - 40.0
     - 50.6
   * - FF
     - 215.7
     - 184.2
     - 261.2
     - 77.0
     - 41.4
     - 50.5

The latest register at SS misses the 350 ps limit by 0.3 ps, and skew rose from run R's 73.3 to 78.0 ps. The tree is tuned against the global routes of the tuning stage, and the repair stage routes the block again and adds about 1,900 cells before detailed routing, so the tuned arrivals move. The clock-pin slew at TT fell from 55.1 to 50.6 ps. In the global-route estimate the worst clock pin was ``u_retry.read_data[198]``, on a leaf (``clkleaf_r7_241``, ``BUFx16f``) whose twelve registers spread over 37 x 68 um in the retry region: the leaves are grouped by region, not by distance.

Scan order
----------

The chains are still stitched at global placement and not ordered again after the tree. The long scan hops of run R were traced to three causes: the three longest (177.5, 160.5 and 154.4 um) run from the scan-in port buffers at the southeast corner to the first register of a chain, which starts wherever the serpentine split puts it; two (123.8 and 121.6 um) are the lockup latches where one chain runs into the APB corner and back; and the hops of about 55 um end on payload registers, which the repair stage moves beside their slot mux after the stitching. On run S's final database, measured from the cell that drives each scan input, 34 scan inputs lie more than 50 um away and one more than 100 um (126.6 um, from a wire buffer of placement repair), because the slew repair at global routing buffered the longest nets. Ordering the chains after the last register move, and starting each chain near its port, was not done.

Test H: a wider hold margin and a last slew repair
--------------------------------------------------

Test H ran after run S, from test F's tuned database at 4 threads, with test F2's repair stage changed in two places: both hold repairs at a 20 ps margin, and a last slew and capacitance repair (20% margins, delay cells barred again) after the last hold repair. Its figures are the flow's own final report (extracted, SS and FF), which gave the same slack as signoff for run S; signoff was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
     - Test H
   * - Global route after repair, setup at SS and hold at FF
     - +3.4 and +10.0 ps
     - +2.3 and -0.2 ps
   * - Cells at global route
     - 57,877
     - 60,582
   * - Detailed routing markers
     - 0
     - 0
   * - Setup at SS, hold at FF, extracted
     - +12.1 and -5.4 ps
     - +8.5 and -4.5 ps
   * - Slew misses at SS (flow's report)
     - 8 (worst 0.410 ns)
     - 5 (worst 0.340 ns, a scan input)

After the last slew repair the estimate read -0.2 ps of hold at FF, since that repair does not guard hold, and the 20 ps margin bought 0.9 ps of extracted hold for 2,705 more cells. The worst hold path moved to a scan path between payload registers (``u_packer.payload[4]`` to ``payload[171]``). A wider margin is not the remedy: the estimate's error on the hold paths into the SRAMs, and the repair on the routed block, are.

Run S: the release run
----------------------

Run S is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the release commit ``eb4fd6a`` with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on its build.

It repeated test F2 exactly: every stage report from the tree repair on equals run R's or test F2's, the committed views equal the built ones (``rebuilt`` passes), and every sign-off figure equals test F2's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run R
     - Run S
   * - Global route after repair, setup at SS and hold at FF
     - -12.1 and -30.1 ps
     - +3.4 and +10.0 ps
   * - Global routing overflow, detailed routing markers
     - 0 and 0
     - 0 and 0
   * - Setup at SS, extracted
     - +5.4 ps
     - +12.1 ps
   * - Hold at SS, TT and FF, extracted
     - -1.6, -5.2 and -13.2 ps
     - +12.6, +9.2 and -5.4 ps (12 endpoints at FF)
   * - Slew misses at SS, TT and FF
     - 225, 59 and 89 (worst 0.611 ns)
     - 8, 1 and 1 (worst 0.410 ns)
   * - Clock latest, skew at SS, extracted
     - 347.4 and 73.3 ps
     - 350.3 and 78.0 ps
   * - Clock-pin slew at TT
     - 55.1 ps
     - 50.6 ps
   * - Cells, cell area
     - 57,088 and 7,850.3 um2
     - 57,877 and 7,948.7 um2
   * - Utilization
     - 55.6%
     - 55.9%
   * - IR drop, VDD and VSS
     - 2.05% and 2.08%
     - 2.05% and 2.08%
   * - Power at TT, workload
     - 52.4 mW
     - 52.6 mW
   * - Sign-off, recording run
     - SIGNOFF OPEN (27 passed)
     - SIGNOFF OPEN (27 passed)
   * - Sign-off, ``--release``
     - SIGNOFF FAIL on slack and electrical
     - SIGNOFF FAIL on slack and electrical

Open after run S, with the attempts made on each:

- Hold at FF (-5.4 ps, 12 endpoints into the response-line SRAMs' write data): the repair rounds on the routed block (run R, stopped on DRT-1231; test E, 6,517 router markers), the hold repair before detailed routing after the tuning (test G, +1.3 ps in the estimate), the same with a last hold repair at a 10 ps margin (tests F2 and S, +10.0 ps in the estimate, -5.4 ps extracted), and at a 20 ps margin with a last slew repair (test H, -4.5 ps extracted, 2,705 more cells).
- Slew (8 pins at SS): repaired before detailed routing with a 20% margin; the worst pins are on delay cells that the hold repair puts after it.
- Clock insertion (350.3 ps at SS against the 350 ps limit) and the design budgets of 330 ps and 55 ps: tuning after the repairs (run R, 347.4 ps and 73.3 ps extracted), six loads a tap (test T, worse in the estimate), tuning before the repairs (run S, 350.3 ps and 78.0 ps). Three attempts, all missed.
- Scan order after the tree: not done (see Scan order).

Tests V1 to V6: repair rounds on the routed block
-------------------------------------------------

After run S the repair rounds on the routed block (``eco.tcl``, ``eco2.tcl``) were taken up again, because the hold misses of run S come from the global-route estimate's error on the SRAM write-data paths (+10.0 ps estimated, -5.4 ps extracted), which only extracted parasitics remove. Tests V1 and V2 ran the first round on copies of run S's routed block, with run S's extraction, at 8 threads. Both rounds repaired the same way: slew and capacitance with 20% margins (97 slew misses, 108 buffers on 90 nets, 10 resizes), setup with 15 ps (one resize), and hold with 10 ps (278 endpoints, 259 hold buffers), so 378 cells were added or changed. They differ in what is routed again.

Test V1 took every signal wire out and routed the whole block again, globally and in detail, with the settings of the routing stages. The router ended with no marker, but the clock nets took new routes:

.. list-table::
   :header-rows: 1

   * - Extracted (ps)
     - Run S
     - Test V1
     - Test V2
   * - Setup at SS
     - +12.1
     - -8.3 (1 endpoint, ``u_rsp_beat0`` ``wd_in[149]``)
     - +18.4
   * - Hold at SS
     - +12.6
     - -8.3
     - +18.5
   * - Hold at FF
     - -5.4 (12 endpoints)
     - -31.2 (40 endpoints or more)
     - -12.4 (3 endpoints)
   * - Slew, capacitance and fanout misses (flow's report)
     - 8 slew misses at SS
     - none
     - none
   * - Clock at SS: latest register, skew (``scripts/check_clock_tree.tcl`` on the round's database and extraction)
     - 350.3, 78.0
     - 360.7, 83.6
     - 349.5, 77.6
   * - Detailed routing markers
     - 0
     - 0
     - 188

In test V1 the worst hold path, ``u_packer.payload[92]`` to the scan input of ``payload[82]``, launched at 193.6 ps and was captured at 265.4 ps at FF: the two registers' clocks had moved 72 ps apart, against a path of 2.6 ps of wire. Routing the clock again undoes the tuning of the tree.

Test V2 kept every wire that the repair did not touch. It destroyed the wires of the 743 nets of new and changed cells, and took the guides off every other net, because the detailed router routes every net that has guides and the database keeps every net's guides from the global routing stage (test E routed all of them again over their own wires and ended with 6,517 markers). The clock kept its wires, and its latest register moved by 0.8 ps. Three scan inputs of payload registers missed hold at FF (``u_packer.payload[168]`` by 12.4 ps, ``payload[82]`` by 11.9 ps, ``payload[147]`` by 5.7 ps), and the next endpoint had +3.9 ps. On each, the slew repair had put the register's other loads behind a new buffer (``load_slew15640`` for ``payload[168]``), so that ``QN`` drives only the scan input and the buffer, and the hold repair read the path as met. The likely cause is that the driver's net kept the extracted parasitics of its old wires. A second round, from the first round's extraction, repairs such paths with the right parasitics, so the flow has two rounds.

Test V2's router reached 56 markers in its eighth pass, held there, and rose to 188 in passes 17 to 20. The markers lay beside new cells (hold and wire buffers next to existing cells), mostly shorts on M2 between a new net and an old one.

Test V2b routed again the nets of every cell within 1.5 um of test V2's 188 markers (3,265 nets) in a fresh session, and its router reported no marker. That result does not count: the router had 5,220 guides for 3,324 unrouted nets, because the global router writes guides only for nets without wires, and an incremental session only for the nets whose cells it saw change. Whether the router left the nets without guides unrouted was not checked, since the database was not saved; the final stage now stops on any signal net without wires.

Test V5 ran test V1's round on another copy of run S's routed block at 6 threads, with the clock nets' wires kept and their guides taken off, so that only the data nets were routed again, globally and in detail. The router ended its 20 passes with 2 markers (both minimum area). The clock kept its tuning, and the latest register even came earlier, but the data nets' new routes moved hold on the SRAM write-data paths by as much as the global-route estimate's error did:

.. list-table::
   :header-rows: 1

   * - Extracted (ps)
     - Run S
     - Test V5
   * - Setup at SS
     - +12.1
     - +0.2
   * - Hold at SS, FF
     - +12.6, -5.4 (12 endpoints)
     - +16.9, -16.1 (18 endpoints, worst ``u_rsp_beat0`` ``wd_in[242]``; the three payload scan inputs of test V2 among them)
   * - Slew misses (flow's report, both corners)
     - 8 at SS
     - 13 lines, worst 0.342 ns at ``_74822_`` ``A1``
   * - Clock at SS: mean, latest, skew
     - 307.1, 350.3, 78.0
     - 304.9, 345.0, 75.5
   * - Clock-pin slew at TT
     - 50.6
     - 56.5
   * - Detailed routing markers
     - 0
     - 2

A round that routes every data net again therefore gives up the extracted parasitics that its repair used, and a second round would do the same again. Of the ways tried, only test V2's keeps the repair's parasitics, and its router does not finish around the kept wires.

Tests V3 and V4 are the first two trials of the stage in run U's build, stopped in their first round. Both stopped each routing after 10 passes, which ended at the same 56 markers as test V2. Test V3 then routed again the 82 nets that the markers name, and ended at the same 56. Test V4 routed again the nets of every cell within 1.5 um of the markers (2,664 nets), but ended an incremental session to give them guides: its router had 4,909 guides for 2,723 unrouted nets and ended at the same 56 markers. The stage now routes the block globally anew before each further attempt, which writes guides for every net without wires, and the final stage stops on any signal net that has no wires.

Run U: the two rounds from a clean checkout
-------------------------------------------

Run U is ``make build/txl/route/5_2_route.spef NUM_CORES=8 ROUTE_CORES=8`` in a fresh clone of ``c87c2c8`` with an empty build folder, whose flow up to detailed routing is that of the release commit ``eb4fd6a``. Its routed database equals run S's byte for byte, and every stage report up to it equals run S's. The repair stage was then run in that build with the scripts of tests V3, V4 and, third, the stage as committed now, whose comments were corrected after the run (``make build/txl/route/5_4_eco.odb``, 8 threads). The third trial's first round repaired as test V2 did (378 cells added or changed, 743 nets routed again) and routed as follows:

.. list-table::
   :header-rows: 1

   * - Routing attempt
     - Nets routed
     - Guides
     - Markers after the last pass
   * - 1: the nets of new and changed cells
     - 802
     - 15,437
     - 56 (passes 8 to 10)
   * - 2: also the nets of every cell within 1.5 um of a marker
     - 2,723
     - 85,546
     - 96
   * - 3: within 3 um
     - 8,909
     - not read
     - 124 at its ninth pass, stopped there

With more nets routed again around them, the markers did not go away: the router settled at 56 to 124 markers each time, with the wires that it keeps around them. The round was stopped in its third attempt, and run U has no repaired database. The repair rounds stay outside the release flow, and run S stays the release run.

Test V6 ran the committed round on another copy of run S's routed block at 8 threads, with the 378 new and changed cells padded by one site on each side (``set_placement_padding``) before their legalization, so that each keeps a free site beside it. Its first routing went 6,001, 471, 301, 115, 96, 74, 74 and then 58 markers in passes 8 to 11 (50 shorts, 5 corner spacing, 3 end-of-line keep-out), against test V2's 56, so the padding did not remove them. It was stopped there.

Open after tests V1 to V6 and run U:

- The markers of the first routing lie beside new cells, mostly M2 shorts between a new net and an old one, with the old nets' wires held; padding the new cells (test V6) and routing again the nets of the cells around them (run U) did not clear them. Not tried: more passes for the later attempts, and routing again every net of a wider window around each new cell before the first routing.
- The hold misses at FF of run S (-5.4 ps) and its 8 slew misses at SS stay as they were, since the release flow still ends at detailed routing.

Test W: a narrow repair round
-----------------------------

Test W ran the present ``eco.tcl`` on a copy of run S's routed block with run U's extraction of it (equal to run S's block byte for byte), at 8 threads. The round now changes as little as it can: Vt swaps first, since they keep every wire, then ``repair_design`` without margins, a buffer halfway along each net still over the slew limit, and a hold repair with a margin of 3 ps. Setup is not repaired. The changes, from ``reports/5_3_eco_changes.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Cells
   * - LVT to SLVT for slew
     - ``hold14692``, ``place5808``, ``u_writeback_queue.g_entry[10].header[33]``, ``_90687_``
   * - SLVT to LVT for hold
     - ``_77030_``, ``_84530_``, ``_84414_``
   * - Resized by ``repair_design``
     - ``hold14692`` (``HB4xp67`` to ``BUFx2``)
   * - New cells
     - 6 wire buffers (``repair_design``), 1 buffer halfway along the net into ``_77277_`` pin B, 24 hold buffers

The swaps took six of the eight slew misses under the limit and hold at FF from -5.4 to -5.1 ps, with no wire changed. The six wire buffers of ``repair_design`` then took the worst hold at FF to -22.1 ps in the repair's view (``u_rsp_beat0`` ``wd_in[245]``), since a new net carries no parasitics until the next extraction, and the hold repair brought 25 endpoints to +3.2 ps with 24 buffers. The 32 new and resized cells touched 62 nets, which alone were routed again. The router went from 323 markers after its first pass to 33, 18, 1, 1 and 0. Extracted:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run S
     - Test W
   * - Setup at SS
     - +12.1 ps
     - +12.1 ps
   * - Hold at SS and FF (flow's extraction)
     - +12.6 and -5.4 ps
     - +12.6 and +2.5 ps
   * - Hold at TT and FF (views' extraction)
     - +9.2 and -5.4 ps
     - +10.0 and +2.2 ps
   * - Slew misses at SS, TT and FF
     - 8, 1 and 1
     - 0, 0 and 0
   * - Router markers
     - 0
     - 0
   * - Cells
     - 57,877
     - 57,908
   * - Clock latest and skew at SS (``make check-clock``)
     - 350.3 and 78.0 ps
     - 350.2 and 78.0 ps

The worst hold path at FF is now ``u_response_line.hold_data[222]`` into ``u_rsp_beat0`` ``wd_in[222]`` (+2.5 ps). The clock kept every wire, and its latest register moved by 0.1 ps. The round went into the release flow, and the final stage reads its database.

The guard that stops the stage on router markers was seen to fail once, on a copy of the stage run with ``-droute_end_iter 1``, whose router stopped at 33 markers after two passes. The DRT-1231 retry has not run since the stage took this form.

Clock latest at SS: sizing on the extracted block
-------------------------------------------------

Test W leaves the latest register at SS at 350.2 ps, 0.2 ps over the 350 ps limit of ``make check-clock``. The latest registers are ``u_response_line.staging_low``, on the leaves ``clkleaf_r5_493`` and ``clkleaf_r5_494`` (``BUFx10``) of the clock gate ``u_response_line.u_low_gate.u_icg`` (``ICGx8DC``, the largest gate of the kit), which drives 16 leaves over 46 um. Resizing cells on the extracted run S block, with its parasitics kept (an estimate, since a resize moves the pins), gave:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Latest register at SS
   * - None
     - 350.3 ps
   * - ``clkleaf_r5_493``, ``_494`` and ``_496`` to ``BUFx12f``
     - 351.1 to 351.7 ps
   * - ``clkleaf_r5_493`` to ``BUFx8``
     - 353.6 ps
   * - Five other leaves of the gate to ``BUFx8``
     - 0.2 ps earlier each
   * - The tap ``clktap_r5_19`` to ``BUFx24``
     - 356.3 ps

A larger leaf loads the gate more than it gains, and a larger tap loads the quadrant buffer. The sizes are at their best for this tree, so the 0.2 ps are left open.

The cause lies in the routed clock wires of this branch. On run X's final database, ``u_response_line.staging_low[165]`` reads 296.3 ps in the placement estimate that the tree stage builds and balances with (clock wires at M5's resistance), 351.6 ps in the global-route estimate after repair, and 350.2 ps extracted. ``u_retry.read_data[198]``, the latest register in the placement estimate, reads 325.8, 335.1 and 307.8 ps. The gate's net (``u_response_line.low_gated_clk``) runs 48.5 um on M4 and 17.7 um on M5, and its sixteen leaf nets run only on M2 and M3 (``clkleaf_r5_493``: 14.0 um of M2 and 7.7 um of M3), from the DEF of run X. The likely cause is that the tree assumes faster wires in the staging band than the router gives it: about 55 ps on this branch, between the placement estimate and the extraction. Holding the clock's leaf nets to M4 and above, or building the tree with the layers that the router takes, was not tried; either changes the tree and needs a full run. The attempts on this miss are the tree's tuning against the global routes (run S), splitting the gates with more than eleven leaves at the tree stage (no gain in the placement estimate), and this sizing.

Run X: the release run of 1.1
-----------------------------

Run X is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the release commit ``47f8fdc`` with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on its build. The commit adds the repair stage on the routed block of test W to the release flow and the views that test W built.

Every stage report up to detailed routing equals run S's, and the repair stage repeated test W exactly (the same 32 new and resized cells, 62 nets routed again, 323, 33, 18, 1, 1 and 0 router markers). The committed views equal the built ones (``rebuilt`` passes). Its recording sign-off ended in ``SIGNOFF PASS`` with 29 checks passed, and the ``--release`` run in ``SIGNOFF PASS`` with 30 (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run S
     - Run X
   * - Setup at SS, extracted
     - +12.1 ps
     - +12.1 ps
   * - Hold at SS, TT and FF, extracted
     - +12.6, +9.2 and -5.4 ps (12 endpoints at FF)
     - +12.6, +10.0 and +2.5 ps
   * - Slew misses at SS, TT and FF
     - 8, 1 and 1 (worst 0.410 ns)
     - 0, 0 and 0 (worst 0.315 ns)
   * - Clock latest, skew at SS, extracted
     - 350.3 and 78.0 ps
     - 350.2 and 78.0 ps
   * - Clock-pin slew at TT
     - 50.6 ps
     - 50.6 ps
   * - Static IR drop, VDD and VSS
     - 2.05% and 2.08%
     - 2.05% and 2.08%
   * - Power at TT, workload
     - 52.6 mW
     - 52.5 mW
   * - Cells, cell area
     - 57,877 and 7,948.7 um2
     - 57,908 and 7,951.7 um2
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Run time, flow to own checks
     - 1 hour 49 minutes
     - 1 hour 40 minutes

Only the own clock check failed, on the latest register at SS (350.2 ps against 350 ps). The scan chains are still not ordered again after the tree: the scan input of ``u_writeback_line.hold_address[1]``, which missed slew in run S, now meets it because its driver became SLVT, not because the hop is shorter.

Open after run X, with the attempts made on each:

- The latest register at SS, 350.2 ps against the 350 ps limit of ``make check-clock``: the tree's tuning against the global routes (runs R and S), six loads a tap (test T, worse at global route), splitting the clock gates with more than eleven leaves at the tree stage (no gain in the placement estimate), and sizing leaves and taps on the extracted block (above, every change later). The branch's clock wires run on M2 to M4, about 55 ps slower than the tree's placement estimate takes them. The tree's design budgets at SS (330 ps latest, 55 ps skew, judged at global route) are missed as well.
- The scan chains are not ordered again after the tree. Not tried.
- Hold at FF holds by +2.5 ps, after the 8 ps hold uncertainty, on the SRAM write data. The hold repair ended at +3.2 ps with the changed nets unextracted, and extraction took 0.7 ps of it.
- The DRT-1231 retry of the repair stage has not run since the stage took its present form.

Run Y: stamps by content, from another path
-------------------------------------------

Run Y is ``make views NUM_CORES=8 ROUTE_CORES=8`` in a fresh clone of ``acaee9e`` with an empty build folder, at another path than run X's checkout. That commit stamps the views by content like the stages, and names each stamped file inside the checkout by its path within it. Every database from detailed routing on, the final database and the committed LEF and Liberty equal run X's byte for byte. The GDS differs from run X's only in 984 bytes of its structures' dates. A second ``make views`` in the same checkout reran nothing (5 s), and neither did ``make views`` in a third clone at yet another path over run Y's build folder. Sign-off was not run on run Y.

Tests Z1 and Z2: split clock gates and scan order after the tree
----------------------------------------------------------------

The late branch of run X hangs on ``u_response_line.u_low_gate.u_icg``, an ``ICGx8DC`` with sixteen leaves over 46 um. Its registers arrive about 55 ps later on routed wires than in the placement estimate that the tree is built with, and the global-route tuning could not speed the branch up, because the gate was already the largest cell of its ladder. Splitting such gates was tried before only at the tree stage, where the placement estimate shows no late branch and so no gain. Tests Z1 and Z2 judge the split at global route instead.

Both tests start from run Y's placed database and run the stages from the clock tree to the repair with global-route parasitics. In test Z1 the tree stage cuts every gate group of more than 128 registers into compact halves at the median, with a clone for each, so no clone drives more than eight full leaves. Seven gates split: the two staging-band gates and the low and high gates of both line buffers into two clones each, and the two hold gates into four. Test Z2 adds the scan order stage after the tree (``doc/flow.rst``, Scan). Both ran stage by stage at 8 and 7 threads respectively.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At global route, after repair
     - Run Y
     - Test Z1
     - Test Z2
   * - Clock latest at SS, TT, FF
     - 351.8, 292.9, 263.4 ps
     - 340.4, 278.7, 249.0 ps
     - 337.0, 273.6, 242.5 ps
   * - Clock skew at SS
     - 67.2 ps
     - 58.1 ps
     - 61.8 ps
   * - Port registers from the mean at SS
     - 32.5 ps
     - 29.4 ps
     - 29.0 ps
   * - Setup at SS
     - +3.4 ps
     - +3.3 ps
     - +1.6 ps
   * - Hold at SS and FF
     - +14.3 and +10.0 ps
     - +24.6 and +10.0 ps
     - +27.0 and +10.0 ps
   * - Overflow
     - 0
     - 0
     - 0
   * - Wire length
     - 741,385 um
     - not read
     - 716,515 um
   * - Cells
     - 57,877
     - 57,186
     - 57,078

The clock figures are those of ``scripts/check_clock_tree.tcl`` on each ``5_1_global_route.odb`` with its SS parasitics. In test Z2 the former late gate is two clones of 82 registers each (``ICGx5`` and ``ICGx3`` after tuning), and the tuning has steps left on both. The scan order cut the length of the scan steps between units from 30,295 um to 10,780 um and the steps over 20 um from 174 to 6, which shortened the routed wire by 3.4%. The scan order stage was run once on a chain file with one flop taken out, and it stopped with ``u_core_regs.ack_timeout[15] ... is in no chain``. The reordered netlist of run Y's tree passed the scan shift simulation (``scripts/scan_shift_sim.py``, eight chains) and the chain checks of ``scripts/check_floorplan.py``.

Both changes were taken into the flow together in commit ``6822d71``.

Runs Z3 and Z4: the release run of 1.2
--------------------------------------

Run Z3 is ``make views NUM_CORES=8 ROUTE_CORES=8`` on commit ``6822d71`` in the checkout that held run Y's build, so the stages from the tree on ran again at 8 threads and the views were rebuilt. Its LEF and Liberty files were committed in the release commit ``6ad569f``. Run Z4 is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of ``6ad569f`` with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on its build. Every stage database of run Z4 from the tree on, its final netlist and database, its LEF and its Liberty files equal run Z3's byte for byte (the extracted SPEF differs only in its date line), so the committed views passed ``rebuilt``. Its recording sign-off ended in ``SIGNOFF PASS`` with 29 checks passed, its own checks all passed, and the ``--release`` run ended in ``SIGNOFF PASS`` with 30 (``runs/signoff.rst``).

The repair stage on the routed block made 3 Vt swaps to SLVT for slew, one resize and 6 new cells, and the router went 117, 14, 8 and 0 markers. Hold at FF after it is +3.3 ps on the write data of ``u_rsp_beat1`` (``wd_in[6]``), and hold at SS and TT is now smallest on a scan path (``u_snoop_queue.g_entry[2].header[56]`` to the ``SI`` of ``g_entry[1].header[56]``, +21.4 and +12.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run X
     - Run Z4
   * - Setup at SS, at global route after repair
     - +3.4 ps
     - +1.6 ps
   * - Setup at SS, extracted
     - +12.1 ps
     - +18.9 ps
   * - Hold at SS, TT and FF, extracted
     - +12.6, +10.0 and +2.5 ps
     - +21.4, +12.3 and +3.3 ps
   * - Slew misses, worst slew
     - 0 (worst 0.315 ns)
     - 0 (worst 0.310 ns)
   * - Clock latest and skew at SS, extracted
     - 350.2 and 78.0 ps
     - 331.4 and 63.3 ps
   * - Clock-pin slew at TT
     - 50.6 ps
     - 56.5 ps
   * - Static IR drop, VDD and VSS
     - 2.05% and 2.08%
     - 2.03% and 2.06%
   * - Power at TT, workload
     - 52.5 mW
     - 52.2 mW
   * - Cells, cell area
     - 57,908 and 7,951.7 um2
     - 57,084 and 7,863.9 um2
   * - Signal wire length (signoff ``record``)
     - 626,506 um
     - 603,498 um
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Run time, flow to own checks
     - 1 hour 40 minutes
     - 1 hour 31 minutes

The clock arrivals from ``scripts/check_clock_tree.tcl`` (``make clock-table``) after the tree, at global route after its repair and on the extracted block (ps; port spread is the furthest port register from the mean, pin slew the worst register clock pin):

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 12 12 12 14

   * - Point
     - Corner
     - Mean
     - Earliest
     - Latest
     - Skew
     - Port spread
     - Pin slew
   * - Tree
     - SS
     - 298.9
     - 272.0
     - 342.0
     - 70.0
     - 25.9
     - 63.3
   * - Tree
     - TT
     - 238.7
     - 215.9
     - 278.0
     - 62.1
     - 21.8
     - 59.6
   * - Tree
     - FF
     - 206.7
     - 185.7
     - 244.0
     - 58.3
     - 19.9
     - 58.8
   * - Global route
     - SS
     - 304.2
     - 275.2
     - 337.0
     - 61.8
     - 29.0
     - 77.4
   * - Global route
     - TT
     - 244.1
     - 217.8
     - 273.6
     - 55.8
     - 26.0
     - 75.0
   * - Global route
     - FF
     - 212.4
     - 186.3
     - 242.5
     - 56.2
     - 25.3
     - 75.1
   * - Extracted
     - SS
     - 298.5
     - 268.0
     - 331.4
     - 63.3
     - 30.4
     - 59.7
   * - Extracted
     - TT
     - 239.6
     - 213.0
     - 268.1
     - 55.1
     - 26.5
     - 56.5
   * - Extracted
     - FF
     - 208.5
     - 183.3
     - 237.3
     - 54.0
     - 25.2
     - 56.2

The tree meets its limits of 350 ps and 80 ps at every corner and passes ``make check-clock``. It still misses the design budgets at SS of 330 ps latest and 55 ps skew, at global route (337.0 and 61.8 ps) and extracted (331.4 and 63.3 ps), and the clock-pin slew budget of 55 ps at TT extracted (56.5 ps, limit 60 ps). The global-route pin slew of about 75 ps is on ``u_retry.read_data[198]`` and falls to 56.5 ps extracted. The latest registers are now the packer's response window (``u_packer.u_response_window.g_slot[2].header``), and the staging band no longer sets the latest arrival. The check leaves out the SRAM clock pins. Of those, ``u_wb_beat1`` arrives at 354.3 ps at SS (352.8 ps in run X), with its timing judged by signoff's ``slack``; it likely sets the 348.7 ps latest of the SS Liberty view.

The attempts on the design budgets are those listed for run X, and now the gate split. Each leaves the tree within its limits, and none brought the latest register at SS under 330 ps.

Two tests of checks written for the flow were corrected on run Z4's final database. ``make test-layout-checks`` had never seen its good clock case pass, because every earlier final database missed the insertion limit. On run Z4 it passed the check (9 of 9) but then failed itself, as it still expected six items and read an older summary line of the check. With both brought up to the check's present output, the test passes all 10 cases (the copy with a buffer chain at the clock root reads 429.0 ps and fails the check). ``make test-eco-procs`` is new: it feeds the repair stage's slew parser and DRT-1231 handler bad lines. It failed on the handler of ``6ad569f``, which stripped the escapes from a register's name and so could not find the cell that the router names, and it passes on the fix (commit ``00f7e69``). The repair stage of the fix, run at 4 threads on run Z3's routed block, wrote a database byte-equal to run Z4's, because the retry path was not taken. The whole retry, with its second global and detailed route, has still not run.

Release 1.3: the clock schedule and the scan order by leaf
----------------------------------------------------------

Counted with its six SRAM clock pins, release 1.2 misses the clock limits at SS. ``scripts/check_clock_tree.tcl`` now counts every ``clk`` sink, and on run Z4's final database it fails (commit ``2e0c86e``):

.. code-block:: text

   corner    sinks SRAMs  reg mean  earliest    latest reg latest     skew  port spread     pin slew
   slow       7810     6     298.5     268.0     354.3     331.4     86.2         30.4         59.7
   typical    7810     6     239.6     213.0     292.1     268.1     79.1         26.5         56.5
   fast       7810     6     208.5     183.3     259.5     237.3     76.2         25.2         56.2
     FAIL  slow latest sink 354.3 ps, limit 350 ps
     FAIL  slow skew over every sink 86.2 ps, limit 80 ps
   check_clock_tree: 7 passed, 2 failed

Each SRAM leaf hung on the branch buffer of its region, and the tuning read registers only, so the SRAM pins were never tuned. ``u_wb_beat1`` came last at 354.3 ps: its branch buffer drove only the two write-back leaves and took 49 ps, behind a tap of 53 ps. At global route the same tree read 358.4 ps latest and 83.2 ps skew over every sink. The block carries 5,213 hold cells, which ``make count-hold`` sorts by what each reaches: 2,785 scan inputs, 1,667 SRAM inputs past logic (818 of them into ``u_wb_beat1``) and 903 other data inputs. Both large groups come from the clock. The chains, ordered by placement alone, changed leaf at 5,297 of their steps, half of them to a later leaf, and every SRAM pin was clocked after the registers that write it, against the fakeram's 50 ps hold. ``make sram-paths`` on run Z4 gave each macro's hold need with the padding taken out, from which TXL specification, Clock schedule for hold, derives the targets.

Five tests judged the changes at global route, each from run Z4's placed database (byte-equal in this build) through the repair stage with global-route parasitics, at 8 threads. Test N4 (the SRAM leaves on the region tap as in N1, with the scan order by leaf) was stopped in its global-route tuning, whose estimate put the latest register at 362.6 ps.

.. list-table:: At global route after repair, SS unless marked
   :header-rows: 1
   :widths: 26 14 12 12 12 12 12

   * - Figure
     - Run Z4
     - Test N1
     - Test N2
     - Test N3
     - Test N5
     - Budget
   * - SRAM clock pin
     - on the branch
     - on the tap
     - own tap at the region's tap
     - own tap halfway to the quadrant
     - own tap beside the leaf
     - 
   * - Scan order
     - placement
     - placement
     - by leaf
     - by leaf
     - by leaf
     - 
   * - Global-route tuning rounds
     - 1
     - 1
     - 1
     - 1
     - 2
     - 
   * - Latest register
     - 337.0 ps
     - 334.9 ps
     - 352.3 ps
     - 351.6 ps
     - 333.4 ps
     - 330 ps
   * - Register skew
     - 61.8 ps
     - 58.4 ps
     - 77.7 ps
     - 74.5 ps
     - 49.6 ps
     - 55 ps
   * - Skew over every sink
     - 83.2 ps
     - 63.2 ps
     - 81.8 ps
     - 101.5 ps
     - 74.0 ps
     - 65 ps
   * - SRAM pins, earliest to latest
     - 289.4 to 358.4 ps
     - 271.7 to 288.7 ps
     - 270.5 to 292.9 ps
     - 250.1 to 266.7 ps
     - 259.4 to 272.3 ps
     - 
   * - SRAM pins from target (latest register - 60 ps)
     - 
     - -3.2 to +13.8 ps
     - -21.8 to +0.6 ps
     - -41.5 to -24.9 ps
     - -14.0 to -1.1 ps
     - within 5 ps
   * - Setup, hold at FF
     - +1.6, +10.0 ps
     - +4.0, +10.0 ps
     - +4.2, +10.0 ps
     - +2.6, +10.0 ps
     - +11.1, +10.0 ps
     - 
   * - Hold cells
     - 5,210
     - 4,652
     - 2,037
     - not counted
     - 1,341
     - 
   * - on scan inputs
     - 2,785
     - 2,742
     - 294
     - 
     - 279
     - 
   * - into SRAMs, past logic
     - 1,664
     - 1,061
     - 817
     - 
     - 148
     - 
   * - on other data inputs, past logic
     - 903
     - 930
     - 957
     - 
     - 930
     - 
   * - Cells
     - 57,078
     - 56,470
     - 53,902
     - 53,340
     - 53,197
     - 
   * - Wire length, global route
     - 716,515 um
     - 712,377 um
     - 731,337 um
     - not read
     - 728,809 um
     - 
   * - Overflow
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

The figures are those of ``scripts/check_clock_tree.tcl`` and ``make count-hold`` on each ``5_1_global_route.odb`` with its SS parasitics. A hold cell that reaches two kinds counts under both, so the kinds add up to a little more than the total.

Test N1, with each SRAM leaf hung straight on its region's tap, shows that one stage fewer than the registers brings the pins close to their targets, except the write-back pair (11.4 and 13.8 ps late). Their leaves lie at the north core edge, 67 and 78 um of wire from taps that also drive four and five clock gates. Tests N2 and N3 gave each SRAM a tap of its own, so two sizes could be tuned. In N2 the tap stood beside the region's first tap, which for the retry pair lies at the south end of the 84 um tall macros while their clock pins are at the north end, so the taps drove 102 and 115 um of wire. In N3 it stood halfway between the leaf and the quadrant buffer, and every SRAM tap ended on the smallest cell with the pins 25 to 42 ps early.

Tests N2 and N3 also lost the registers' latest arrival, each in another branch. In N2 the tuning itself left a leaf 65 um from its ``u_egress.g_entry[2]`` gate clone late on the largest buffer, while the gate's other leaves were on time, so a leaf at the top of its ladder now steps its branch driver up. In N3 the tuning left the latest register at 335.4 ps, but after the repair stage it read 351.6 ps, on the ``clktap_r9_2`` tap that the tuning had sized down to ``BUFx10`` because it read early. The repair stage routes the whole block again, and the tuning had read the stage's first global routes, into which its own resizes were routed only incrementally. In test N5 the first tuning ended with the register mean at 344.8 ps in its estimate, while routes built afresh gave 314.8 ps. The global-route stage therefore now routes the block again and tunes a second time (commit ``6c477b3``). The second tuning's latest register, 332.3 ps, came within 1.1 ps of the figure after the repair.

Test N5 is the flow of commit ``6c477b3``. Its registers meet the 55 ps skew budget at global route for the first time (49.6 ps) and read 333.4 ps latest, 3.6 ps better than run Z4 but still 3.4 ps over the 330 ps budget. The hold cells fell from 5,210 to 1,341, those on scan inputs from 2,785 to 279 and those into the SRAMs from 1,664 to 148. The SRAM pins miss their 5 ps window on the early side: their taps are on the smallest buffer (``BUFx2`` LVT) and their leaves cannot shrink below ``BUFx6f`` without more than 55 ps of slew on the pin, so ``u_retry_lo`` and ``u_rsp_beat1`` stay 14.0 and 13.4 ps early, and the skew over every sink reads 74.0 ps against the 65 ps budget and the 80 ps limit. Early is the safe side for hold, and the window stays open in this release.

The scan order by leaf left 788 leaf changes in the eight chains, 410 of them to an earlier leaf, against 5,297 before, and lengthened the scan steps from 10,780 um to 31,067 um, with the longest step 98.0 um. Keeping each leaf's flops together sets most of that length: the leaves average 14 flops with a median half-perimeter of 20 um, and the wire inside the leaves alone comes to about 26,000 um. The global-route wire grew by 1.7%. The stage was seen to stop on a chain file with one flop taken out and on an order that enters one leaf twice.
