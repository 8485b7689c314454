TXL specification
=================

TXL is the transmit link layer of one coherent-link port. It takes headers of three classes and line data from the caching agent, packs them into flits of three 64-bit slots, numbers each flit and protects it with a 16-bit CRC, keeps a SEC-DED protected copy for replay, and sends one 208-bit flit per cycle to the PHY adapter. Software sets it up over APB. The block is hardened once as a single flat level of about 50,000 cells and six SRAM macros, on ASAP7 with the metal stack trimmed to M1 to M7, and the socket places it four times. The core clock runs at 1.06 GHz.

The ports, flit format, format-selection rules and registers are defined in TXL interface and are not repeated here.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Contents
   * - ``txl_ingress``
     - Ingress registers for the three header channels and the data channel, class and data-flag bits, ``ready`` from queue space
   * - ``txl_hdr_queue`` (3)
     - Sixteen 64-bit header entries in flops, one clock gate per entry, and the three refill words for the packer window, chosen from registered pointers
   * - ``txl_line_buffer`` (2)
     - The 64-line buffer of one class on two line macros, write holding registers, the 512-bit staging register with its bypass, and the agent data credits
   * - ``txl_packer``
     - Format selection, the lookahead windows (``LOOKAHEAD`` visible entries a class and one refilled ahead), link credit counters, header slot mux and data slot mux
   * - ``txl_crc``
     - Sequence number and CRC-16
   * - ``txl_retry``
     - Retry-buffer writes with SEC-DED encoding, ack and nack tracking, replay, time-out, retry limit, SEC-DED decoding
   * - ``txl_egress``
     - Egress register, two-entry skid, replay mux
   * - ``txl_regs``
     - APB slave, configuration, error counters and every clock-domain crossing
   * - ``txl_ram_retry``
     - Wrapper of ``fakeram_256x128``
   * - ``txl_ram_line``
     - Wrapper of ``fakeram7_64x256``
   * - ``txl_clock_gate``
     - Wrapper of the kit's integrated clock gate, with ``scan_en`` on its test enable
   * - ``txl_sync``
     - Two-flop synchronizer
   * - ``txl_reset_sync``
     - Two-flop reset synchronizer, the only load of a raw reset input

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level, top module and sign-off name
     - ``txl``
   * - Core clock
     - Port and SDC clock ``clk``
   * - APB clock
     - Port and SDC clock ``pclk``
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low and asynchronous
   * - Modes
     - ``func`` (``scan_en`` and ``scan_mode`` held low) and ``shift`` (both held high)
   * - Port prefixes
     - ``agt_`` agent ingress, ``phy_`` egress to the PHY adapter, ``rxs_`` receive side, ``apb_`` APB, ``scan_`` test
   * - Size parameter
     - ``LOOKAHEAD`` on ``txl``, 4 in this build, legal from 2 to 6

Pipeline and latency
--------------------

A header passes five registers from acceptance to transfer. Edge ``E`` is the rising edge on which the header is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - ``E``
     - Ingress register
   * - ``E + 1``
     - Header queue entry, and the packer window when it has room
   * - ``E + 2``
     - Payload register, after format selection, credit and pointer update and the slot mux
   * - ``E + 3``
     - CRC register, with the sequence number and CRC
   * - ``E + 4``
     - Egress register, after the replay mux. The retry-buffer write is prepared here.
   * - ``E + 5``
     - The flit is transferred to the PHY adapter

The uncontended latency is therefore 5 cycles against the specification's limit of 7. The two spare cycles are kept in reserve and must not be spent on staging the slot mux or the replay mux. A later fix that needs a register in the path can use them without breaking the limit.

Format selection closes one loop in a single cycle, from the window and credit flags through the chosen format to the pop counts and the pointer, window and credit updates. A second stage would cost one flit per decision, so every flag that the loop reads (entry valid, carries data, line staged, credits of at least 1, 2 and 3) must come straight from a register. The window is refilled from the queue storage by a read that depends only on registered pointers.

``phy_stall`` reaches only the egress register and its skid. Every earlier stage sees a registered copy, which is why the skid holds two entries.

For a data-carrying header the latency counts from the later of the header's acceptance and the acceptance of beat 0 of its line. The staging bypass (see Memories) keeps such a header at 5 cycles when its beats arrive with it.

Format selection
----------------

The rules are given in TXL interface, Format selection. This section gives the reasoning behind them.

A line needs nine slots, one for its header and eight for its data. Because a data-carrying header is the last header of its flit and its data follows at once, a write-back header in slot 0 fills exactly three flits: the header with words 0 and 1, then words 2 to 4, then words 5 to 7. A sustained write-back stream therefore takes three flits a line with no empty slot. Allowing only one line in flight keeps the data slot mux to one line's 512 bits and keeps the receiver's framing simple.

