Registered clock-gate enables
=============================

After the trial tree of run E the worst setup path at SS, -183.2 ps, ended at the enable of ``u_egress.u_gate.u_icg``::

    u_retry.read_data[105] (gated branch, 393 ps) -> SEC-DED decode -> uncorrectable -> u_egress.u_gate.u_icg/ENA

A clock gate takes its clock from early in the tree and its enable from logic clocked late on a gated branch, so deep logic in front of an enable costs twice. The RTL was changed (commit c9d90a1) so that every gate enable comes from registers or one or two gates after them: each egress entry has its own gate enabled by the push offered before the SEC-DED check, the window's busy-slot set is a register, and the line buffer's holding register loads on every beat of its class. The ack range check was also split on wrap, which removed the placed worst path ``u_retry.ack_seq[0]`` to ``u_retry.read_pointer[7]``. The bench passes, and a lockstep run of both RTL versions over 624 bench runs (12 tests, 52 seeds) found no mismatch at the ports.

Run G placed and built the trial tree in ``build/rtlfix`` at 4 threads. The tree stage script was being edited at the same time, so the tree figures of run G are not yet tied to a committed script.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run E (442e7d3)
     - Run G (c9d90a1)
   * - Placed setup WNS (ps)
     - -13.3
     - +3.4
   * - Placed cells
     - 50,068
     - 48,306
   * - Setup WNS after the tree, unrepaired (ps)
     - -183.2
     - -73.1
   * - Hold WNS after the tree, unrepaired (ps)
     - -90.6
     - -57.9
   * - Insertion, latest (ps)
     - 413.8
     - 371.8
   * - Skew (ps)
     - 96.6
     - 76.3
   * - Port registers from the mean (ps)
     - 57.4
     - 38.0

The worst path after the tree is now ``u_packer.payload[*]`` at -73 ps from ``data_allowed`` through the slot mux, and the egress entry gates miss by up to 30 ps from ``phy_stall``, whose 470 ps input delay meets an early gate clock.
