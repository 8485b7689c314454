Closure runs
============

After run K, three changes were evaluated on their own databases: synthesis that maps small arrays to flops before Yosys folds them, a power grid with a smaller SRAM grid halo, denser M5 straps and wider M7 straps, and changes to the clock tree stage. None of them is in the flow yet. The new netlist changes the placement, and the tree that the stage builds on it has later outlying registers than run K's (see Clock tree), so the array mapping waits for a tree that holds up on any placement. The grid has been routed only together with the new netlist (run P). Runs L and M were stopped before routing, and run P, which took the array mapping, the trial grid and a third repair round together to detailed routing, stopped in the first repair round. Figures are at SS unless marked.

Synthesis of small arrays
-------------------------

The RTL comparison of the sign-off run failed on run K because 196 flops had no partner in the RTL. Yosys infers the small unpacked arrays of the packer, the windows and the counter block as memories, and its ``memory_share`` and ``opt_mem_widen`` passes fold the words of each into one wide word, so ``u_packer.credit[2][7]`` came out as ``u_packer.credit[0][23]``. Every register that reads those flops then differed in the random runs (346 registers, 5 outputs and 32 SRAM inputs). A Yosys script run right after the RTL is read (through ORFS's ``SYNTH_CANONICALIZE_TCL``) maps the arrays to flops. It fails on an array above ``SYNTH_MEMORY_MAX_BITS``, and with the bound set to 64 it stopped on the 80-bit counter array as it should.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - rtl, on the database after the tree repair
   * - run K
     - 48,977
     - 6,194.4
     - fail (outputs 5 of 248, registers 344 of 7766, macros 32 of 1338 differ)
   * - arrays mapped early
     - 48,826
     - 6,188.9
     - pass (7 of 7 items), equiv pass

Power grid
----------

VSS dropped almost twice as much as VDD on run K (5.50% against 2.92%). The bottom edge of each macro halo lands on a VSS rail under both macro pairs. pdngen cut the core M5 straps at the halo and dropped the via to that rail, so the rail at y = 90.72 under the write-back pair (x 60 to 132 um) was fed only from its ends, about 70 um of 18 nm M1 and M2. With that defect gone, both rails are limited by the current around the 15 feed points and by rail runs to the large clock buffers.

The trial grid gives the SRAM grid a halo of 2.025 um above and below, half a row less than the placement halo, M5 pairs every 2.7 um and M7 straps 0.544 um wide at a pair pitch of 4.8 um. M6, the bus layer, is unchanged. An own estimate with ``analyze_power_grid`` on run K's placement and power, fed at the same 15 points, read within 1 mV above signoff's figures at every pin of run K.

.. list-table::
   :header-rows: 1

   * - Grid (estimate on run K's placement)
     - VDD
     - VSS
     - M6 / M7 track share
   * - run K (signoff)
     - 2.92%
     - 5.50%
     - 24.1% / 24.1%
   * - halo only
     - 3.01%
     - 2.93%
     - 24.1% / 24.1%
   * - halo and M5 at 2.7 um
     - 2.63%
     - 2.69%
     - 24.1% / 24.1%
   * - halo, M5 at 2.7 um and M7 of 0.544 um at 4.8 um
     - 2.06%
     - 2.08%
     - 24.1% / 28.0%

Global routing of run K's placement with the new grid also ended with no overflow, but it took 22 congestion iterations against 13, and M5 lost 5.2% of its capacity.

Clock tree
----------

Three changes to the tree stage were tried on the new netlist and dropped. Each was judged by the latest register arrival with global-route parasitics (``estimate_parasitics -global_routing`` after a global route with clocks on M4 to M7), because on run K that estimate came within 0.5 ps of the extracted arrivals on average (standard deviation 7.3 ps), while the placement estimate that the tree stage uses read 16.7 ps early on average and up to 52 ps early on the gated branches below ``delaybuf_12_clk``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Placement estimate: latest, skew, port registers (ps)
     - Global-route estimate: latest, 99th percentile (ps)
   * - run K (old netlist, stage as committed)
     - 339.3, 66.1, 28.1
     - 381.3, 352.8
   * - run K's placement, padding trimmed by the global-route estimate
     - not taken
     - 363.4, skew 82.5, port registers 47.1 (stage report)
   * - new netlist, stage as committed
     - 344.4, 67.0, 32.2
     - 390.2, 361.7
   * - new netlist, SRAM leaf buffers beside the SRAM pins (run L)
     - 371.4, 93.9, 68.3
     - not run
   * - new netlist, SRAM leaf buffers beside the nearest leaf buffer (run M)
     - 337.4, 60.0, 34.6
     - 410.3, 362.4

Trimming the padding by the global-route estimate made the stage take 28 minutes instead of 2 and left the latest register where it was. Giving each SRAM a leaf buffer of its own took the clock-pin slew of ``u_ingress.writeback_valid`` from 79.4 to 57.2 ps in the global-route estimate, but four such buffers beside the SRAM pins loaded one upper net with long wires, and beside the leaf buffers they put the latest registers later still. The tree builder spreads the leaves of one upper net across the core (``clknet_2_3__leaf_clk_regs`` drives leaves from x = 38 to 180 um), and those leaves carry the latest registers. Run M's global routing read the core reset synchronizer at 611 ps after repair, and the run was stopped there.

Run P
-----

Run P used the new netlist, the stage's tree as committed, the trial grid with feed points moved onto its M7 straps, and repair rounds on the routed block with a setup margin of 35 ps, a third round, and Vt swaps that keep their wires. Global routing ended with no overflow and detailed routing with no marker. Extracted, the routed block read -51.1 ps of setup at SS (TNS -120.1 ps) and -39.1 ps of hold at FF, against -6.3 ps and -16.5 ps for run K. The first repair round then stopped in detailed routing::

    [ERROR DRT-1231] Pin u_packer.u_snoop_window.g_slot\[2\].header\[59\]$_DFF_P_/SE does not have access point

The pin lies on a net that the round had not touched. Destroying the wires of such nets as well and routing again is the known remedy, and it was not tried. The run was not taken further, so its IR drop, DRC and RTL comparison were not judged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run K
     - Run P
   * - after the tree repair (setup, hold at FF)
     - +1.5, +6.6
     - +0.1, +3.0
   * - global route, after repair (setup, TNS)
     - -29.0, -242.8
     - -145.5, -3,312.3
   * - routed and extracted (setup, TNS, hold at FF)
     - -6.3, -23.0, -16.5
     - -51.1, -120.1, -39.1
   * - detailed routing markers
     - 0
     - 0