``LOOKAHEAD`` sets how many queued headers of each class the packer can see. It matters mainly for responses. A response with data is held back until its line is staged, and a response without data may pass it only from within the window. A deeper window fills more slots under mixed traffic, while a shallower one reduces the window flops and the number of candidates each slot mux must choose from. Each window keeps one header more than the packer can see, so that a header can move up into the place of one that leaves before the queue learns of the pop. The windows therefore hold ``3 x (LOOKAHEAD + 1) x 64`` flops, which is 576 at 2, 960 at 4 and 1,344 at 6. The window is refilled with at most three headers a class per cycle at any depth, and the queue counts the room from the window count at the start of the cycle, because the pops of the cycle are decided too late to cross to the queue. If you change ``LOOKAHEAD`` within its legal range, the window size and the slot fill change, but the wiring between the queues and the packer does not.

Link protocol
-------------

The rules at the ports are given in TXL interface, Sequence numbers and the link protocol. The points below explain the limits that the partner and the testbench rely on.

Sequence numbers
~~~~~~~~~~~~~~~~

Numbers are 8 bits, but at most 255 may be outstanding. One number always stays free, so the outstanding range from the oldest to the newest number is never ambiguous after a wrap, and the newest number plus one never names a live flit. The sequence number is not sent. It is folded into the CRC, so a receiver that expects another number sees a CRC error and drops every flit after a lost one until the replay arrives.

Round trip
~~~~~~~~~~

To send a new flit every cycle, each of the 255 numbers must be free again 255 cycles after it was taken. With a round trip of ``L`` cycles, from the edge on which a flit is transferred to the edge on which its ack is sampled, a number is held for:

- 3 cycles from format selection (edge ``E + 2``) to transfer (edge ``E + 5``),
- ``L`` cycles of round trip,
- 2 cycles to be reusable, one into the receive-side input register and one for the format selection to see the number free.

Full rate needs ``3 + L + 2 <= 255``, so ``L <= 250``. The flag that tells the format selection a number is free must be computed from the ack input register directly. One more register stage would raise the hold time to 256 cycles and lose one flit in 256 at the limit.

Replay and time-out
~~~~~~~~~~~~~~~~~~~

On a nack or a time-out the packer stops at a flit boundary. A replay reads the retry buffer only after every numbered flit in the pipeline has been written to it, and numbered flits not yet sent are dropped from the egress register and skid, because the replay sends them from the buffer. Replayed flits take no link credit.

The time-out counter runs only while the oldest outstanding flit has been sent and ``phy_stall`` is low. A flit stalled at the egress is therefore never timed out, however long the stall lasts. The default ``ACK_TIMEOUT`` of 1,024 cycles is about four times the longest round trip allowed.

A replay counts against ``RETRY_LIMIT`` only once its first flit has been sent, and the count clears when the oldest outstanding number moves. The link fails when a replay is called for and the count is already at or above the limit. An uncorrectable SEC-DED error on a replay read also fails the link, because the stored flit cannot be rebuilt.

Receive-side rules
~~~~~~~~~~~~~~~~~~

Two rules apply to the partner, and without them a single bit error can fail the link.

- The receive side must nack an expected number once, and not again until it has accepted a good flit. A receiver that nacked every bad flit would send one nack for each flit already in flight behind the damaged one, and each would count as a replay long before the first replay could be acked. A lost nack or a damaged replay is recovered by the time-out.
- A nack may name the newest number plus one. This frees every outstanding number and replays nothing. It covers the case where the last acks of a burst are lost, the time-out replays flits that the receiver already holds, and the receiver nacks the number it expects next.

Link credits
~~~~~~~~~~~~

The link credit counters are loaded from ``CREDIT_SNP``, ``CREDIT_RSP`` and ``CREDIT_WB`` only on the first rise of ``LINK_EN`` after a core reset. A later rise, for example after an APB reset alone, keeps the live counters. Reloading them would grant credits for partner buffers that are still full, and the excess flits would be acked and lost.

Data faults
~~~~~~~~~~~

Lines are matched to their headers only by order within a class. A lost or extra beat therefore shifts every later line onto the wrong header, and every flit still carries a good CRC, so the receiver cannot detect it. For this reason a data fault is fatal for line data. TXL places no new data-carrying header after a fault, but still sends the data slots of a line whose header has already been placed, so that the receiver's slot framing stays intact. Only a core reset, which also resets the agent, aligns the two sides again.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 36 20

   * - Instances
     - Macro
     - Use
     - Size (um)
   * - ``u_retry_lo``, ``u_retry_hi``
     - ``fakeram_256x128``
     - Retry buffer, flit bits 103:0 and 207:104, addressed by sequence number
     - 16.72 x 84
   * - ``u_wb_beat0``, ``u_wb_beat1``
     - ``fakeram7_64x256``
     - Write-back lines, beat 0 and beat 1
     - 33.25 x 46.8
   * - ``u_rsp_beat0``, ``u_rsp_beat1``
     - ``fakeram7_64x256``
     - Snoop-response lines, beat 0 and beat 1
     - 33.25 x 46.8

