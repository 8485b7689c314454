Trial clock tree
================

The first tree is the tool's own, built from the northwest pin with clock wires estimated on M5 and BUFx12-class buffers, and with the SRAM clock pins moved to ungated leaves of the register tree. No timing repair ran after it.

In run C the tree missed every budget. TritonCTS put the 76 clock gates on its separate macro tree::

    [INFO CTS-0011] Clock net "clk" for macros has 76 sinks.

and built each gated branch below its gate. The placer had left gates 20 to 55 um from their registers (``u_response_line.u_hold_gate`` drives 262 flops spread over 134 x 25 um, 35 um from their centroid), so those branches arrived last (``u_response_line.hold_data`` at 484 ps against 327 ps for ``u_response_line.staging_low``). Run E moved every gate to the centroid of its registers before the tree.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run C
     - Run E
     - Budget
   * - Insertion, mean (ps)
     - 383.8
     - 374.6
     - 320 planned
   * - Insertion, latest (ps)
     - 484.1
     - 413.8
     - 350
   * - Skew (ps)
     - 156.7
     - 96.6
     - 80
   * - Port registers, furthest from the mean (ps)
     - 70.3
     - 57.4
     - 47

At FF run E gave insertion 201 to 268 ps, skew 66.9 ps and port registers within 34.5 ps. The budgets are still missed at SS. Ungated registers arrive first (``u_egress.flit`` at 317 ps) and gated ones last (``u_packer.u_writeback_window.g_slot[1]`` at 414 ps), because the gated branches are not balanced against the register tree, and the first 110 ps go to two wire buffers and the root between the northwest pin and the core.

After the tree, setup at SS read -183.2 ps. The worst path ends at the enable of ``u_egress.u_gate.u_icg``, whose clock pin is early in the tree, and starts at ``u_retry.read_data[105]`` on a late gated branch, through the SEC-DED decode. The RTL is being changed so that every clock-gate enable comes from a register, and the tree work goes on from there.
