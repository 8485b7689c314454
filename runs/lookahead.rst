LOOKAHEAD from the placed cell count
====================================

The packer's lookahead depth was set from the placed cell count at each legal depth near the plan's 4. Each depth was synthesized and placed by the same flow (``make place``) at commit 442e7d3, with ``VERILOG_TOP_PARAMS="LOOKAHEAD n"`` and ``BUILD=build/la<n>``, at 4 threads. Cell counts include taps, tie cells and the repair buffers of placement, and leave out the six macros.

.. list-table::
   :header-rows: 1

   * - ``LOOKAHEAD``
     - Synthesized cells
     - Placed cells
     - Flops
     - Cell area (um2)
     - Placed setup WNS at SS (ps)
   * - 2
     - 38,817
     - 38,977
     - 7,274
     - 5,809.5
     - -80.4
   * - 3
     - 47,416
     - 47,614
     - 7,488
     - 6,664.4
     - -137.4
   * - 4
     - 50,360
     - 50,068
     - 7,681
     - 6,934.6
     - -13.3

Depth 4 comes nearest the 50,000 cells of the requirements (68 over), so ``LOOKAHEAD`` stays at 4. Depths 5 and 6 were not placed, because each adds a window entry to all three classes and can only move further from the target. The reference model (TXL models, Reference model) gives a slot fill of 2.98 on the workload mix at every depth from 2 to 6, and 2.91 against 2.71 at depths 4 and 2 for a response-only stream, so depth 4 costs nothing in fill.

The setup figure at depth 3 comes from one placement and was not investigated, because that depth was not chosen.
