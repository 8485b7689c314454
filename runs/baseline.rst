Designed tree baseline
======================

These runs put the revised floorplan, synthesis, grid and clock tree into the flow together, judged each at global routing, and ended in run R, the clean ``make signoff`` of the release flow. Figures are at SS unless marked. Runs Q0 to QB ran stage by stage in one build at 8 threads, or 6 to 7 threads for two side by side.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Run
     - RTL, flow
     - What changed
   * - Q0
     - c9d90a1, first baseline
     - Fixed outline, arrays mapped at the RTL read, grid with the 2.025 um SRAM halo and 0.544 um M7 straps, designed tree with a root driving four quadrant buffers, tuned on the placement estimate
   * - Q1
     - 1a1ddd3 (window one place deeper)
     - H distribution (root, two half buffers, four quadrant buffers), payload registers beside their mux, SRAM-grid M5 every 1.35 um
   * - QA
     - 1a1ddd3
     - Q1 without the payload move
   * - QB
     - 1a1ddd3
     - Q1 with the global router's layers derated by 0.20 instead of 0.25
   * - R
     - 7c4a6b6, clean checkout
     - QB with the clock tuning against the global routes moved after the repair

Q0: the placement estimate misread the root net
-----------------------------------------------

The tree stage read 311.8 ps latest, 54.5 ps skew and 31.6 ps for the port registers at SS with the placement estimate. Global routing ended with no overflow, but its estimate put the tree at 331.6 ps mean, 395.2 ps latest and 113.2 ps skew. The root drove four quadrant buffers over arms of about 90 um:

::

  clkroot8238/Y (BUFx24_ASAP7_75t_SL)    61.4 fF   slew  23.8   126.1 ps
  clkquad_28234/A                                   slew 203.9   193.8 ps   (67.7 ps of wire)
  clkquad_28234/Y (BUFx16f_ASAP7_75t_SL) 53.0 fF   slew  54.0   236.4 ps

The placement estimate had given that wire about 25 ps. Setup was -42.8 ps before the global-route repair and -165.8 ps after it, with hold at FF at -74.6 ps. The distribution became an H with no net longer than about 60 um, and the tuning was given a second pass against the global-route estimate.

Q1: congestion in the staging band
----------------------------------

With the RTL that deepens each window by one place (``LOOKAHEAD`` + 1, commit 1a1ddd3), the H distribution, the payload move and the denser SRAM-grid M5, placement met setup (+3.1 ps) and the tree repair left +4.3 ps. The tree stage read 299.0 ps mean, 344.0 ps latest and 71.8 ps skew on the placement estimate. Global routing ran all 30 congestion iterations in 20 minutes and left overflow on horizontal layers, all in one column of gcells at x 116 um across the band:

::

  M2   ...  1 /  0 /  6
  M4   ...  1 /  0 / 23
  M6   ...  1 /  0 /  9
  Total     3 /  0 / 38
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%

Nets that detoured round the column gave -504.9 ps of setup before repair (a ``BUFx2`` driving 72.2 fF at 339 ps of slew). The stage was stopped.

QA and QB: the derating, not the payload move
---------------------------------------------

The payload move adds about 70 nets to the 1,381 whose pins span x 116 um inside the band (1,451 with it), so QA left it out. QA still ran past 15 of its 30 congestion iterations at 0.25 and was stopped. QB kept the move and derated every layer by 0.20. It routed with no overflow in 1 minute 58 seconds, read -125.6 ps of setup before repair, and tuned the tree against the global routes (mean 316.7 ps before, 325.8 ps after, 307 cells resized back up for slew). Its repair then stopped on EST-0104 (inconsistent parasitics state), in a second try too with the tuning inside the repair's incremental session, so run R tunes after the repair.

Run R: the release flow from a clean checkout
---------------------------------------------

