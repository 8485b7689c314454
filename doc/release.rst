TXL 1.1 release note
====================

TXL 1.0 is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

The figures are those of run X, the release run, as ``signoff run signoff/txl.toml`` and ``make checks`` report them. Release 1.1 closes the hold misses at FF and the slew misses of release 1.0 (run S) with a repair stage on the routed block. Sign-off passes, and one own check, the clock's latest register at SS, misses the block's limit by 0.2 ps.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - ``47f8fdc``. Run X is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of it with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on the same build (``runs/release.rst``). This note and the run records follow in the next commits.
   * - RTL commit
     - ``1a1ddd3``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF PASS`` in run X's own run with ``--record`` (29 passed), and ``SIGNOFF PASS`` in the ``--release`` run on the same build (30 passed) (``runs/signoff.rst``).
   * - Own checks (``make checks``)
     - 7 of 8 passed in run X: SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run. The clock check failed on the latest register at SS (350.2 ps against 350 ps).
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 57,908, with 7,951.7 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit
     - Run X
   * - Setup slack at SS, extracted
     - at least 0
     - +12.1 ps
   * - Hold slack at FF, extracted
     - at least 0
     - +2.5 ps (+10.0 ps at TT, +12.6 ps at SS)
   * - Clock insertion at SS, latest register
     - at most 350 ps
     - 350.2 ps (missed by 0.2 ps)
   * - Clock skew at SS
     - at most 80 ps
     - 78.0 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.05% and 2.08%
   * - Power at TT, workload
     - none
     - 52.5 mW, 36.2 mW of it in the SRAMs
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

Sign-off has no open item and ``signoff/pending`` is gone. The items below are open in the block's own checks and budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run X
     - Effect on the socket
   * - Clock insertion at SS (own check)
     - 350.2 ps latest against 350 ps
     - Your clock spine balances to the block's Liberty insertion delays, which include it. The design budgets of 330 ps latest and 55 ps skew at SS are missed as well.
   * - Hold margin at FF
     - +2.5 ps on the SRAM write data (``u_rsp_beat0`` ``wd_in[222]``)
     - None at the socket, since the path lies inside the block. It is the smallest hold margin of the block, after the 8 ps hold uncertainty.
   * - Scan order after the tree
     - not ordered again after the tree
     - None at the socket; long scan nets cost repair buffers inside the block.