The total macro area is 2 x 1,404.48 + 4 x 1,556.1 = 9,033.4 um2.

Each half of a flit is stored as a (112,104) SEC-DED codeword, 104 data bits and 8 check bits. Seven Hamming check bits cover 104 data bits (2^7 = 128 >= 104 + 7 + 1), and an overall parity bit adds double-error detection. The upper 16 bits of each 128-bit word are written as zeros. ``ERR_INJECT`` lets the testbench exercise the code from the ports.

All six macros are single-port. The retry macros never see a conflict, because they are written by new flits and read only during a replay, when no new flit is numbered, and a replay reads only after every numbered flit has been written. A line macro is written once and read once for each line. When a write meets the staging read on the same macro, the read goes first and the write waits one cycle in a holding register. Writes to one macro are at least two cycles apart, because the two beats of a line go to different macros. A class reads at most one line in three cycles, because its staging register holds each line until the eight data slots (three flits) have been sent. One holding register per macro is therefore enough. A line counts as staged only after both of its writes have landed. Its buffer, and one agent credit, is returned once the line is in the staging register.

A line that arrives while its class's staging register is free and no older line of that class is buffered bypasses the macros and goes straight into staging. It counts as staged once beat 0 is there. Beat 1 follows in the next cycle, and the header's own flit carries at most words 0 and 1, which are both in beat 0. Without the bypass, a write-back header whose beats arrive with it would wait for the write, the read and the staging flag and leave after 8 cycles.

The kit's model of ``fakeram_256x128`` ORs writes into the stored word, and ``fakeram7_64x256`` ships no model. The project therefore supplies its own simulation model of each.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - Core. Enters at the northwest corner.
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB. Asynchronous to ``clk`` in ``func``.

In ``shift`` both clocks come from one tester clock at 100 MHz. The shift constraints define them with one waveform and no clock group, so that the lockup latches where a chain crosses from one domain to the other are timed. Only ``func`` declares the two clocks asynchronous.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Each reset input drives only its own ``txl_reset_sync``, and the other domain sees it as a synchronized status.

Reset lengths
~~~~~~~~~~~~~

A reset must last long enough to pass its own synchronizer, clear every register that it resets, and be seen by the other domain. The other domain samples the status with a two-flop synchronizer, so the status must stay high for at least one full period of the sampling clock plus setup and hold margin. Only then is one edge guaranteed to sample it cleanly even if the edge before it went metastable.

For ``rst_n`` the core needs 2 ``clk`` edges for its reset synchronizer and 2 more to open the clock gates and clear the pipeline, the skid, the queue and retry pointers and its half of any counter handshake. The APB side needs up to 1 ``pclk`` period for a clean sample, 1 more for the second synchronizer stage, and 1 to clear ``LINK_EN``, set ``CORE_RESET_SEEN`` and abandon a counter access. The core must then see ``LINK_EN`` low through its own synchronizer (2 ``clk`` cycles, 1.9 ns) before it leaves reset, to avoid taking a stale ``LINK_EN`` as a new rise. That gives 3 ``pclk`` cycles plus 1.9 ns, rounded up to 4 ``pclk`` cycles (40 ns). Counted in ``clk`` cycles, the core's own 4 edges and one full ``pclk`` period for the clean sample (10.6 cycles) come to 14.6, rounded up to 16. This term binds only when ``clk`` runs below 400 MHz, as it does in ``shift``.

For ``presetn`` the APB side needs 2 ``pclk`` edges for its synchronizer and 1 to clear its registers, ``LINK_EN`` and its half of a counter handshake, with 1 cycle of margin. The APB reset clears the counter request, which the core sees through its request synchronizer, and the core drops its acknowledge within 3 ``clk`` cycles. The same 16 ``clk`` term applies for a slow ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles or 4 ``pclk`` cycles, whichever is longer (40 ns at the nominal clocks)
   * - ``presetn``
     - 4 ``pclk`` cycles or 16 ``clk`` cycles, whichever is longer (40 ns at the nominal clocks)

Crossings
~~~~~~~~~