``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` started at 18:06 in a fresh clone of commit 7c4a6b6 with an empty build. Two stages failed in their own test runs while it ran, and each fix was committed and pulled into the clone before the make reached that stage: the global-route stage of f4875f6 legalizes the tuned clock cells free (held in place, resized cells overlapped each other, DPL-0033), and c707179 takes the final database from detailed routing, after the first repair round stopped on DRT-1231. The make was then started again in the same build, where every stage up to detailed routing was reused because its inputs had not changed. Every stage of run R therefore ran once, with the scripts of c707179.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS
     - After the tree (placement estimate)
     - After global routing (its estimate)
     - Extracted (final)
   * - Setup WNS after the stage's repair
     - +4.3 ps
     - -12.1 ps (TNS -20.2 ps)
     - +5.4 ps
   * - Hold WNS at FF
     - +8.8 ps
     - -30.1 ps
     - -13.2 ps
   * - Overflow, router markers
     - 
     - 0
     - 0

The clock arrivals from ``scripts/check_clock_tree.tcl`` at the three points (ps; port spread is the furthest port register from the mean, pin slew the worst register clock pin):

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
     - 299.0
     - 272.2
     - 344.0
     - 71.8
     - 25.8
     - 63.4
   * - Tree
     - TT
     - 238.6
     - 216.0
     - 279.4
     - 63.4
     - 21.6
     - 59.7
   * - Tree
     - FF
     - 206.5
     - 185.8
     - 245.1
     - 59.3
     - 19.7
     - 58.8
   * - Global route
     - SS
     - 329.9
     - 292.3
     - 381.1
     - 88.8
     - 37.1
     - 66.6
   * - Global route
     - TT
     - 267.2
     - 232.7
     - 313.2
     - 80.5
     - 40.1
     - 63.6
   * - Global route
     - FF
     - 233.9
     - 200.5
     - 279.2
     - 78.8
     - 43.1
     - 63.4
   * - Extracted
     - SS
     - 307.6
     - 274.2
     - 347.4
     - 73.3
     - 33.2
     - 58.8
   * - Extracted
     - TT
     - 247.1
     - 217.2
     - 288.6
     - 71.4
     - 34.8
     - 55.1
   * - Extracted
     - FF
     - 215.2
     - 186.6
     - 259.0
     - 72.4
     - 36.9
     - 54.8

The global-route figures are those before the stage's own tuning, which ran after its repair; the extracted figures include it. Extracted, the tree meets the limits of 350 ps and 80 ps at every corner, and signoff's ``clocks`` passes (port registers within 47 ps, clock-pin slew 55.1 ps at TT against 60 ps). It misses its own design budgets of 330 ps latest and 55 ps skew at SS. The latest registers hang on one tap in the staging band (``clktap_r5``, 353 registers at 361.6 ps mean in the global-route estimate) that already had the largest buffer of the ladder and drove ten loaded branches, among them the 164-register response-line gate as an ``ICGx8DC``. The earliest are the retry and egress regions in the east (about 311 ps mean). A tap limit below ten loads, or a larger top step for taps, is the next change. The SRAM clock pins are not in these figures; signoff's ``clocks`` and ``slack`` time them.

Sign-off on run R's build
-------------------------

::

  SIGNOFF FAIL txl (not signed off): 23 passed; failed: rtl, ir, clocks, rebuilt; open: slack, electrical

``rtl``, ``ir`` and ``clocks`` failed only because nothing failed under their pending rows any more: the RTL comparison pairs every register of the final netlist, the static drop is 2.05% on VDD and 2.08% on VSS, and the clock-pin slew is 55.1 ps at TT. ``rebuilt`` failed because the committed views were still those of run K. Setup is met at every corner (+5.4 ps at SS). Hold misses by 13.2 ps at FF on 61 endpoints (the worst at an SRAM write-data input of ``u_wb_beat0``), and slew exceeds 0.32 ns on 225 pins at SS (worst 0.611 ns at ``place6564/A``). Both are what the repair rounds on the routed block fixed in run K, and they are out of this flow (below). Commit 6defaf8 brings the views and the pending list up to run R, and the sign-off run of that commit on the same build is in ``runs/signoff.rst``.

The own checks of ``make signoff`` passed for the clock tree, SLVT (5.4%), straps (24.2% and 28.1%), utilization (55.6%), GDS layers and the LEF pins. ``check-scan`` and ``check-four-state`` could not run, because the project's cell models lacked the ``DC`` clock gates that the tree sizes to (``ICGx6p67DC``, ``ICGx8DC``). With the models added in 6defaf8, both pass on run R's netlist: all eight chains shift (988 or 989 flops each), and every control output is known after reset.

Repair on the routed block
--------------------------

The first repair round of run R repaired setup, hold and slew and then stopped in detailed routing:

::

  [ERROR DRT-1231] Pin u_response_queue.g_entry\[6\].header\[8\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 103 detailed routing failed: DRT-1231

The round's retry reads the pins from its own log, but the log did not yet hold the line when the retry read it, so it found none and stopped. The cause is a new or moved cell beside an untouched scan-enable pin. The retry now unroutes every signal net when the log names no pin, and routes the block again from its global routes. A test of that round on a copy of run R's routed database engaged the fallback (57,806 nets unrouted), and the kernel then stopped it for want of memory (12.4 GB resident) while two sign-off runs shared the machine. It gave no result, so the repair rounds stay out of the release flow and the hold and slew misses stay open.

Scan order
----------

The chains are stitched at global placement and not ordered again after the tree. On run R's repaired tree database, 44 scan inputs lie more than 50 um from their driver and 6 more than 100 um (longest 177.8 um, ``u_writeback_line.hold_data[26]``). The causes of the long hops were traced after run R (``runs/release.rst``, Scan order). Whether any of them is among the 225 slew misses was not checked. Ordering the chains after the tree was not done, and the scan-order item stays open.
