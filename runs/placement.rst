Placement at the real clock
===========================

Run B placed the first full RTL (synthesis 52,966 cells, 7,604 flops) on the designed floorplan. After timing repair and detailed placement the worst setup slack at SS was -103.0 ps over 38 endpoints. The worst path ran from the retry read data through both SEC-DED syndrome trees into the replay and time-out control, about 30 levels::

    u_retry.read_data[211] -> syndrome XOR trees -> u_retry.timer[*], read_pointer, sent_pointer, timer_expired

The decode result steered the timer in the same cycle. The RTL was changed to register the decode result before it reaches the timer and the replay control. Run C, on that RTL, reached -8.9 ps (TNS -35.0 ps) after placement.

Run E used the RTL of commit 442e7d3 and the floorplan aligned with the specification (core 221.616 x 138.510 um, 513 rows, 51.9% utilization, M6 and M7 straps at a 3.456 um pitch). Run F rebuilt it from an empty ``build/txl`` and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
     - Run E
   * - Setup WNS at SS, placed (ps)
     - -103.0
     - -8.9
     - -13.3
   * - Setup TNS at SS, placed (ps)
     - -2,993
     - -35.0
     - -26.7
   * - Setup WNS at FF, placed (ps)
     - +158.7
     - +165.1
     - +196.8
   * - Placed cells
     - 52,721
     - 53,785
     - 50,068
   * - SLVT share
     - 3.7%
     - 3.5%
     - 4.5%

The worst placed path of run E is ``u_retry.ack_seq[0]`` to ``u_retry.read_pointer[7]``, 24 stages already in SLVT. It meets the placement target of -47 ps. Hold was judged with ideal clocks only, and IR drop and congestion were not run.