Every path between ``clk`` and ``pclk`` is one of the following. There is no other.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - ``LINK_EN``
     - ``pclk`` to ``clk``
     - Level through ``txl_sync``
   * - Configuration (``CREDIT_*``, ``RETRY_LIMIT``, ``ACK_TIMEOUT``, ``ERR_INJECT``)
     - ``pclk`` to ``clk``
     - Held data. It is written only while ``LINK_EN`` is low and copied into core registers on the rise of the synchronized ``LINK_EN``. The core reads only its copies.
   * - Counter read and clear request, with the clear mask
     - ``pclk`` to ``clk``
     - Four-phase request through ``txl_sync``, the mask held with it
   * - Counter acknowledge, with the counter value
     - ``clk`` to ``pclk``
     - Four-phase acknowledge through ``txl_sync``, the value held until the request falls
   * - Core reset status
     - ``clk`` to ``pclk``
     - Level through ``txl_sync``
   * - ``LINK_ACTIVE``, ``LINK_FAILED``, ``DATA_FAULT``
     - ``clk`` to ``pclk``
     - Independent levels, each through ``txl_sync``

Each side clears its own half of the counter handshake in its own reset. The APB side sees the core reset as a status and the core sees the APB reset as a falling request, so a reset of one side alone never leaves the handshake waiting.

Test
~~~~

Scan replaces every flop with an ``SDFH`` cell after synthesis and stitches eight chains by location, balanced to within 10%. A chain changes clock domain only through a lockup latch and never ends on the first stage of a synchronizer. Every register group with an enable (queue entries, windows, line staging, payload and CRC stages, retry read data, configuration) is clock-gated through ``txl_clock_gate``, whose test enable is ``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed. The die is 226.368 x 141.48 um (32,026.5 um2), 1.6:1 with its long side east-west. It holds a core of 222.048 x 137.7 um, 510 rows of 4,112 sites, whose origin is 2.16 um (eight rows) from the west and south die edges. The east margin is also 2.16 um, and the north margin is 1.62 um (six rows).

The core is sized from the architecture, not from a netlist. About 6,804 um2 of cells after the scan swap and 9,033.4 um2 of macros need (6,804 + 9,033.4) / 0.52 = 30,457 um2 at the starting utilization of 52%.

The height is set by the line staging band. The write-back pair sits at the highest point of the 2.16 um grid where it fits below the north core edge. In a core of 510 rows (137.7 um) that point is y 90.72 um, just below the edge, and the band between the line pairs keeps 43.92 um. A core even one row lower drops the pair to 88.56 um, which takes 45 M4 tracks and 56 M2 tracks from the band.

The width of 4,112 sites (222.048 um) makes the die exactly 1.6:1 with these margins. The core then has 30,576 um2, which gives 51.8% at the planned cell area. The die stays under the goal of 32,100 um2.

The utilization that results depends on the netlist, and the floorplan stage prints it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Netlist
     - Utilization at the floorplan
   * - Planned, 6,804 um2 of cells
     - 51.8%
   * - Freeze candidate (commit ``c9d90a1``)
     - 51.6%
   * - One more window place for each class (commit ``1a1ddd3``)
     - about 52.7%

Macro placement
~~~~~~~~~~~~~~~

Data flows from west to east. The fakeram pins lie on the macro's west side at R0, so the orientation decides which band each macro faces. Macro origins are on the site grid in x and on a 2.16 um grid in y. That grid is whole rows (0.27 um) and whole M4 tracks (0.048 um), so every M4 pin of a macro lies on a routing track. The line pairs start at 62/225 of the core width and the retry pair at 172/225, each rounded down to the site grid. Where a pair stands back to back, the second origin is rounded up to the next site, which leaves a gap of less than one site. The coordinates below are core coordinates.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - Instance
     - Orient
     - x (um)
     - y (um)
     - Faces
   * - ``u_wb_beat0``
     - R0
     - 61.182 to 94.432
     - 90.72 to 137.52
     - West, ingress
   * - ``u_wb_beat1``
     - MY
     - 94.446 to 127.696
     - 90.72 to 137.52
     - East, packer
   * - ``u_rsp_beat0``
     - R0
     - 61.182 to 94.432
     - 0 to 46.8
     - West, ingress
   * - ``u_rsp_beat1``
     - MY
     - 94.446 to 127.696
     - 0 to 46.8
     - East, packer
   * - ``u_retry_lo``
     - R0
     - 169.722 to 186.442
     - 25.92 to 109.92
     - West, CRC stage
   * - ``u_retry_hi``
     - MY
     - 186.462 to 203.182
     - 25.92 to 109.92
     - East, egress

