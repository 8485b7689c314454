TXL integration notes
=====================

TXL is hardened once and placed four times in the socket, once for each coherent-link port. Each copy connects to one caching agent on its west edge, to the PHY adapter and the receive side of its port on its east edge, and to APB and test on its south edge. The clock pin is at the northwest corner. The ports and registers are defined in TXL interface. These notes list what you must provide around the block.

Caching agent
-------------

- Reset the agent whenever you reset the core of TXL (``rst_n``). The two may leave reset in either order.
- The agent must hold no data credit after its reset. It raises ``agt_dat_credit_en`` once it counts credit pulses, and TXL then hands out 64 credits of each class. Pulses that TXL owes are held until ``agt_dat_credit_en`` is high, so none is lost when the agent leaves reset late.
- The agent sends the lines of a class in the order of that class's data-carrying headers, each as beat 0 followed by beat 1 in the next cycle.
- A data fault (a lone beat, a broken pair or a line sent without a credit) is fatal for line data. TXL sets ``STATUS.DATA_FAULT`` and stops placing data-carrying headers until the next core reset. Snoop requests and responses without data still go out.

Link partner
------------

- For full rate, the receive side must return each flit's ack on ``rxs_ack_seq`` within 250 cycles of the edge on which the flit was transferred. A longer round trip is still correct but lowers the flit rate.
- The receive side must nack an expected number once, and not again until it has accepted a good flit. It may nack the newest number plus one. It answers a replay of the newest flit it accepted with an ack of that number again, sends acks and nacks in the order it decides them, and is reset only with TXL's core. Set ``ACK_TIMEOUT`` to at least 510 cycles, the round trip plus a full replay (the default of 1,024 covers it).
- Write ``CREDIT_SNP``, ``CREDIT_RSP`` and ``CREDIT_WB`` with the partner's buffer count of each class before the link is first enabled. TXL loads them only on the first rise of ``LINK_EN`` after a core reset.
- After a core reset, TXL clears ``LINK_EN``, sets ``STATUS.CORE_RESET_SEEN`` and refuses writes to ``CTRL`` while ``STATUS.CORE_IN_RESET`` is set. Software must then reset the link partner, write the configuration and set ``LINK_EN`` again. Numbering restarts at 0.
- An APB reset alone keeps the link state (sequence numbers, retry buffer, link credits and counters), and the partner must not be reset. The packer stops at a flit boundary while replays and acks go on. The configuration registers return to their reset values, so software must write ``RETRY_LIMIT``, ``ACK_TIMEOUT`` and ``ERR_INJECT`` again before it sets ``LINK_EN``, because the core copies them on that rise.

Clocks and resets
-----------------

``clk`` is the core clock at 1.06 GHz (943 ps). ``pclk`` is the APB clock at 100 MHz and needs no phase or frequency relation to ``clk``. Both resets are asynchronous inputs, synchronized inside the block, and may be asserted and released at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 ``clk`` cycles or 4 ``pclk`` cycles, whichever is longer
   * - ``presetn``
     - 4 ``pclk`` cycles or 16 ``clk`` cycles, whichever is longer

At the nominal clocks both are 40 ns.

Port timing
-----------

The block is closed against the budgets below. Every port has a minimum delay of 0, is driven by a ``BUFx2_ASAP7_75t_L`` and carries a load of 4 fF. The time left inside the block is the period less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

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

The budgets count from the mean clock arrival at the block's port registers, which lie within 47 ps of it. The Liberty view of the block gives its port timing from the ``clk`` pin, so it includes the block's insertion delay (planned 320 ps, at most 350 ps). Balance the socket's clock to the agent and the PHY adapter against that delay.

Power
-----

The block's power pins are its M7 straps. The IR analysis feeds each rail at points on its M7 straps on a 50 um grid, which assumes that the socket's bumps, or its grid above the block, reach the block on that pitch. If the socket feeds the block more sparsely, the block's figures do not hold.

The block's static drop is held to 2.5% of the supply on each rail, measured from those feed points. This drop adds to the socket's own drop from the bumps to the feed points, so the socket's IR budget must leave room for both. The block's figures are estimates, because each SRAM is assumed to draw 3 mW.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, balanced to within 10% of each other. Hold ``scan_mode`` and ``scan_en`` low in functional operation. In test, hold ``scan_mode`` high and raise ``scan_en`` to shift. ``scan_en`` is also the test enable of every clock gate. During shift, drive ``clk`` and ``pclk`` from one tester clock at 100 MHz, because chains cross between the two domains through lockup latches that are timed only with both clocks on one waveform.
