TXL 1.6 release note
====================

TXL is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

Release 1.6 keeps the RTL of release 1.4 (``cb95888``) and the flow of release 1.5, which builds the block the same way from an empty folder, and adds one step at the end of the global-route repair: a check of the slew and capacitance limits on the stage's own routes, which repeats the slew and hold repairs while a pin is over a limit. Release 1.4 mended five faults of the 1.3 RTL, each with a test in the bench that fails on the old RTL: a replay charged to the wrong number when its first flit waited under ``phy_stall``, write-backs starved behind responses with data, ``CNT_PROTOCOL`` counting one edge's errors twice, ``ERR_INJECT`` kind 2 at position 127 flipping bit 0, and ``RETRY_LIMIT`` and ``ACK_TIMEOUT`` lowered below a running count never acting.

**The block of this release is signed off.** Run K3, ``make signoff`` in a fresh clone of ``81d24b0`` with an empty build folder, ended in ``SIGNOFF PASS`` (29 passed; not applicable: frozen, antenna, levels, faults, and record, which a recording run does not judge), and every own check passed. Release 1.4 was called signed off on run G1, but run G1's stages came from three builds, and a fresh clone did not rebuild it. Release 1.5 built the block from an empty folder, but one net, ``beat_data[208]``, read 0.390 ns of slew at SS against 0.32 ns: the last incremental global routing had routed it longer than before (34.5 fF of wire, against 26.8 fF in a full routing, test K1), no repair came after it, and the repair on the routed block could not route a mend. In this release the check at the end of the global-route repair put two wire buffers on that net before detailed routing, the router ended with no marker, and the repair on the routed block needed only Vt swaps.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Views commit
     - ``81d24b0`` holds the LEF and Liberty files of run K2 (run A6's tree through this release's global-route repair; the LEF is unchanged since release 1.3). Run K3 ran ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of that commit with an empty build folder, and its views equal the committed ones (Release runs, section Release 1.6).
   * - RTL commit
     - ``cb95888``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF PASS`` with ``--record`` (29 passed; not applicable: frozen, antenna, levels, faults, record); ``SIGNOFF PASS`` with ``--release`` on the same build, with an output folder of its own (30 passed; not applicable: frozen, antenna, levels, faults)
   * - Own checks (``make checks``)
     - 8 of 8 passed: clock tree, SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 53,596, with 7,508.1 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Limit or target
     - Run G1 (1.4)
     - Run A6 (1.5)
     - Run K3 (1.6)
   * - Latest ``clk`` sink, SRAM pins included
     - at most 350 ps
     - 328.5 ps at SS (run D1: 363.9 ps)
     - 330.7 ps at SS
     - 334.5 ps at SS

   * - Skew over every ``clk`` sink
     - at most 80 ps
     - 74.6 ps at SS, 65.2 ps at TT, 62.1 ps at FF (run D3: 80.7 ps at SS; run D1: 123.5 ps)
     - 75.0 ps at SS, 65.6 ps at TT, 63.2 ps at FF
     - 79.2 ps at SS, 70.0 ps at TT, 67.5 ps at FF

   * - Port registers from the mean arrival at SS
     - at most 47 ps
     - 32.6 ps
     - 35.2 ps
     - 36.9 ps

   * - Clock-pin slew at TT
     - at most 60 ps
     - 52.9 ps
     - 41.3 ps
     - 42.1 ps

   * - Setup slack at SS, extracted
     - at least 0
     - +23.3 ps
     - +2.2 ps
     - +1.3 ps

   * - Hold slack at FF, extracted
     - at least 0
     - +4.7 ps (+14.9 ps at TT, +24.7 ps at SS)
     - +3.6 ps (+14.7 ps at TT, +26.3 ps at SS)
     - +6.0 ps (+15.4 ps at TT, +26.0 ps at SS)

   * - Hold buffers
     - at most 2,600
     - 1,657
     - 1,670
     - 1,670

   * - Routed cells, cell area
     - none
     - 53,592, 7,507.7 um2
     - 53,593, 7,507.7 um2
     - 53,596, 7,508.1 um2

   * - Power at TT, workload
     - none
     - 53.45 mW (36.17 mW in the SRAMs)
     - 53.44 mW (36.17 mW in the SRAMs)
     - 53.44 mW (36.17 mW in the SRAMs)

   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.13% and 2.24%
     - 2.11% and 2.22%
     - 2.11% and 2.22%

   * - Signal wire length
     - none
     - 615,999 um
     - 615,411 um
     - 615,389 um

   * - DRC and LVS
     - clean
     - 0 and clean
     - 0 and clean
     - 0 and clean

   * - Flit rate, slot fill and header latency
     - 1.0, at least 2.7, at most 7 cycles
     - 1.0, 2.99, 5 cycles
     - 1.0, 2.99, 5 cycles
     - 1.0, 2.99, 5 cycles

   * - Mutants caught, all and control
     - at least 85% and 70%
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Slew at SS and TT
     - at most 0.32 ns
     - no pin over (0.317 ns at SS)
     - 0.390 ns at SS and 0.343 ns at TT on ``place6084`` A (open)
     - no pin over (0.313 ns at SS)


Views
-----

You build the views from this commit with::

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

No sign-off item is open. What stays weak:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run
     - Cause and effect
   * - Thin margins
     - run K3
     - Setup +1.3 ps at SS on the port path ``agt_wb_valid`` to ``u_ingress.writeback_ready``, hold +6.0 ps at FF on ``u_retry.read_data[25]`` to ``u_egress.g_entry[2].entry_flit[25]``, skew over every sink 79.2 ps at SS against 80 ps (``u_retry_lo`` clock pin 79.2 ps before the latest register), worst slew 0.313 ns against 0.32 ns. The design budgets of the registers (latest 330 ps and skew 55 ps at SS) are missed: 334.5 ps and 67.3 ps.
   * - The repair stage's first routing
     - DRT-1231 in every run on run G2's block that needed a routing
     - Around kept wires the router finds no access point for the scan-enable pins of ``u_response_queue.g_entry[9].header[49]`` and ``u_writeback_line.staging_low[134]``, whatever changed; the stage then routes the whole block (about 45 minutes at 8 threads) and, if that leaves markers, drops the changes that need routing. Run K3 needed no routing there.
   * - The incremental global routing
     - test K1
     - It routed ``beat_data[208]`` longer than a full routing does; why was not traced. The check at the end of the stage catches what it leaves over a limit, but not a net that stays under the limit and grows in detailed routing.
   * - Unchanged weaknesses
     - 
     - The IR estimate is calibrated on VDD only, the Liberty views have no OCV derate, mutants 2, 5 and 108 survive (TXL verification gives the reasons), and the RTL comparison rests on random cycles for 687 of 25,362 compare points.