The write-back pair sits at the north edge and the response pair flush with the south edge. The write-back origin is the highest point of the 2.16 um grid that fits, which leaves 0.18 um above the pair. The macro halo covers that strip, so no cell row runs there. Beat 0 faces the ingress, which writes it, and beat 1 faces the packer. The retry pair faces the CRC stage on its west side and the egress band on its east side. It is centred on the core height to the nearest point of the 2.16 um grid, which is y 25.92 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - ``clk``, ``rst_n``
     - 2
     - Northwest corner, west of the write-back pair
   * - West
     - ``agt_*``
     - 460
     - Spread along the edge
   * - East
     - ``phy_*``, ``rxs_*``
     - 234
     - Spread along the edge
   * - South
     - ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
     - 101
     - East of the response pair, scan pins in the east part

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Band
     - Width (um)
     - Contents
   * - West band
     - 61.18 (x 0 to 61.18)
     - Ingress registers, header queues, refill selection
   * - Line staging band
     - 43.92 (y 46.8 to 90.72)
     - Write holding registers, staging, east-west crossing
   * - Packer band
     - 42.03 (x 127.70 to 169.72)
     - Windows, format selection, slot muxes, CRC
   * - North and south of the retry pair
     - 27.78 and 25.92
     - Retry control, SEC-DED, APB logic in the south
   * - East band
     - 18.87 (x 203.18 to 222.05)
     - Egress register, skid, replay mux

Every pin edge keeps a channel of at least 8 um between the pins and the nearest macro, and pins are placed only outside the spans of the flush macros. These widths are before macro halos.

East-west crossing
~~~~~~~~~~~~~~~~~~

The tightest cut is the north-south line through the line-macro span (x 61.2 to 127.7), which every signal from the west band to the packer must cross.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Signals
     - Wires
   * - Refill words, 3 classes x 3 words x 64 bits
     - 576
   * - Beat 0 read data, 2 classes x 256 bits
     - 512
   * - Beat 1 write data, address and enables
     - 264
   * - Control, about
     - 100
   * - Total
     - 1,452

The macros block M1 to M4, so over them only M6 runs east-west. In the line staging band M4 joins it. Over the core height of 137.7 um, M6 at a 64 nm pitch has 2,152 tracks, of which the straps take 24.2% as the floorplan check counts them (see Power grid), leaving about 1,630. M4 at a 48 nm pitch adds 915 tracks in the 43.92 um band and carries no straps. The cut therefore has about 2,545 tracks and the crossing uses 57% of them, before the global router's derating. M2 in the band adds about 1,060 tracks after rails but is kept for cell access. Because the refill words are chosen in the west, the count does not change with ``LOOKAHEAD``. The cut report after global routing confirms the margin on each run (TXL physical flow, section Routing).

Clock tree
----------

The clock enters at the northwest corner, and the farthest sinks, in the retry and egress bands, lie up to 222 um east and 138 um south of it. The ``clk`` tree is built by the flow's own script in three parts, so every ``clk`` register and SRAM sees the same number of stages, apart from the relays described below:

- a trunk of buffers from the pin to the root at the centre of the core,
- an H from the root to the centres of the two halves and then of the four quadrants,
- in each of 4 x 4 regions, taps, branch drivers and leaves.

A branch driver is either a clone of a clock gate or a buffer for the ungated registers of its region. Each clock gate is cloned once for every region that holds enough of its registers, so a gated branch does not spread across the core. A group of more than 128 registers (eight full leaves) is cut in two with a clone each. A gate with sixteen leaves over 46 um arrived 55 ps later on routed wires than in the placement estimate, and as the largest ICG it had no step left for the tuning. Each SRAM clock pin has a leaf buffer of its own beside the pin and a tap of its own beside the leaf, driven from the quadrant buffer, so the pin has one stage fewer than the registers and no share of a loaded tap, and can be scheduled early for hold (see Clock schedule for hold). Port registers have leaves of their own, so their arrival can be held near the mean. No net of the H is longer than about 60 um. With routed wires, a root net with four 90 um arms put 200 ps of slew on the quadrant buffers. A tap more than 45 um from its quadrant buffer is reached through a relay buffer (``BUFx12f``) halfway, and the registers below it see one stage more. A quadrant net that reached eight taps over 72 by 60 um put 185 ps of slew on its farthest tap, and the leaves below it arrived about 50 ps after the rest (run D1). The small ``pclk`` domain gets the tree builder's own tree.

The tree is tuned by resizing only. Taps, branch drivers and leaves move one size step toward the mean arrival of the registers, first with the placement estimate and again with global-route parasitics. After them each SRAM pin's leaf and tap step toward the pin's own target. The global-route stage tunes twice, the second time on routes built after the first tuning. The budgets are set for global-route parasitics, because on run K those came within 0.5 ps of the extracted arrivals on average, while the placement estimate read 16.7 ps early.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Budget, global-route parasitics
     - Limit at each corner
     - Checked by
   * - Latest insertion delay, registers
     - 330 ps at SS
     - 
     - Project script
   * - Latest insertion delay, every sink
     - 
     - 350 ps
     - Project script
   * - Skew, registers
     - 55 ps at SS
     - 
     - Project script
   * - Skew, every sink (registers and SRAM clock pins)
     - 65 ps at SS
     - 80 ps
     - Project script
   * - SRAM clock pin from its target
     - 5 ps at SS
     - 
     - Tree and global-route stages
   * - Port registers from the mean arrival
     - 30 ps at SS
     - 47 ps (5% of the period)
     - signoff ``clocks``, project script
   * - Clock-pin slew
     - 55 ps at TT
     - 60 ps at TT
     - signoff ``clocks``

