TXL 1.3 release note
====================

TXL is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

The figures are those of run N7, the release run, as ``signoff run signoff/txl.toml`` and ``make checks`` report them. Release 1.2 met the clock limits only while its check left out the six SRAM clock pins: counted with them, its tree read 354.3 ps latest and 86.2 ps skew over every ``clk`` sink at SS, against 350 ps and 80 ps. Release 1.3 counts every sink, schedules the SRAM clock pins ahead of the registers that write them, and orders the scan chains by clock leaf. Its hold buffers fell from 5,213 to 1,341. Sign-off passes and every own check passes.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - ``754605a``. Run N7 is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone built from an empty folder, whose stages ran the scripts of the release commit, followed by ``signoff run signoff/txl.toml --release`` on the same build (``runs/release.rst`` gives the commits that the clone passed through). This note and the run records follow in the next commits.
   * - RTL commit
     - ``1a1ddd3``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF PASS`` with ``--record`` (29 passed), and ``SIGNOFF PASS`` with ``--release`` on the same build (30 passed) (``runs/signoff.rst``).
   * - Own checks (``make checks``)
     - 8 of 8 passed in run N7: clock insertion and skew over every ``clk`` sink at every corner, SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run.
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 53,276, with 7,498.9 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or target
     - Run Z4 (1.2)
     - Run N7 (1.3)
   * - Latest ``clk`` sink, SRAM pins included
     - at most 350 ps, 5 ps to spare
     - 354.3 ps at SS
     - 316.4 ps at SS
   * - Skew over every ``clk`` sink
     - at most 80 ps, 5 ps to spare
     - 86.2 ps at SS, 79.1 ps at TT
     - 68.0 ps at SS, 64.1 ps at TT, 63.3 ps at FF
   * - Registers alone, latest and skew at SS
     - budgets 330 ps and 55 ps
     - 331.4 and 63.3 ps
     - 316.4 and 45.9 ps
   * - Hold buffers
     - at most 2,600
     - 5,213
     - 1,341
   * - Routed cells, cell area
     - below run Z4's
     - 57,084, 7,863.9 um2
     - 53,276, 7,498.9 um2
   * - Power at TT, workload
     - below run Z4's
     - 52.19 mW
     - 52.12 mW (36.15 mW in the SRAMs)
   * - Hold slack at FF, extracted
     - at least run Z4's
     - +3.3 ps
     - +5.0 ps (+10.6 ps at TT, +13.0 ps at SS)
   * - Setup slack at SS, extracted
     - at least 0
     - +18.9 ps
     - +2.9 ps
   * - Clock-pin slew at TT
     - at most 60 ps (budget 55 ps)
     - 56.5 ps
     - 48.7 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.03% and 2.06%
     - 2.06% and 2.10%
   * - Signal wire length
     - none
     - 603,498 um
     - 619,706 um
   * - DRC and LVS
     - clean
     - 0 and clean
     - 0 and clean
   * - Flit rate, slot fill and header latency
     - 1.0, at least 2.7, at most 7 cycles
     - 1.0, 2.99, 5 cycles
     - 1.0, 2.99, 5 cycles

Views
-----

You build the views from the release commit with::

    make gds
    make views

``make views`` writes them into ``build/txl/views`` in about three minutes after the final database and GDS exist. The LEF and the Liberty files are also committed in ``views/``, and the ``rebuilt`` check of ``signoff/txl.toml`` holds them equal to the ones just built. TXL integration notes say how to use them. The Liberty clock insertion now counts the SRAM clock pins, as the block's own clock check does.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - File
     - Committed
     - Contents
   * - ``txl.lef``
     - yes
     - Abstract with pins, M7 supply pins and obstructions on M1 to M7
   * - ``txl_ss.lib``, ``txl_tt.lib``, ``txl_ff.lib``
     - yes
     - Timing model of mode ``func`` at each corner, with the clock pins' insertion delay
   * - ``txl.v``, ``txl_pg.v``
     - no
     - Final netlist without and with supply pins
   * - ``txl_ss.spef``, ``txl_tt.spef``, ``txl_ff.spef``
     - no
     - Extracted parasitics
   * - ``txl_func.sdc``, ``txl_shift.sdc``
     - no
     - Constraints of each mode as the block is timed
   * - ``txl.gds``
     - no
     - Filled layout

Open items
----------

Sign-off has no open item and ``signoff/pending`` is absent, and every own check passes. The items below are design budgets that the block misses while it meets its limits, and its smallest margins.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run N7
     - Effect on the socket
   * - SRAM clock pins within 5 ps of their targets at global route
     - 1.1 to 14.0 ps early (``u_retry_lo`` and ``u_rsp_beat1`` farthest); the SRAM taps are on the smallest buffer
     - None. Early is the safe side for hold into the macros. Four attempts are recorded in ``runs/release.rst``.
   * - Skew over every sink at global route (budget 65 ps at SS)
     - 74.0 ps at global route, 68.0 ps extracted
     - None beyond the insertion that the Liberty views state. The limit of 80 ps holds with 12 ps to spare.
   * - Latest register at global route (budget 330 ps at SS)
     - 333.4 ps (337.0 ps in run Z4), 316.4 ps extracted
     - None.
   * - Setup margin at SS
     - +2.9 ps (``u_packer.response_pops[1]`` to ``u_response_queue.refill_flag[1]``)
     - None at the socket, since the path lies inside the block.
   * - Hold margin at FF
     - +5.0 ps on a scan path (``u_response_queue.g_entry[8].header[40]`` to the ``SI`` of ``g_entry[6].header[40]``)
     - None at the socket. It is the smallest hold margin of the block, after the 8 ps hold uncertainty.
