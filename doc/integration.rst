TXL integration notes
=====================

TXL is hardened once and placed four times in the socket, once for each coherent-link port. Each copy faces its caching agent on the west edge, and the PHY adapter and the receive side of its port on the east edge. APB and test enter on the south edge, and the clock and core reset at the northwest corner. The block uses M1 to M7 only, and its power pins are its M7 straps. The ports and registers are defined in TXL interface, and the figures behind the budgets in TXL specification.

Figures marked run K3 come from the release run of this release, on its RTL, from its routed and extracted database and the views built from it, in a fresh clone built from an empty folder by one ``make signoff`` (Sign-off state below). **The block is signed off** (Sign-off state).

Views
-----

``make views`` builds the views from the final database into ``build/txl/views``. The LEF and the Liberty files are also committed in ``views/``. TXL flow, section Hand-off views, says how each is written.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Use
   * - ``txl.lef``
     - Abstract for placement and routing
   * - ``txl_ss.lib``, ``txl_tt.lib``, ``txl_ff.lib``
     - Timing model of mode ``func`` at SS, TT and FF, with the insertion delay of each clock pin
   * - ``txl.v``, ``txl_pg.v``
     - Final netlist, and the same with supply pins for LVS
   * - ``txl_ss.spef``, ``txl_tt.spef``, ``txl_ff.spef``
     - Extracted parasitics, for flat timing of the socket with the netlist
   * - ``txl_func.sdc``, ``txl_shift.sdc``
     - The block's constraints in each mode as it is timed
   * - ``txl.gds``
     - Filled layout (the SRAM cells are empty, because the kit has no layout for them)

The Liberty models were written without port drivers and carry no on-chip derate, because ``write_timing_model`` leaves the SDC's derates out. Derate the TXL instances as you derate any cell of the socket.

Placement
---------

The outline is 226.368 x 141.48 um and the core 222.048 x 137.7 um (run K3). Place each copy in R0, MX, MY or R180, which keep the rows horizontal and the M4 pins on a horizontal layer. MX moves the clock pin to the southwest corner. MY puts the agent pins on the east edge and the clock pin at the northeast corner, and R180 does both, with the clock pin at the southeast corner. Choose the orientation by where the agent and the PHY adapter of that port stand.

The signal pins lie on the kit's routing tracks (M4 at a 48 nm pitch from 12 nm, M5 likewise in x) when the copy's origin is placed as below. The tracks start 12 nm above a multiple of 48 nm. The width is a whole number of tracks, so MY and R180, which reverse x, need an offset of 24 nm. The height is 24 nm above a multiple of 48 nm, so the top track lies 12 nm below the outline as the bottom track lies 12 nm above it, and MX needs no offset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Orientation
     - x origin
     - y origin
   * - R0
     - A multiple of 48 nm
     - A multiple of 48 nm
   * - MX
     - A multiple of 48 nm
     - A multiple of 48 nm
   * - MY
     - 24 nm above a multiple of 48 nm
     - A multiple of 48 nm
   * - R180
     - 24 nm above a multiple of 48 nm
     - A multiple of 48 nm

Keep standard cells at least 2.16 um (eight rows) from the outline, the halo that the block keeps around its own macros, and put taps at the ends of the rows that the halo cuts. The block itself keeps the space between its outline and its core free of cells for pin escapes, 2.16 um on the west, south and east sides and 1.62 um on the north side.

Pins and channels
~~~~~~~~~~~~~~~~~

