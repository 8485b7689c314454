TXL 1.0 release note
====================

TXL 1.0 is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

Placeholders in *italics* are to be filled from the final run.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Release commit
     - *commit to be filled*
   * - RTL commit
     - *commit to be filled*
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - *verdict to be filled*
   * - Own checks (``make checks``)
     - *result to be filled*
   * - Die and core
     - *figures to be filled*
   * - Cells, placed and routed
     - *figure to be filled*

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Limit
     - Final run
   * - Setup slack at SS, extracted
     - at least 0
     - *to be filled*
   * - Hold slack at FF, extracted
     - at least 0
     - *to be filled*
   * - Clock insertion at SS, latest register
     - at most 350 ps
     - *to be filled*
   * - Clock skew at SS
     - at most 80 ps
     - *to be filled*
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - *to be filled*
   * - Power at TT, workload
     - none
     - *to be filled*
   * - DRC and LVS
     - clean
     - *to be filled*
   * - Flit rate, slot fill and header latency
     - 1.0, at least 2.7, at most 7 cycles
     - *to be filled*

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
     - Final run
     - Effect on the socket
   * - Setup at SS
     - *to be filled*
     - *to be filled*
   * - Clock insertion and skew at SS
     - *to be filled*
     - *to be filled*
   * - Slew at SS, TT and FF
     - *to be filled*
     - *to be filled*
   * - Clock-pin slew at TT
     - *to be filled*
     - *to be filled*
   * - Static IR drop
     - *to be filled*
     - *to be filled*
   * - Final netlist against the RTL
     - *to be filled*
     - *to be filled*
