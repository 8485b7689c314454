TXL 1.0 release note
====================

TXL 1.0 is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

The figures are those of run R, the final run of the flow, as ``signoff run signoff/txl.toml`` and ``make checks`` report them. The block is not signed off, because hold and slew are still open.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - ``6defaf8``, which adds the views and the pending list of run R to the flow of ``c707179``. Run R started from an empty build folder on commit ``7c4a6b6``. The clone moved to ``f4875f6`` before global routing and to ``c707179`` after detailed routing, so every stage ran once with the scripts of ``c707179`` (``runs/baseline.rst``). This note and the run records follow in the next commit.
   * - RTL commit
     - ``1a1ddd3``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF OPEN`` for ``6defaf8`` on run R's build (27 passed, open slack and electrical). The ``--release`` run ends in ``SIGNOFF FAIL`` on the same two items. Run R's own run, on the views and pending list of the earlier run, ended in ``SIGNOFF FAIL`` on stale pending rows and views, which ``6defaf8`` updates (``runs/signoff.rst``).
   * - Own checks (``make checks``)
     - 6 of 8 passed in run R. The scan shift and four-state runs could not start, because the simulation models lacked ``ICGx6p67DC`` and ``ICGx8DC``. With those models added, both pass on the final netlist of run R, with chains of 988 to 989 flops.
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 57,088, with 7,850.3 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit
     - Run R
   * - Setup slack at SS, extracted
     - at least 0
     - +5.4 ps
   * - Hold slack at FF, extracted
     - at least 0
     - -13.2 ps on 61 endpoints
   * - Clock insertion at SS, latest register
     - at most 350 ps
     - 347.4 ps
   * - Clock skew at SS
     - at most 80 ps
     - 73.3 ps
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.05% and 2.08%
   * - Power at TT, workload
     - none
     - 52.4 mW, 36.2 mW of it in the SRAMs
   * - DRC and LVS
     - clean
     - 0 DRC violations in the 69 of 345 windows that the deck checked, LVS clean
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

Each open item stands in ``signoff/pending`` with its figure. Remove a row here when the final run closes it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run R
     - Effect on the socket
   * - Hold at SS, TT and FF
     - -1.6, -5.2 and -13.2 ps on 3, 8 and 61 endpoints
     - The worst misses lie inside the block, between registers and on write data into an SRAM, so the socket cannot make them up. Run R took its final database from detailed routing without the repair rounds, which repair hold.
   * - Slew at SS, TT and FF
     - 225, 59 and 89 pins over 0.32 ns, worst 0.611 ns at SS
     - Delays at those pins lie outside the cells' tables, so the block's timing figures near them are extrapolated.
