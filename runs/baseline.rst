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
