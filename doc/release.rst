TXL 1.0 release note
====================

TXL 1.0 is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

The figures are those of run S, the release run, as ``signoff run signoff/txl.toml`` and ``make checks`` report them. The block is not signed off, because hold at FF and slew are still open.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - ``eb4fd6a``. Run S is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of it with an empty build folder, followed by ``signoff run signoff/txl.toml --release`` on the same build (``runs/release.rst``). This note and the run records follow in the next commit.
   * - RTL commit
     - ``1a1ddd3``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF OPEN`` in run S's own run with ``--record`` (27 passed, open slack and electrical; ``record`` is not judged in a recording run), and ``SIGNOFF FAIL`` in the ``--release`` run on the same build (28 passed, failed slack and electrical) (``runs/signoff.rst``).
   * - Own checks (``make checks``)
     - 7 of 8 passed in run S: SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run. The clock check failed on the latest register at SS (350.3 ps against 350 ps).
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 57,877, with 7,948.7 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit
     - Run S
   * - Setup slack at SS, extracted
     - at least 0
     - +12.1 ps
   * - Hold slack at FF, extracted
     - at least 0
     - -5.4 ps on 12 endpoints (met at SS and TT)
   * - Clock insertion at SS, latest register
     - at most 350 ps
     - 350.3 ps (missed by 0.3 ps)
   * - Clock skew at SS
     - at most 80 ps
     - 78.0 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.05% and 2.08%
   * - Power at TT, workload
     - none
     - 52.6 mW, 36.2 mW of it in the SRAMs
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

Each open sign-off item stands in ``signoff/pending`` with its figure. Remove a row here when a later run closes it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run S
     - Effect on the socket
   * - Hold at FF
     - -5.4 ps on 12 endpoints (TNS -27.2 ps), in both modes; met at SS (+12.6 ps) and TT (+9.2 ps)
     - The misses lie inside the block, on write data into the response-line SRAMs, so the socket cannot make them up. The stage before detailed routing repairs hold to +10.0 ps in its global-route estimate, and extraction takes about 15 ps of it.
   * - Slew at SS, TT and FF
     - 8, 1 and 1 pins over 0.32 ns, worst 0.410 ns at SS
     - Delays at those pins lie outside the cells' tables, so the block's timing figures near them are extrapolated. The worst is at the output of a hold delay cell driving a long wire.
   * - Clock insertion at SS (own check)
     - 350.3 ps latest against 350 ps
     - Your clock spine balances to the block's Liberty insertion delays, which include it. The design budgets of 330 ps latest and 55 ps skew at SS are missed as well.
   * - Scan order after the tree
     - 34 scan inputs more than 50 um from the cell that drives them, one more than 100 um (126.6 um)
     - None at the socket; long scan nets cost repair buffers and slew inside the block.
