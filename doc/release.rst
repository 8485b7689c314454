TXL 1.5 release note
====================

TXL is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

Release 1.5 keeps the RTL of release 1.4 (``cb95888``) and changes the flow so that a fresh clone builds the block from an empty folder the same way each time. Release 1.4 mended five faults of the 1.3 RTL, each with a test in the bench that fails on the old RTL: a replay charged to the wrong number when its first flit waited under ``phy_stall``, write-backs starved behind responses with data, ``CNT_PROTOCOL`` counting one edge's errors twice, ``ERR_INJECT`` kind 2 at position 127 flipping bit 0, and ``RETRY_LIMIT`` and ``ACK_TIMEOUT`` lowered below a running count never acting.

**The block of this release is not signed off.** Release 1.4 was called signed off on run G1, but run G1's stages came from three builds, and a fresh clone did not rebuild it: the repair after the tree mirrored one cell more or less from run to run (run G2, tests A1 to A3), so the tree differed, and the repair on the routed block of the fresh build stopped on router markers. In this release:

- The mirroring that follows each repair stage runs in a session of its own (``place_mirror.tcl``, ``cts_mirror.tcl``), where it repeated in 18 runs. Run A6, built from an empty folder, equals run G2 byte for byte up to detailed routing.
- The repair on the routed block cannot stop on routing any more: it tries a larger driver before a new buffer, routes the changed nets, then the whole block on its guides, and if both leave markers it goes on from its database after the Vt swaps.
- On run A6's block both routings of the one slew repair (``_74760_`` to ``INVx6``) left markers, so the stage went on without it, and the net ``beat_data[208]`` reads 0.390 ns of slew at SS against 0.32 ns. ``make signoff`` ends in ``SIGNOFF OPEN`` (28 passed; open: electrical), with that item in ``signoff/pending``, and every own check passes. The views are run A6's and are rebuilt equal from an empty folder.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Views commit
     - ``fa87f5c`` holds run A6's LEF and Liberty files (the LEF is unchanged since release 1.3). Run A6 ran ``make views`` at 8 threads in a fresh clone with an empty build folder, started on ``7ea1cd7`` and moved, before its repair on the routed block, to ``a64eeb9`` (the flow of this release), then ``make signoff`` on the same build after the views were committed (Release runs, section Release 1.5).
   * - RTL commit
     - ``cb95888``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF OPEN`` with ``--record`` (28 passed; open: electrical, listed in ``signoff/pending``); ``--release`` not run, since an open item fails it
   * - Own checks (``make checks``)
     - 8 of 8 passed: clock tree, SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 53,593, with 7,507.7 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Limit or target
     - Run N7 (1.3)
     - Run G1 (1.4)
     - Run A6 (1.5)
   * - Latest ``clk`` sink, SRAM pins included
     - at most 350 ps
     - 316.4 ps at SS
     - 328.5 ps at SS (run D1: 363.9 ps)
     - 330.7 ps at SS

   * - Skew over every ``clk`` sink
     - at most 80 ps
     - 68.0 ps at SS, 64.1 ps at TT, 63.3 ps at FF
     - 74.6 ps at SS, 65.2 ps at TT, 62.1 ps at FF (run D3: 80.7 ps at SS; run D1: 123.5 ps)
     - 75.0 ps at SS, 65.6 ps at TT, 63.2 ps at FF

   * - Port registers from the mean arrival at SS
     - at most 47 ps
     - 25.1 ps
     - 32.6 ps
     - 35.2 ps

   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.7 ps
     - 52.9 ps
     - 41.3 ps

   * - Setup slack at SS, extracted
     - at least 0
     - +2.9 ps
     - +23.3 ps
     - +2.2 ps

   * - Hold slack at FF, extracted
     - at least 0
     - +5.0 ps
     - +4.7 ps (+14.9 ps at TT, +24.7 ps at SS)
     - +3.6 ps (+14.7 ps at TT, +26.3 ps at SS)

   * - Hold buffers
     - at most 2,600
     - 1,341
     - 1,657
     - 1,670

   * - Routed cells, cell area
     - none
     - 53,276, 7,498.9 um2
     - 53,592, 7,507.7 um2
     - 53,593, 7,507.7 um2

   * - Power at TT, workload
     - none
     - 52.12 mW
     - 53.45 mW (36.17 mW in the SRAMs)
     - 53.44 mW (36.17 mW in the SRAMs)

   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.06% and 2.10%
     - 2.13% and 2.24%
     - 2.11% and 2.22%

   * - Signal wire length
     - none
     - 619,706 um
     - 615,999 um
     - 615,411 um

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
     - no pin over
     - no pin over (0.317 ns at SS)
     - 0.390 ns at SS and 0.343 ns at TT on ``place6084`` A (open)

The power rises because the workload run that gives the activity is longer and busier with its new stimulus.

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

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Item
     - Run
     - Cause and effect
   * - Slew on ``beat_data[208]`` (``signoff/pending``)
     - run A6: 0.390 ns at SS at ``place6084`` A, 0.377 ns at ``place6083`` A (limit 0.32 ns)
     - The net runs about 100 um from the ``INVx2`` ``_74760_`` to two placement buffers, and the global-route estimate put it under the repair's margin. The repair on the routed block mends it in the extraction (a wire buffer, or ``INVx6``), but routing the changed nets again left 28 to 169 router markers in tests A5 and A7, run G2 and run A6, whether only those nets or the whole block were routed again, so the stage goes on without the repair.
   * - The repair stage's first routing
     - DRT-1231 in every run on run G2's block
     - Around kept wires the router finds no access point for the scan-enable pins of ``u_response_queue.g_entry[9].header[49]`` and ``u_writeback_line.staging_low[134]``, whatever changed; the stage then routes the whole block (about 45 minutes at 8 threads).
   * - Thin margins
     - run A6
     - Setup +2.2 ps at SS on the port path ``agt_wb_valid`` to ``u_ingress.writeback_ready``, hold +3.6 ps at FF on ``u_retry.read_data[25]`` to ``u_egress.g_entry[2].entry_flit[25]``.
   * - How run A6 was built
     - one clone from an empty folder
     - The clone started on ``7ea1cd7`` and was moved to ``234da52``, ``c65eb29`` and ``a64eeb9`` before or during its repair on the routed block, and to the views commit before ``make signoff``; no other stage input changed, and no stage after synthesis ran twice except the extraction of the routed block and the repair stage.
   * - Unchanged weaknesses
     - 
     - The IR estimate is calibrated on VDD only, the Liberty views have no OCV derate, mutants 2, 5 and 108 survive (TXL verification gives the reasons), and the RTL comparison rests on random cycles for 687 of 25,362 compare points.