Port budgets count from the mean clock arrival at the registers, so a port register that arrives early or late loses that time from its port path.

Insertion budget
~~~~~~~~~~~~~~~~

Every path from the pin to a register passes the stages below. The cells are SLVT. Taps, branches and leaves start at the sizes shown and are then tuned. The delays of run R are those of the clock path to ``u_response_queue.g_entry[1].header[56]``, the register nearest the mean arrival, on the extracted final block without derates. Each stage's delay includes the wire into it, and the leaf's includes the wire to the register. The driving cell of the ``clk`` port adds 7.6 ps ahead of the trunk, which the arrivals of the clock tree check leave out.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - Cell
     - Delay at SS, run R extracted
   * - Trunk
     - 2 x ``BUFx24``
     - 62.9 ps (23.4 and 39.5 ps)
   * - Root
     - ``BUFx24``
     - 51.9 ps
   * - Half
     - ``BUFx24``
     - 43.7 ps
   * - Quadrant
     - ``BUFx16f``
     - 29.6 ps
   * - Tap
     - ``BUFx12f``
     - 62.6 ps (``BUFx16f`` in run R)
   * - Branch
     - Clock gate or buffer, sized by its leaves
     - 27.0 ps (``ICGx3`` in run R)
   * - Leaf
     - ``BUFx4f``
     - 29.5 ps (``BUFx6f`` in run R)
   * - Total
     - 
     - 307.2 ps at this register. The latest register is at 347.4 ps (``make check-clock``), against the 330 ps budget and the 350 ps limit.

Clock schedule for hold
~~~~~~~~~~~~~~~~~~~~~~~

The fakeram Liberty has one table for every corner: 50 ps of setup and of hold on every input and 218 ps from clock to output. A register clocked together with a macro therefore needs about 45 ps of added delay on each write path at FF, where hold is checked with 8 ps of uncertainty. Release 1.2 hung each SRAM leaf on the branch of its region and never tuned it, so its six pins arrived at 292 to 354 ps at SS, and 1,667 hold cells sat on the paths into them. The SRAM clock pins are now scheduled ahead of the registers that write them.

The hold slack at FF of a path into a macro is the launch (early) plus the register's clock to output and the path delay, less the macro's capture (late) plus 8 ps uncertainty and the 50 ps hold, plus the reconvergence credit for the common part of the two clock paths. The 5% OCV counts only on the part that differs, which runs from the tap or the quadrant buffer down. A pin moved earlier by a given time at SS moves by about 0.85 of it at FF, the ratio of the register skew at FF to that at SS in run Z4 (54.0 ps against 63.3 ps). The target that leaves no padding on a macro is therefore its arrival at SS plus its worst unpadded hold slack at FF divided by 0.85. The unpadded slack is the slack with the delay of the hold cells on the path taken out, read from run Z4's extracted block by ``make sram-paths``. Moving a pin earlier costs the same time on the setup of its inputs, and the setup slack at SS of every input path bounds the move.

.. list-table:: SRAM write paths in run Z4 (extracted; launch and capture at FF; slack in ps)
   :header-rows: 1
   :widths: 14 28 8 8 8 9 9 8 8

   * - SRAM
     - Registers writing data, address and control
     - Pin at SS
     - Launch
     - Capture
     - Unpadded hold at FF
     - Setup in at SS
     - Setup out at SS
     - No-padding target
   * - ``u_retry_lo``
     - ``u_crc.crc_flit``, ``u_retry.inject_armed``, ``u_core_regs.inject_config``; ``u_retry.read_pointer``, ``u_crc.crc_seq``; ``u_crc.crc_valid``
     - 310.9
     - 172 to 189
     - 232.1
     - -50.6
     - 174.2
     - 602.3
     - 251.4
   * - ``u_retry_hi``
     - ``u_crc.crc_flit``, ``u_core_regs.inject_config``; ``u_retry.read_pointer``, ``u_crc.crc_seq``; ``u_crc.crc_valid``
     - 314.8
     - 172 to 191
     - 236.0
     - -46.8
     - 123.4
     - 588.2
     - 259.7
   * - ``u_rsp_beat0``
     - ``u_response_line.hold_data``; ``read_low_line``; ``low_pending``
     - 296.0
     - 177 to 187
     - 221.0
     - -16.3
     - 233.6
     - 506.0
     - 276.8
   * - ``u_rsp_beat1``
     - ``u_response_line.hold_data``; ``hold_address``; ``low_pending``, ``hold_valid``
     - 292.3
     - 177 to 187
     - 217.1
     - -30.1
     - 242.4
     - 508.2
     - 256.9
   * - ``u_wb_beat0``
     - ``u_writeback_line.hold_data``, ``u_ingress.beat_data``; ``hold_address``, ``read_low_line``, ``write_line``; control
     - 335.5
     - 176 to 201
     - 258.1
     - -56.8
     - 87.5
     - 478.8
     - 268.7
   * - ``u_wb_beat1``
     - ``u_writeback_line.hold_data``, ``hold_valid``; ``write_line``, ``read_high_line``; ``read_high_line``, ``dropping``
     - 354.3
     - 176 to 192
     - 277.3
     - -95.3
     - 107.9
     - 517.1
     - 246.4 (setup bound; 242.2 for hold)

