First routed block
==================

Run J routed the block for the first time. Run K took the freeze candidate (commit ``c9d90a1``) from synthesis to a filled GDS and ran the whole sign-off on it. Both ran ``make`` with 8 threads. Figures are at SS for setup and FF for hold unless marked.

Run J: no path to the mirrored macro
------------------------------------

Global routing left 18 overflows, and with global-route parasitics the setup WNS fell from +2.7 ps after the tree repair to -135.7 ps (TNS -13,221 ps). Hold fell to -70.7 ps. No repair ran after global routing. Detailed routing stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net ... in worker of routeBox ...

on five pins of ``u_wb_beat1``. The write-back and retry macros sat on whole rows, but their M4 pins fell between M4 tracks (pitch 0.048 um). Every macro origin now lies on a 2.16 um grid in y, which is both whole rows and whole M4 tracks. ``scripts/check_floorplan.py`` fails when a macro signal pin is off its track. On the floorplan of run J it reports::

    FAIL  u_wb_beat0 signal pins on M4 tracks (520 off, first rd_out[0])
    FAIL  u_wb_beat1 signal pins on M4 tracks (520 off, first rd_out[0])
    FAIL  u_retry_lo signal pins on M4 tracks (266 off, first rd_out[0])
    FAIL  u_retry_hi signal pins on M4 tracks (266 off, first rd_out[0])

Run K: clock tree
-----------------

The tree with LVT buffers put the latest register at 382.3 ps. SLVT buffers gave 339.3 ps with the placement estimate, and the tree stage keeps them. With extracted wires the same tree reads 371.1 ps latest, 320.7 ps mean and 86 ps of skew at SS. The latest registers are behind the clock gates of the snoop window and the response queue. Their gates hang on leaf buffers below two padding buffers (``delaybuf_13_clk``, ``delaybuf_12_clk``) that the tree builder added.

Two repairs on the routed block were tried and dropped:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Change on the routed block, extracted at SS
     - Latest
     - Mean
     - Hold at FF
   * - None
     - 371.1 ps
     - 320.7 ps
     - -16.5 ps
   * - 14 late gates moved to the net above their leaf buffer
     - 362.1 ps
     - 320.9 ps
     - -36.5 ps
   * - Five new buffers at the centres of the late gates, fed from above one padding buffer
     - 362.7 ps
     - 325.2 ps
     - -55.5 ps

In the first, twelve gates landed on the output of ``delaybuf_12_clk``, whose net then ran 67 ps to the far gates. In the second, the new loads on ``delaynet_13_clk`` made the gates of the response window, which had been on time, 15 ps later. Neither meets 350 ps, and both cost hold. The insertion stays open, and the tree needs a trunk with balanced gated branches, as the clock plan foresees.

Run K: routing
--------------

The tree builder's non-default rules on the clock nets stopped the incremental routing of the repair with ``GRT-0183`` (heap underflow) on a gated clock root, so global routing takes them off. Without them the first global route also timed better (setup -71.1 against -109.4 ps, hold -18.6 against -61.2 ps, before repair).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Global routing, then repair
     - Setup
     - Hold
     - Result
   * - With non-default rules, ``repair_design`` and timing repair
     - -109.4 ps, then -118.1 ps
     - -61.2 ps
     - stopped (GRT-0183)
   * - Without them, ``repair_design`` and timing repair
     - -71.1 ps, then -108.5 ps after ``repair_design``
     - -18.6 ps
     - dropped
   * - Without them, timing repair only
     - -71.1 ps, then -29.0 ps
     - -22.3 ps
     - kept

Overflow was 0 after 21 of 30 congestion iterations. ``make report-cut`` counts the crossing of the line staging band::

    M2  tracks  3578  free  1005  crossing wires  1133  use of free tracks 112.7%
    M4  tracks  2875  free   925  crossing wires   746  use of free tracks  80.6%
    M6  tracks  2156  free  1676  crossing wires   893  use of free tracks  53.3%
    all layers: 2772 crossing wires on 3606 free tracks, 76.9%

A guide counts as one wire at gcell width, so the M2 figure overstates the wires that run on it. The router placed them without overflow. Detailed routing converged to 0 markers in its 7th pass, 31 minutes at 8 threads. Extracted, the routed block read -6.3 ps of setup at SS and -16.5 ps of hold at FF.

Run K: repair on the routed block
---------------------------------

Each repair round reads the extracted block, repairs it, and routes the changed nets again. The final stage then fills the rows and extracts the block once more. The table gives that last extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Repair on the routed block
     - Setup at SS
     - Hold at FF
     - Slew misses
     - Cap misses
   * - None (extracted routed block)
     - -6.3 ps
     - -16.5 ps
     - not counted
     - not counted
   * - One round, no margins, delay cells free
     - -13.7 ps
     - +2.3 ps
     - 148
     - 9
   * - One round, 30% slew and capacitance margins, delay cells free
     - -169.2 ps
     - -13.8 ps
     - 525
     -
   * - One round with margins, delay cells for hold only
     - -22.7 ps
     - -16.2 ps
     - 20
     -
   * - Two rounds with margins, delay cells for hold only (kept)
     - -20.0 ps
     - +3.2 ps
     - 9
     -

With the delay cells free, ``repair_design`` took ``HB1xp67`` as a wire buffer::

    wire14723/Y (HB1xp67_ASAP7_75t_L)   19.5 fF  364.2 ps slew
    wire14722/Y (HB1xp67_ASAP7_75t_L)   31.3 fF  606.2 ps slew

Each round judges the nets that it changes by estimate, and after routing the result always reads worse than the round's own report (+16.0 ps of setup at SS in the second round's report, -20.0 ps once extracted). The last misses are slot-mux paths into ``u_packer.payload``, where one ``OAI21x1`` drives a 15.8 fF wire to the payload register::

    _48742_/Y (OAI21x1_ASAP7_75t_SL)   15.8 fF  199.7 ps slew  171.5 ps
    u_packer.payload[157]$_DFF_P_/D                             -20.0 ps slack
