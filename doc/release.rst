TXL 1.4 release note
====================

TXL is the transmit link layer of one coherent-link port, hardened as one flat ASAP7 block with the metal stack trimmed to M1 to M7, at 1.06 GHz with six SRAM macros. The socket places it four times.

Release 1.4 mends five faults of the 1.3 RTL, each with a test in the bench that fails on the old RTL:

- A replay is charged to the oldest outstanding number only when its first flit carries that number, so a flit held under ``phy_stall`` from a flushed replay, or a replay whose numbers were all freed, charges nothing.
- A class counts towards starvation while its next header is eligible (a link credit and, for a data header, its line staged) and it places nothing, so write-backs behind responses with data are placed first within 21 flits.
- ``CNT_PROTOCOL`` counts the errors of one input edge in one cycle.
- ``ERR_INJECT`` kind 2 at position 127 flips nothing.
- A retry count at or above ``RETRY_LIMIT`` fails the link at the next request, and a time-out count at or above ``ACK_TIMEOUT`` fires, so lowering either below a running count takes effect.

The workload runs now send each line as soon as the agent holds a credit, and each of them must measure one flit a cycle.

The layout of this release is signed off on run G1: ``signoff run signoff/txl.toml --release`` ends in SIGNOFF PASS (30 passed), and every own check of ``make checks`` passes. The first run on the new RTL (run D1) missed the clock limits, because one quadrant net of the tree reached its farthest tap with 185 ps of slew, and the tree builder now puts a relay buffer before each tap farther than 45 um from its quadrant buffer (run D3). Run D3 still read 80.7 ps of skew over every ``clk`` sink at SS, against 80 ps, because its three earliest SRAM clock pins sat on taps already at the smallest step of the tuning ladder. The repair on the routed block now swaps the leaf of each SRAM clock pin that leads the latest register by more than 72 ps at SS to LVT, and run G1 is run D3's routed block taken through that repair: 74.6 ps.

**Open: the flow is not repeatable from an empty folder.** Run G2, ``make views`` at 8 threads in a fresh clone of the release flow (``da8de75``), built a different tree: the repair after the tree (``cts_repair.tcl``) wrote a different database from the same input at the same thread count (15,358 cells mirrored in run G2 and in two repeats of the stage on its input, 15,359 in run D3; the cause was not found), and the difference grew through the tuning and routing stages. Its repair on the routed block added one wire buffer, whose routing stopped twice on DRT-1231 and then ended with 169 markers, so run G2 has no final database. ``runs/release.rst`` gives both runs.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Views commit
     - ``14e3cce`` holds run G1's LEF and Liberty files. Run G1 ran ``make eco``, ``make views`` and ``make signoff`` on a copy of run D3's build, in a clone of ``14e3cce`` (flow of ``da8de75``). Run D3 had run the stages from the tree on at 8 threads, in a clone whose earlier databases were copied from run D1's build, which was built from an empty folder (``runs/release.rst``).
   * - RTL commit
     - ``cb95888``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF PASS`` with ``--record`` (29 passed) and with ``--release`` (30 passed) (``runs/signoff.rst``)
   * - Own checks (``make checks``)
     - 8 of 8 passed: clock tree, SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 53,592, with 7,507.7 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or target
     - Run N7 (1.3)
     - Run G1 (1.4)
   * - Latest ``clk`` sink, SRAM pins included
     - at most 350 ps
     - 316.4 ps at SS
     - 328.5 ps at SS (run D1: 363.9 ps)
   * - Skew over every ``clk`` sink
     - at most 80 ps
     - 68.0 ps at SS, 64.1 ps at TT, 63.3 ps at FF
     - 74.6 ps at SS, 65.2 ps at TT, 62.1 ps at FF (run D3: 80.7 ps at SS; run D1: 123.5 ps)
   * - Port registers from the mean arrival at SS
     - at most 47 ps
     - 25.1 ps
     - 32.6 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.7 ps
     - 52.9 ps
   * - Setup slack at SS, extracted
     - at least 0
     - +2.9 ps
     - +23.3 ps
   * - Hold slack at FF, extracted
     - at least 0
     - +5.0 ps
     - +4.7 ps (+14.9 ps at TT, +24.7 ps at SS)
   * - Hold buffers
     - at most 2,600
     - 1,341
     - 1,657
   * - Routed cells, cell area
     - none
     - 53,276, 7,498.9 um2
     - 53,592, 7,507.7 um2
   * - Power at TT, workload
     - none
     - 52.12 mW
     - 53.45 mW (36.17 mW in the SRAMs)
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.06% and 2.10%
     - 2.13% and 2.24%
   * - Signal wire length
     - none
     - 619,706 um
     - 615,999 um
   * - DRC and LVS
     - clean
     - 0 and clean
     - 0 and clean
   * - Flit rate, slot fill and header latency
     - 1.0, at least 2.7, at most 7 cycles
     - 1.0, 2.99, 5 cycles
     - 1.0, 2.99, 5 cycles
   * - Mutants caught, all and control
     - at least 85% and 70%
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20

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
   * - Repeatability from an empty folder
     - run G2
     - ``cts_repair.tcl`` wrote a different database from the same input at the same thread count than in run D3, so a fresh ``make`` builds another tree. Three runs of the stage in one session agreed; the cause was not found. Run G2's routed block read 330.7 ps latest and 81.1 ps of skew over every sink at SS before the repair on the routed block, whose leaf swaps brought the skew to 75.0 ps in the flow's extraction. The committed views are run G1's, so a fresh build does not reproduce them and sign-off's ``rebuilt`` check would fail on it.
   * - Repair on the routed block with new cells
     - DRT-1231 in runs N6, D1 and G2 and test D2; one hold buffer routed cleanly in runs D3 and G1
     - The stage's retry unroutes the nets of the named pin's cell and routes again, but the re-routed nets then end with markers (169 in run G2), so the run stops. Test G3 routed every data net again on its first guides after the retry and met the same 169 markers, so they likely come from what stayed in both (the clock wires, among them leaf clock nets that the retry had routed again, the new buffer or the swapped cells); not traced.
   * - Hold margin at FF
     - +4.7 ps in run G1 (``agt_wb_hdr[11]`` to ``u_ingress.writeback_header[11]``)
     - The path starts at a port, so the agent's write-back header must meet its hold budget exactly.
   * - How run G1 was built
     - stages before the tree copied from run D1, the tree to detailed routing from run D3
     - Each stage ran the committed scripts (the tree stage's differs in one comment), but no single clone built run G1 from an empty folder.
   * - Unchanged weaknesses
     - 
     - The IR estimate is calibrated on VDD only, the Liberty views have no OCV derate, mutants 2, 5 and 108 survive (TXL verification gives the reasons), and the RTL comparison rests on random cycles for 687 of 25,362 compare points.