The writers stay where they are. The ``hold_data`` beats of both lines and ``u_ingress.beat_data`` are captured from ``agt_dat_data``, whose minimum input delay is 0, so moving them later would move the padding onto about 260 input ports. The CRC and retry registers that write the retry pair are fed from other registers through the SEC-DED encoder, whose data bits pass straight through, so a later leaf would take about 21 ps of hold need onto as many D inputs as it relieves at the macro.

The skew over every sink sets the other bound. Every target lies at least 60 ps after the latest register at SS, so that a pin within 5 ps of it keeps the skew over every sink within 65 ps in the global-route estimate, which leaves 15 ps of the 80 ps limit for the scatter between estimate and extraction. On run Z4's register window (latest 331.4 ps, bound 271.4 ps) every no-padding target but one lies before that bound. The bound lies 5.4 ps before that of ``u_rsp_beat0``, which costs only setup slack on its inputs, of which they have 233.6 ps. The bound therefore sets every target:

    target = latest register arrival at SS - 60 ps

The tree stage and the global-route stage compute it from the registers' arrivals in their own estimate and step each SRAM leaf, and then its own tap, along the buffer ladder toward it, keeping the pin's slew within 55 ps. A pin whose tap is already the smallest cell of the ladder, and whose leaf cannot shrink within that slew, stays earlier than its target. The repair on the routed block therefore swaps the leaf of each SRAM pin that arrives more than 72 ps before the latest register at SS in the extraction from SLVT to LVT, which keeps every wire and moves the pin about 6 ps later at SS and 2 ps at FF, so the skew over every sink keeps about 8 ps of its limit. The padding that the schedule leaves is the worst unpadded slack at FF less 0.85 of the move. On run Z4's window it is:

.. list-table:: Hold padding left on the SRAM inputs at the worst pin, estimated at FF
   :header-rows: 1
   :widths: 20 20 20 40

   * - SRAM
     - Move at SS
     - Padding left
     - Note
   * - ``u_retry_lo``
     - 39.5 ps
     - 17.0 ps
     - control pins; data 5.4 ps
   * - ``u_retry_hi``
     - 43.4 ps
     - 9.9 ps
     - data pins
   * - ``u_rsp_beat0``
     - 24.6 ps
     - none
     - 
   * - ``u_rsp_beat1``
     - 20.9 ps
     - 12.3 ps
     - data pins
   * - ``u_wb_beat0``
     - 64.1 ps
     - 2.3 ps
     - data pins
   * - ``u_wb_beat1``
     - 82.9 ps
     - 24.8 ps
     - data pins

These figures rest on the abstract SRAM model, whose one table serves every corner, and on one run's placement, so they are estimates. The hold repair still sets the padding that the block gets, and ``make count-hold`` counts it by where each cell ends. In test N5 at global route, 148 hold cells remained on the SRAM inputs against 1,664 in run Z4, 146 of them into ``u_wb_beat1``, whose estimate above leaves the most. The other pins arrived up to 14 ps before their targets (``runs/release.rst``), which removed most of the rest.

The chains are ordered by leaf for the same reason. The flops of one leaf are consecutive in a chain, and where a chain passes to another leaf it goes from the later leaf to the earlier one wherever the order allows, so the capturing flop's clock does not arrive after the launching flop's.

Power grid
----------

The grid uses M1 and M2 rails along the rows, M5 straps over the core and, more densely, over each SRAM, and M6 and M7 straps. The trimmed technology has no layer above M7, so the power grid shares M6 and M7 with the signals. The platform is derived from the installed kit at build time by a script that only removes M8, M9, their vias and every rule or setting that names them, so the kit's rule decks still apply.

