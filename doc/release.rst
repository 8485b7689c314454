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

**The layout of this release is not signed off.** Run D1, the release run on the new RTL, passes every sign-off check but ``clocks``, and ``make check-clock`` fails: the latest ``clk`` sink arrives at 363.9 ps at SS against 350 ps, the skew over every sink is 110 to 124 ps against 80 ps, one port register lies 51.3 ps from the mean against 47 ps, and four clock pins see 61.7 ps of slew at TT against 60 ps. ``signoff/pending`` lists both items. Release 1.3 (commit ``754605a``) is the last signed-off layout, of the RTL before these repairs.

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Views commit
     - The commit that follows run D1's records holds its LEF and Liberty files. Run D1 is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone built from an empty folder (``runs/release.rst`` gives the commits that the clone passed through).
   * - RTL commit
     - ``cb95888``
   * - Sign-off verdict (``signoff run signoff/txl.toml``)
     - ``SIGNOFF FAIL`` on ``clocks`` (30 checks, 25 passed, 4 not applicable), which ``signoff/pending`` lists, so ``SIGNOFF OPEN`` with the list (``runs/signoff.rst``). No ``--release`` run was made, since an open item fails it.
   * - Own checks (``make checks``)
     - 7 of 8 passed: ``check-clock`` fails, and SLVT share, strap shares, utilization, GDS layers, LEF pins, scan shift through all eight chains and the four-state run pass.
   * - Die and core
     - 226.368 x 141.48 um (32,026.5 um2), core 222.048 x 137.7 um (30,576.0 um2)
   * - Cells, placed and routed
     - 53,517, with 7,502.7 um2 of cell area

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit or target
     - Run N7 (1.3)
     - Run D1 (1.4)
   * - Latest ``clk`` sink, SRAM pins included
     - at most 350 ps
     - 316.4 ps at SS
     - 363.9 ps at SS
   * - Skew over every ``clk`` sink
     - at most 80 ps
     - 68.0 ps at SS, 64.1 ps at TT, 63.3 ps at FF
     - 123.5 ps at SS, 113.3 ps at TT, 110.5 ps at FF
   * - Port registers from the mean arrival at SS
     - at most 47 ps
     - 25.1 ps
     - 51.3 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 48.7 ps
     - 61.7 ps
   * - Setup slack at SS, extracted
     - at least 0
     - +2.9 ps
     - +0.02 ps
   * - Hold slack at FF, extracted
     - at least 0
     - +5.0 ps
     - +7.9 ps (+13.1 ps at TT, +23.9 ps at SS)
   * - Hold buffers
     - at most 2,600
     - 1,341
     - 1,614
   * - Routed cells, cell area
     - none
     - 53,276, 7,498.9 um2
     - 53,517, 7,502.7 um2
   * - Power at TT, workload
     - none
     - 52.12 mW
     - 53.48 mW (36.17 mW in the SRAMs)
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.06% and 2.10%
     - 2.09% and 2.20%
   * - Signal wire length
     - none
     - 619,706 um
     - 618,633 um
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
     - Run D1
     - Cause and effect
   * - Clock tree: latest sink, skew over every sink, port registers from the mean, clock-pin slew
     - 363.9 ps, 123.5 ps, 51.3 ps at SS; 61.7 ps at TT
     - The quadrant net ``clkquad_2`` reaches eight taps over 72 by 60 um, and its farthest tap, which feeds the response-window clock gates, sees 185 ps of slew at SS. The leaves below it arrive last on the largest cells of the tuning ladders. A relay buffer on that tap, added by the repair on the routed block (test D2), could not be routed. Relays before every tap over 45 um from its quadrant buffer, built with the tree (test D3), brought the routed block to 328.5 ps latest and 80.7 ps skew at SS, with hold at FF at -1.6 ps before repair, and did not reach sign-off. Until it is fixed, the socket sees the latest insertion that the Liberty views state (362.6 ps at SS), and the port budget of ``phy_stall`` is 4.2 ps short at SS.
   * - Setup margin at SS
     - +0.02 ps (``phy_stall`` to the enable of a clock gate of ``u_egress``)
     - The path starts at a port, so the socket's ``phy_stall`` must meet its input budget exactly.
   * - Repair on the routed block with new cells
     - DRT-1231 at the same ``SE`` pins in every attempt (runs N6, D1 first attempt, test D2)
     - The flow avoids new cells there. Likely cause (not shown): the router checks the access of every pin against the wires already routed.
   * - Unchanged weaknesses
     - 
     - The IR estimate is calibrated on VDD only, the Liberty views have no OCV derate, mutants 2, 5 and 108 survive (TXL verification gives the reasons), and the RTL comparison rests on random cycles for 687 of 25,359 compare points.