Every signal pin is a 24 nm wide shape at the outline, at least two tracks from the next pin. Positions are pin centres of run K3 (its LEF equals run G1's).

.. list-table::
   :header-rows: 1
   :widths: 12 28 8 8 44

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - North
     - ``clk``, ``rst_n``
     - 2
     - M5
     - x 3.66 and 5.148 um, 1.5 and 3.0 um from the west core edge
   * - West
     - ``agt_*``
     - 460
     - M4
     - y 43.5 to 139.4 um
   * - East
     - ``phy_*``, ``rxs_*``
     - 234
     - M4
     - y 59.6 to 82.0 um
   * - South
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - M5
     - x 133.9 to 141.8 um
   * - South
     - ``scan_*``
     - 18
     - M5
     - x 206.4 to 208.0 um

Reach each pin straight from outside on its own layer. Where a bus has to turn along an edge before it enters, the channel needs one vertical track for each wire. M3 (36 nm) and M5 (48 nm) together give 48.6 tracks per um, so the 460 agent wires need 9.5 um and the 234 egress wires 4.8 um at full use, before the router's derating. The APB and scan pins are packed into 8 um and 2 um of the south edge, so bring those buses up to them from the south.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M7 over the whole outline, apart from the pins, so the socket may not route on those layers over the block. The block uses nothing above M7. The stack ends at M7, so no layer is free over the block, and the socket's signals route around it.

Power
-----

``VDD`` and ``VSS`` are pins on the M7 straps, which run north-south over the core from y 2.151 to 139.869 um. Each strap is 0.544 um wide, and the VDD and VSS pairs repeat every 4.8 um. The figures below are from the grid of run K3, with x at the strap centres.

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 24 20

   * - Net
     - Straps
     - Westmost x (um)
     - Eastmost x (um)
     - Pitch (um)
   * - ``VSS``
     - 47
     - 3.16
     - 223.96
     - 4.8
   * - ``VDD``
     - 46
     - 3.8
     - 219.8
     - 4.8

The block's static IR figure is computed with each rail fed only at points on its M7 straps on a 50 um grid, which stands for the bump pitch. Each rail has 15 points, at y 25, 75 and 125 um on five of its straps (``VDD`` at x 23.0, 75.8, 123.8, 176.6 and 219.8 um, ``VSS`` at x 27.16, 75.16, 123.16, 175.96 and 223.96 um). Land the socket's feed points on the M7 straps at least that densely. If the socket feeds the block more sparsely, the block's figure does not hold.

The block's own static drop is limited to 2.5% of the supply on each rail, 17.5 mV at the 0.7 V typical supply, measured from those feed points. The socket's own drop from its bumps to the feed points adds to it. The socket grid may therefore drop at most the socket's static budget less the block's share. Run K3 measured 2.11% on VDD and 2.22% on VSS (14.8 and 15.6 mV).

The figure is an estimate, because the SRAMs have no real power view. Each of the six SRAMs is counted at its Liberty power plus 3 mW. The block drew 53.4 mW at TT on the workload in run K3, 36.2 mW of it in the SRAMs.

Clock
-----

``clk`` enters on the north edge at the northwest corner, 1.5 um from the west core edge on M5, and ``rst_n`` beside it. ``clk`` runs at 943 ps in ``func``. The Liberty models give the insertion delay from the pin to the registers as clock tree path arcs.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` earliest (ps)
     - ``clk`` latest (ps)
     - ``pclk`` earliest (ps)
     - ``pclk`` latest (ps)
   * - SS
     - 240.7
     - 332.2
     - 39.7
     - 47.1
   * - TT
     - 191.7
     - 271.6
     - 31.5
     - 37.4
   * - FF
     - 165.6
     - 242.0
     - 27.0
     - 32.6

These are rising-edge figures of run K3, without on-chip derates. The block's limit is 350 ps for the latest sink at every corner, registers and SRAM clock pins alike, and run K3's latest sink arrives at 334.5 ps at SS in the block's own check on the extracted block (``make check-clock``). Both the Liberty figures and that check count the SRAM clock pins. The pins are scheduled ahead of the registers (255.3 to 267.7 ps at SS against a register mean of 304.1 ps), so the earliest arrival of the views is likely an SRAM pin's.

The port budgets count from the mean clock arrival at the block's registers (304.1 ps at SS in run K3), not from the ``clk`` pin. Your clock spine must therefore deliver ``clk`` to each copy's pin earlier than to that port's caching agent and PHY adapter by about the block's mean insertion at each corner, so that the registers on both sides of every port path see the same edge. The four copies share no ``clk`` path with each other, so they need not be balanced against one another. ``pclk`` is asynchronous to ``clk`` and its APB budget is loose, so it only needs the usual slew limits.

Timing at the ports
-------------------

The block is closed against the budgets below in mode ``func``. Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers, and every port has a minimum delay of 0. The time left inside is the period less the outside delay and the 30 ps setup uncertainty. The outside share grows with the distance to the neighbour: about 40% of the period for the adjacent agent, 45% for the receive side and 50% for the PHY adapter across the port.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``agt_*``, inputs and outputs
     - ``clk``
     - 380 ps
     - 533 ps
   * - ``rxs_*``, inputs
     - ``clk``
     - 425 ps
     - 488 ps
   * - ``phy_*``, inputs and outputs
     - ``clk``
     - 470 ps
     - 443 ps
   * - ``apb_*``, inputs and outputs
     - ``pclk``
     - 4 ns (40% of 10 ns)
     - 5.97 ns
   * - ``scan_*`` in ``shift``
     - tester clock
     - 4 ns (40% of 10 ns)
     - 5.97 ns
   * - ``rst_n``, ``presetn``
     - none
     - 943 ps from the pin to the synchronizer, without clock latency
     - 

The block's port registers lie within 47 ps of the mean arrival at every corner (36.9 ps at SS and 29.2 ps at FF in run K3). Each port was timed with a ``BUFx2_ASAP7_75t_L`` driving it and a load of 4 fF, with 8 ps of hold uncertainty and 5% on-chip derates. In ``shift`` the functional ports keep their ``func`` budgets.

PHY adapter
~~~~~~~~~~~

A flit is transferred on a rising edge of ``clk`` where ``phy_flit_valid`` is high and ``phy_stall`` is low. Once ``phy_flit_valid`` is high, ``phy_flit`` holds unchanged until the flit is transferred. ``phy_flit_valid`` may rise while ``phy_stall`` is high, and it never falls before its flit is transferred, except in a core reset or when the link fails. Inside the block ``phy_stall`` reaches only the egress register and its two-entry skid. The acknowledgement time-out does not run while ``phy_stall`` is high.

Agent and link partner
~~~~~~~~~~~~~~~~~~~~~~

- The agent sends the lines of a class in the order of that class's data-carrying headers, each as beat 0 followed by beat 1 in the next cycle. A lone beat, a broken pair or a line sent without a credit is a data fault, which stops data-carrying headers until the next core reset.
- For full rate, the receive side must return each flit's ack on ``rxs_ack_seq`` within 250 cycles of the edge on which the flit was transferred. A longer round trip is still correct but lowers the flit rate.
- The receive side must nack an expected number once, and not again until it has accepted a good flit. It may nack the newest number plus one, answers a replay of the newest flit it accepted with an ack of that number again, and sends acks and nacks in the order it decides them.

Resets and bring-up
-------------------

Both resets are asynchronous, active low and synchronized inside the block, each in its own clock domain. They may be asserted and released in either order.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Minimum length
     - At the nominal clocks
   * - ``rst_n``
     - 16 ``clk`` cycles or 4 ``pclk`` cycles, whichever is longer
     - 40 ns
   * - ``presetn``
     - 4 ``pclk`` cycles or 16 ``clk`` cycles, whichever is longer
     - 40 ns

Bring a copy up in this order:

1. Hold ``rst_n`` and ``presetn`` low for their minimum length, with ``clk`` and ``pclk`` running. Reset the caching agent together with the core.
2. Release both resets. The agent leaves reset holding no data credit, and raises ``agt_dat_credit_en`` once it counts credit pulses. TXL then hands out 64 credits of each class. Pulses are held until ``agt_dat_credit_en`` is high, so the agent may leave reset before or after TXL.
3. Wait until ``STATUS.CORE_IN_RESET`` reads 0. The APB side refuses writes to ``CTRL`` until then.
4. Reset the link partner, and write ``CREDIT_SNP``, ``CREDIT_RSP`` and ``CREDIT_WB`` with its buffer count of each class. Write ``RETRY_LIMIT``, ``ERR_INJECT`` and ``ACK_TIMEOUT``, which must be at least 510 cycles (the default of 1,024 covers it).
5. Set ``CTRL.LINK_EN``. The core copies the configuration on this rise and, on the first rise after a core reset, loads the link credits. The first flit is number 0.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect and what you must do
   * - ``rst_n`` alone
     - The queues, line buffers, retry state, counters, link credits and sequence numbers are cleared and the link drops. The APB side clears ``LINK_EN``, sets ``STATUS.CORE_RESET_SEEN`` and refuses writes to ``CTRL`` while the core is in reset. Reset the agent and the link partner with it, then repeat steps 3 to 5.
   * - ``presetn`` alone
     - The APB registers return to their reset values, which clears ``LINK_EN``. The packer stops at a flit boundary, while replays, acks and credits go on, and a counter access in progress is abandoned on both sides. Do not reset the link partner. Write ``RETRY_LIMIT``, ``ACK_TIMEOUT`` and ``ERR_INJECT`` again before you set ``LINK_EN``. The live link credits are kept, and ``CREDIT_*`` is not loaded again.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced to within 10% of each other (988 to 989 flops in run K3). Hold ``scan_mode`` and ``scan_en`` low in functional operation. In test, hold ``scan_mode`` high and raise ``scan_en`` to shift. ``scan_en`` is also the test enable of every clock gate. During shift, drive ``clk`` and ``pclk`` from one tester clock at 100 MHz, because the chains cross between the two domains through lockup latches that are timed only with both clocks on one waveform.

Sign-off state
--------------

The table gives the state of run K3 as ``signoff run signoff/txl.toml`` judged it, with the clock tree figures and the gate-level runs of ``make checks``. Sign-off ends in ``SIGNOFF PASS`` (29 passed with ``--record``; not applicable: frozen, antenna, levels, faults, record) and every own check passes, so **the block is signed off**. Several margins are thin (setup, skew over every sink, slew); the table gives them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Limit
     - Run K3
     - State
   * - Setup slack at SS
     - at least 0
     - +1.3 ps (``agt_wb_valid`` to ``u_ingress.writeback_ready``)
     - met
   * - Hold slack at SS, TT and FF
     - at least 0
     - +26.0, +15.4 and +6.0 ps
     - met
   * - Clock insertion at SS, latest ``clk`` sink (SRAM pins included)
     - at most 350 ps
     - 334.5 ps
     - met
   * - Clock skew at SS over every ``clk`` sink
     - at most 80 ps
     - 79.2 ps (70.0 ps at TT, 67.5 ps at FF)
     - met
   * - Port registers from the mean arrival at SS
     - at most 47 ps
     - 36.9 ps
     - met
   * - Slew at SS, TT and FF
     - Liberty and SDC limits
     - worst 0.313 ns at SS (``place5988`` A) against 0.32 ns
     - met
   * - Clock-pin slew at TT
     - at most 60 ps
     - 42.1 ps
     - met
   * - Static IR drop, VDD and VSS
     - at most 2.5% each
     - 2.11% and 2.22%
     - met
   * - Final netlist against the RTL
     - proved or simulated equal
     - every output, every register's next state, clock and reset, and every macro input proved equal to the synthesized netlist; RTL comparison passed
     - met
   * - Gate-level scan shift and four-state runs (``make checks``)
     - pass
     - pass on the final netlist
     - met
   * - Views rebuilt from the final database
     - committed views equal
     - the LEF and the three Liberty files in ``views/`` equal those that run K3 built from an empty folder, byte for byte
     - met