A strap of width ``w`` with spacing ``s`` to the nearest signal track blocks about ``(w + s) / pitch`` tracks. The share of a layer taken by a VDD and VSS pair at pair pitch ``P`` is ``2 (w + s) / P``. Counted as the floorplan check counts M6 and M7, with every track that would come within the wide-metal spacing of a strap, the measured shares are higher.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 9 10 13 17 17

   * - Layer
     - Direction
     - ``w`` (um)
     - ``s`` (um)
     - Pitch (um)
     - Pair pitch ``P`` (um)
     - Track share by ``2 (w + s) / P``
     - Measured track share
   * - M5
     - Vertical
     - 0.120
     - 0.072
     - 0.048
     - 5.400
     - 8 of 112.5, 7.1%
     - 27.5% over the whole core
   * - M5 over the SRAMs
     - Vertical
     - 0.216
     - 0.072
     - 0.048
     - 1.350
     - 12 of 28.1, 42.7%
     - about 57% over the macros
   * - M6
     - Horizontal
     - 0.288
     - 0.096
     - 0.064
     - 3.456
     - 12 of 54, 22.2%
     - 24.2%
   * - M7
     - Vertical
     - 0.544
     - 0.096
     - 0.064
     - 4.800
     - 20 of 75, 26.7%
     - 28.1%

M6 and M7 stay under the limit of 30%. M6 is the bus layer of the east-west crossing, so it keeps the pitch of the plan, and the grid is strengthened on M7 instead. The M5 straps over each SRAM tie its M4 supply bars to the M6 straps, and their density lowers the drop at the middle of the macro. The SRAM grid's halo is 2.025 um above and below each macro, half a row short of the placement halo, so no M1 rail under a macro pair ends at the halo without a via. Such a rail, fed only from its ends, caused the 5.50% VSS drop of run K.

IR drop
~~~~~~~

The power pins are the M7 straps. For sign-off, each rail is fed at points on its M7 straps on a 50 um grid, which stands for the bump pitch, not along whole straps. The limit is a static drop of 2.5% on each rail, 17.5 mV at the 0.7 V typical supply. The SRAMs have no real power view. The requirements assume 3 mW for each SRAM, and sign-off counts each SRAM at its Liberty power plus 3 mW, which is stricter, so meeting it meets the requirements. Every IR figure of this block is an estimate on that basis.

Before routing, the flow's own estimate must read at most 2.3% on each rail, which keeps 0.2 points of the limit in hand. On run K the estimate read VDD 0.14 points above sign-off. It does not reproduce the VSS defect of run K.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Grid
     - VDD
     - VSS
   * - Run K, sign-off
     - 2.92%
     - 5.50%
   * - Run K, own estimate
     - 3.06%
     - 3.15%
   * - Fixed outline, SRAM M5 of 0.12 um every 5.4 um
     - 2.63%
     - 2.57%
   * - Fixed outline, SRAM M5 of 0.12 um every 2.7 um
     - 2.48%
     - 2.41%
   * - Fixed outline, SRAM M5 of 0.12 um every 1.35 um
     - 2.31%
     - 2.23%
   * - Fixed outline, SRAM M5 of 0.216 um every 1.35 um (chosen)
     - 2.12%
     - 2.08%

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Figure
     - Budget
     - Measured by
   * - Period
     - 0.943 ns (1.06 GHz) at SS 0.63 V 100 C, hold also at FF
     - signoff ``slack``
   * - Uncertainty and derate
     - 30 ps setup, 8 ps hold, 5% OCV
     - signoff ``sdc``
   * - Size
     - 50,000 cells at ``LOOKAHEAD`` 4. The limits set 100,000 cells, and signoff fails above 1.5 times that.
     - First synthesis, signoff ``size``
   * - Latency
     - 5 cycles planned, 7 allowed
     - Testbench figure ``header_latency``, signoff ``goals``
   * - Throughput
     - One flit per cycle, at least 2.7 filled slots a flit
     - Testbench figures ``flit_rate`` and ``slot_fill``, signoff ``goals``
   * - Insertion delay and skew
     - 350 ps and 80 ps at each corner
     - Project script
   * - Port registers
     - Within 47 ps of the mean clock arrival
     - signoff ``clocks``
   * - SLVT share
     - At most 25% of cells
     - Project script
   * - IR drop
     - 2.5% on VDD and on VSS, each SRAM at its Liberty power plus 3 mW
     - signoff ``ir``
   * - M6 and M7 straps
     - At most 30% of the tracks of each layer
     - Project script
   * - Layers above M7
     - No shape in the GDS
     - Project script
   * - Macro area
     - Six macros at full size, 9,033 um2
     - signoff ``goals``
   * - Die area
     - At most 32,100 um2
     - signoff ``goals``
