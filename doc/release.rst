TXL 1.2 release note
====================

TXL is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

The figures are those of run Z4, the release run, as ``signoff run signoff/txl.toml`` and ``make checks`` report them. Release 1.2 closes the clock insertion limit that release 1.1 (run X) missed at SS by 0.2 ps: clock gates with more than 128 registers are now cut in two, and the scan chains are ordered after the tree. Sign-off passes and every own check passes.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - ``6ad569f``. Run Z4 is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of it with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on the same build (``runs/release.rst``). This note and the run records follow in the next commits.
   * - RTL commit
     - ``1a1ddd3``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF PASS`` in run Z4's own run with ``--record`` (29 passed), and ``SIGNOFF PASS`` in the ``--release`` run on the same build (30 passed) (``runs/signoff.rst``).
   * - Own checks (``make checks``)
     - 8 of 8 passed in run Z4: clock insertion and skew at every corner, SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run.
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 57,084, with 7,863.9 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit
     - Run Z4
   * - Setup slack at SS, extracted
     - at least 0
     - +18.9 ps
   * - Hold slack at FF, extracted
     - at least 0
     - +3.3 ps (+12.3 ps at TT, +21.4 ps at SS)
   * - Clock insertion at SS, latest register
     - at most 350 ps
     - 331.4 ps
   * - Clock skew at SS
     - at most 80 ps
     - 63.3 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.03% and 2.06%
   * - Power at TT, workload
     - none
     - 52.2 mW, 36.2 mW of it in the SRAMs
   * - DRC and LVS
     - clean
     - 0 DRC violations, LVS clean
   * - Flit rate, slot fill and header latency
     - 1.0, at least 2.7, at most 7 cycles
     - 1.0, 2.99 and 5 cycles

Views
-----

You build the views from the release commit with::

    make gds
    make views

``make views`` writes them into ``build/txl/views`` in about three minutes after the final database and GDS exist. The LEF and the Liberty files are also committed in ``views/``, and the ``rebuilt`` check of ``signoff/txl.toml`` holds them equal to the ones just built. TXL integration notes say how to use them.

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

Sign-off has no open item and ``signoff/pending`` is gone, and every own check passes. The items below are the design budgets that the block misses while it meets its limits, and its smallest margin.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run Z4
     - Effect on the socket
   * - Clock tree design budgets at SS (330 ps latest, 55 ps skew, judged at global route)
     - 337.0 ps and 61.8 ps at global route, 331.4 ps and 63.3 ps extracted
     - None beyond the insertion that the Liberty views state. The limits of 350 ps and 80 ps are met at every corner.
   * - Clock-pin slew budget at TT (55 ps)
     - 56.5 ps extracted, limit 60 ps
     - None at the socket.
   * - Hold margin at FF
     - +3.3 ps on the SRAM write data (``u_rsp_beat1`` ``wd_in[6]``)
     - None at the socket, since the path lies inside the block. It is the smallest hold margin of the block, after the 8 ps hold uncertainty.
