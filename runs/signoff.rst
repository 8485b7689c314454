Sign-off
========

Release 1.6 (run K3)
--------------------

Run K3 (Release runs, section Release 1.6) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of ``81d24b0`` with an empty build folder: one run that built every stage from synthesis to the GDS and the views, then ran sign-off (renews ``runs/signoff.csv``) and ``make checks`` on that build::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed. ``signoff run signoff/txl.toml --release --out DIR`` on run K3's build, run from its clone after the recording run, ended in ``SIGNOFF PASS`` (30 passed; not applicable: frozen, antenna, levels, faults), so the release bars hold, ``record`` among them.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty (``81d24b0``, run K2's) equal the views that run K3 built from an empty folder, byte for byte
   * - electrical
     - pass
     - worst slew 0.313 ns at SS (``place5988`` A) and 0.273 ns at TT against 0.32 ns (FF: 0.274 ns); no capacitance miss (worst 18.4 fF against 23.04 fF)
   * - slack
     - pass
     - setup +1.3 ps at SS (``agt_wb_valid`` to ``u_ingress.writeback_ready``); hold +26.0 ps at SS, +15.4 ps at TT, +6.0 ps at FF (``u_retry.read_data[25]`` to ``u_egress.g_entry[2].entry_flit[25]``), both modes
   * - clocks
     - pass
     - clock-pin slew 42.1 ps at TT, port registers within 36.9 ps of the mean at SS (limit 47.15 ps)
   * - ir
     - pass
     - 2.11% on VDD, 2.22% on VSS
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 687 of 25,362 compare points, as its note says; every bench run passes on both netlists
   * - drc, lvs, routing
     - pass
     - 0 violations (49,452 markers in 15 rules that stock blocks break too, on 69 of 345 windows), clean, 0 open nets
   * - bench, coverage, mutants
     - pass
     - 1.0 flit a cycle, 100% lines and branches, 28 of 30 and 19 of 20 mutants caught
   * - every other check
     - pass
     - lock, design, size, structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals, record

Release 1.5 (run A6)
--------------------

Run A6 (Release runs, section Release 1.5) built the block with ``make views NUM_CORES=8 ROUTE_CORES=8`` in a fresh clone with an empty build folder. With its LEF and Liberty files committed (``fa87f5c``) and the clone moved to that commit, ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` found every stage up to date and ran sign-off (renews ``runs/signoff.csv``) and ``make checks`` on the same build::

    SIGNOFF OPEN txl (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

Every own check passed. ``signoff run --release`` was not run, since an open item fails it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty equal the views that run A6 built from an empty folder, byte for byte
   * - electrical
     - open (9 of 13)
     - slew at ``place6084`` A 0.390 ns at SS and 0.343 ns at TT, ``place6083`` A 0.377 and 0.329 ns (limit 0.32 ns), in both modes; listed in ``signoff/pending``; no capacitance miss (worst 17.6 fF against 23.04 fF)
   * - slack
     - pass
     - setup +2.2 ps at SS (``agt_wb_valid`` to ``u_ingress.writeback_ready``); hold +26.3 ps at SS, +14.7 ps at TT, +3.6 ps at FF (``u_retry.read_data[25]`` to ``u_egress.g_entry[2].entry_flit[25]``), both modes
   * - clocks
     - pass
     - clock-pin slew 41.3 ps at TT, port registers within 35.2 ps of the mean at SS (limit 47.15 ps)
   * - ir
     - pass
     - 2.11% on VDD, 2.22% on VSS
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 687 of 25,362 compare points, as its note says; every bench run passes on both netlists
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 open nets
   * - bench, coverage, mutants
     - pass
     - 1.0 flit a cycle, 100% lines and branches, 28 of 30 and 19 of 20 mutants caught
   * - every other check
     - pass
     - lock, design, size, structure, crossings, placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals

Release 1.4 (run G1)
--------------------

Run G1 (``runs/release.rst``) took run D3's routed block through the repair stage of commit ``da8de75``, which swapped the leaves of the SRAM clock pins of ``u_retry_lo``, ``u_rsp_beat0`` and ``u_wb_beat0`` to LVT, and rebuilt the final database, the GDS and the views. With its LEF and Liberty files committed (``14e3cce``), ``make signoff NUM_CORES=6 SIGNOFF_ARGS="--record -j 6"`` ran on its build (renews ``runs/signoff.csv``) and then ``signoff run signoff/txl.toml --release`` on the same build::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS txl: 30 passed; not applicable: frozen, antenna, levels, faults

The first line is the ``--record`` run, the second the ``--release`` run, which also judged ``record``: the figures equal the recorded ones.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF (unchanged since release 1.3) and Liberty equal the views that run G1 built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - as run D3: every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 687 of 25,362 compare points, as its note says; every bench run passes on both netlists from four starts
   * - slack
     - pass
     - setup +23.3 ps at SS; hold +24.7 ps at SS, +14.9 ps at TT, +4.7 ps at FF (``agt_wb_hdr[11]`` to ``u_ingress.writeback_header[11]``), both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.317 ns at SS (``place6031`` A)
   * - clocks
     - pass
     - clock-pin slew 52.9 ps at TT, port registers within 32.6 ps of the mean
   * - ir
     - pass
     - 2.13% on VDD, 2.24% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 open nets
   * - bench, coverage, mutants
     - pass
     - flit rate 1.0, slot fill 2.9929, header latency 5; 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught
   * - power
     - pass
     - 53.45 mW at TT on the workload (53.4481 mW; run D3 53.4491 mW)

Every figure of ``runs/signoff.csv`` but the power equals run D3's. The own checks (``make checks``) all passed: ``check-clock`` read 328.5, 266.2 and 234.4 ps for the latest sink and 74.6, 65.2 and 62.1 ps of skew over every sink at SS, TT and FF, with the port registers within 32.6 ps of the mean; the SLVT share (6.5%), the strap shares (24.2% and 28.1%), utilization (54.4%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops) and the four-state run passed.

Sign-off of run D3
==================

Run D3 (``runs/release.rst``) rebuilt the tree and every later stage with the relay buffers, on a copy of run D1's build. After its views were set in the clone, ``signoff run signoff/txl.toml --record`` ran on its build (renews ``runs/signoff.csv``)::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record

No ``--release`` run was made, because the own clock check fails.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF (unchanged since release 1.3) and Liberty equal the views that run D3 built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 687 of 25,362 compare points (write-data inputs of ``u_retry_lo`` first), as its note says; every bench run passes on both netlists from four starts
   * - slack
     - pass
     - setup +23.3 ps at SS; hold +24.7 ps at SS, +14.9 ps at TT, +4.7 ps at FF (``agt_wb_hdr[11]`` to ``u_ingress.writeback_header[11]``), both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.317 ns at SS (``place6031`` A)
   * - clocks
     - pass
     - clock-pin slew 52.9 ps at TT, port registers within 32.6 ps of the mean
   * - ir
     - pass
     - 2.13% on VDD, 2.24% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 open nets
   * - bench, coverage, mutants
     - pass
     - flit rate 1.0, slot fill 2.9929, header latency 5; 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught
   * - power
     - pass
     - 53.45 mW at TT on the workload

The own checks (``make checks``): ``check-clock`` failed on the skew over every sink at SS (80.7 ps against 80 ps; 68.6 and 64.0 ps at TT and FF), with the latest sink at 328.5 ps and the port registers within 32.6 ps passing. The SLVT share (6.5%), the strap shares (24.2% and 28.1%), utilization (54.4%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops) and the four-state run passed.

Sign-off of run D1
==================

Run D1 (``runs/release.rst``) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone built from an empty folder on the repaired RTL. Its first sign-off stopped in ``rebuilt``, since the committed views were release 1.3's. With run D1's LEF and Liberty files in the clone, ``make signoff`` ran again with every stage up to date: SIGNOFF FAIL on ``clocks``, and ``make check-clock`` failed. With ``signoff/pending`` listing both items, ``signoff run signoff/txl.toml --record`` on the same build gave::

    SIGNOFF OPEN txl (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

No ``--release`` run was made, because an open item fails it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the LEF equals release 1.3's, and the three Liberty files equal the views that run D1 built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 687 of 25,359 compare points (write-data inputs of ``u_retry_lo`` first), as its note says; every bench run passes on both netlists from four starts
   * - slack
     - pass
     - setup +0.02 ps at SS (``phy_stall`` to ``u_egress.g_entry[1].u_gate.u_icg_r7`` ENA); hold +23.9 ps at SS, +13.1 ps at TT, +7.9 ps at FF, both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.317 ns at SS (``place6084`` A)
   * - clocks
     - open (listed)
     - port registers 51.3 ps from the mean at SS (``u_egress.stall``, limit 47.15 ps); clock-pin slew 61.7 ps at TT on 4 response-window registers (limit 60 ps)
   * - ir
     - pass
     - 2.09% on VDD, 2.20% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 open nets
   * - bench, coverage, mutants
     - pass
     - flit rate 1.0, slot fill 2.9929, header latency 5; 100% of lines and branches; 28 of 30 and 19 of 20 mutants caught
   * - power
     - pass
     - 53.48 mW at TT on the workload

The own checks of ``make signoff``: ``check-clock`` failed (latest sink 363.9 ps at SS against 350 ps, skew over every sink 123.5, 113.3 and 110.5 ps at SS, TT and FF against 80 ps, port registers 51.3 ps from the mean at SS), and the SLVT share (6.4%), the strap shares (24.2% and 28.1%), utilization (54.4%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops) and the four-state run passed.

Sign-off of release 1.3 (run N7)
================================

Run N7 (``runs/release.rst``) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone built from an empty folder. The clone was moved forward twice while it ran, and every stage's last run used the scripts of the release commit 754605a. After the views were built, the clone was moved to 754605a, whose only change was those views, and ``make signoff`` ran again: it found every stage up to date and ran the whole signoff configuration and the own checks. ``signoff run signoff/txl.toml --release`` ran on the same build beside it, in 15 minutes.

``signoff run signoff/txl.toml --record`` (within ``make signoff``, renews ``runs/signoff.csv``)::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/txl.toml --release``::

    SIGNOFF PASS txl: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty equal the views that run N7 built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 684 of 25,359 compare points (write-data inputs of ``u_retry_lo`` first), as its note says
   * - slack
     - pass
     - setup +2.9 ps at SS (``u_packer.response_pops[1]`` to ``u_response_queue.refill_flag[1]``); hold +13.0 ps at SS, +10.6 ps at TT, +5.0 ps at FF (scan paths), both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.312 ns at SS (``_74822_`` A1)
   * - clocks
     - pass
     - clock-pin slew 48.7 ps at TT, port registers within 25.1 ps of the mean
   * - ir
     - pass
     - 2.06% on VDD, 2.10% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 open nets
   * - power
     - pass
     - 52.12 mW at TT on the workload

Every own check of ``make signoff`` passed: the clock tree over every ``clk`` sink, SRAM clock pins included (316.4 ps latest and 68.0 ps skew at SS, within 350 ps and 80 ps at every corner), the SLVT share (5.9%), the strap shares (24.2% and 28.1%), utilization (54.4%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops, in the order of the scan order stage) and the four-state run. ``make signoff`` exited with status 0, in 18 minutes with every stage up to date.

Sign-off of release 1.2 (run Z4)
================================

Run Z4 (``runs/release.rst``) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the release commit 6ad569f with an empty build folder. It rebuilt every stage, the scan order and the repair on the routed block included, the GDS and the views, and ran the whole signoff configuration and the own checks in 1 hour 31 minutes. ``signoff run signoff/txl.toml --release`` ran on the same build after it, in 12 minutes.

``signoff run signoff/txl.toml --record`` (within ``make signoff``, renews ``runs/signoff.csv``)::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/txl.toml --release``::

    SIGNOFF PASS txl: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty (built in run Z3 at the same thread counts) equal the views that run Z4 built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist, with its 49 gate clones, proved equal to the synthesized netlist; ``rtl`` rests on 20,000 random cycles for 684 of 25,355 compare points (the first named are write-data inputs of ``u_retry_lo``), as its note says
   * - slack
     - pass
     - setup +18.9 ps at SS; hold +21.4 ps at SS, +12.3 ps at TT (a scan path in ``u_snoop_queue``), +3.3 ps at FF (``u_response_line.hold_data[6]`` to ``u_rsp_beat1`` ``wd_in[6]``), both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.310 ns at SS (``place6391`` A)
   * - clocks
     - pass
     - clock-pin slew 56.5 ps at TT, port registers within 30.4 ps of the mean
   * - ir
     - pass
     - 2.03% on VDD, 2.06% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 router markers
   * - power
     - pass
     - 52.19 mW at TT on the workload

Every own check of ``make signoff`` passed: the clock tree (331.4 ps latest and 63.3 ps skew at SS, within 350 ps and 80 ps at every corner), the SLVT share (5.6%), the strap shares (24.2% and 28.1%), utilization (55.6%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops, in the order of the scan order stage) and the four-state run. ``make signoff`` exited with status 0.

Sign-off of release 1.1 (run X)
===============================

Run X (``runs/release.rst``) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the release commit 47f8fdc with an empty build folder. It rebuilt every stage, the repair stage on the routed block included, the GDS and the views, and ran the whole signoff configuration and the own checks in 1 hour 40 minutes. ``signoff run signoff/txl.toml --release`` ran on the same build after it.

``signoff run signoff/txl.toml --record`` (within ``make signoff``, renews ``runs/signoff.csv``)::

    SIGNOFF PASS txl: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/txl.toml --release``::

    SIGNOFF PASS txl: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty (built in test W at the same thread counts) equal the views that run X built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist
   * - slack
     - pass
     - setup +12.1 ps at SS; hold +12.6 ps at SS, +10.0 ps at TT, +2.5 ps at FF (``u_response_line.hold_data[222]`` to ``u_rsp_beat0`` ``wd_in[222]``), both modes
   * - electrical
     - pass
     - no slew or capacitance miss at any corner; worst slew 0.315 ns at SS (``place6393`` A)
   * - clocks
     - pass
     - clock-pin slew 50.6 ps at TT, port registers within 41.4 ps of the mean
   * - ir
     - pass
     - 2.05% on VDD, 2.08% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 router markers
   * - power
     - pass
     - 52.55 mW at TT on the workload

The own checks of ``make signoff`` passed for the SLVT share (5.3%), the strap shares (24.2% and 28.1%), utilization (55.9%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops) and the four-state run. ``make check-clock`` failed on the latest register at SS, 350.2 ps against 350 ps, so ``make signoff`` exited with status 2.

Sign-off of release 1.0 (run S)
===============================

Run S (``runs/release.rst``) is ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the release commit eb4fd6a with an empty build folder. It rebuilt every stage, the GDS and the views, and ran the whole signoff configuration and the own checks in 1 hour 49 minutes. ``signoff run signoff/txl.toml --release`` ran on the same build beside the recording run.

``signoff run signoff/txl.toml --record`` (within ``make signoff``, renews ``runs/signoff.csv``)::

    SIGNOFF OPEN txl (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/txl.toml --release``::

    SIGNOFF FAIL txl (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty (built in test F2 at the same thread counts) equal the views that run S built, byte for byte
   * - rtl, equiv, gatesim
     - pass
     - every output, register and macro input of the final netlist proved equal to the synthesized netlist
   * - clocks
     - pass
     - clock-pin slew 50.6 ps at TT, port registers within 41.4 ps of the mean
   * - ir
     - pass
     - 2.05% on VDD, 2.08% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 router markers
   * - slack
     - open
     - setup +12.1 ps at SS; hold +12.6 ps at SS, +9.2 ps at TT, -5.4 ps at FF on 12 endpoints (TNS -27.2 ps), both modes
   * - electrical
     - open
     - 8 slew misses at SS (worst 0.410 ns at ``hold14692`` Y), 1 at TT, 1 at FF

Every miss is on a row of ``signoff/pending``. The own checks of ``make signoff`` passed for the SLVT share (5.3%), the strap shares (24.2% and 28.1%), utilization (55.9%), GDS layers, LEF pins, scan shift (eight chains of 988 to 989 flops) and the four-state run. ``make check-clock`` failed on the latest register at SS, 350.3 ps against 350 ps, so ``make signoff`` exited with status 2.

Sign-off of the earlier release candidate
=========================================

Run R's build (``runs/baseline.rst``) was judged again with the views and pending list of commit 6defaf8, in a fresh clone of that commit whose ``build`` folder is run R's. The flow files of 6defaf8 are those that built run R. Both runs took about 15 minutes side by side.

``signoff run signoff/txl.toml --record`` (renews ``runs/signoff.csv``)::

    SIGNOFF OPEN txl (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/txl.toml --release``::

    SIGNOFF FAIL txl (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - rebuilt
     - pass
     - the committed LEF and Liberty equal the views that ``make views`` built from run R
   * - rtl, equiv, gatesim
     - pass
     - every register of the final netlist pairs with the RTL
   * - clocks
     - pass
     - clock-pin slew 55.1 ps at TT, port registers within 36.9 ps of the mean
   * - ir
     - pass
     - 2.05% on VDD, 2.08% on VSS
   * - drc, lvs, routing
     - pass
     - 0 violations, clean, 0 router markers
   * - slack
     - open
     - setup +5.4 ps at SS; hold -13.2 ps at FF on 61 endpoints, -5.2 ps at TT, -1.6 ps at SS
   * - electrical
     - open
     - 225 slew misses at SS (worst 0.611 ns), 59 at TT, 89 at FF

The release bars fail on the two open items, as they must while anything is open.

Whole signoff run on run K
==========================

``signoff run signoff/txl.toml --record`` ran every check in both modes and at SS, TT and FF on the final database of run K (flow of commit 12db503, RTL of commit c9d90a1). It took 12 minutes. Its verdict was::

    SIGNOFF FAIL txl (not signed off): 8 passed; failed: gatesim, size, equiv, structure, crossings,
    placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, constrained, record;
    open: rtl, ir, slack, clocks, electrical

Most of the failed checks passed on their own items and failed only on a row of ``signoff/pending`` under which nothing failed any more. Those rows were written before the block was routed and are now removed. ``make checks`` ran the own checks on the same database.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Check
     - Result
     - Figure
   * - bench, coverage, mutants, design, goals
     - pass
     - flit rate 1.0, slot fill 2.9946, latency 5, 100% of lines and branches, 27 of 30 mutants
   * - gatesim, equiv, crossings, structure
     - pass
     - after the ten constant ``apb_prdata`` bits were listed
   * - placement, macros, grid, routing, antenna, drc, lvs
     - pass
     - 0 DRC violations (28,927 markers of rules that stock blocks break, not judged), LVS clean
   * - power, corners, parasitics, sdc, exceptions
     - pass
     - 53.5 mW at TT on the workload, of which 36.2 mW in the SRAMs
   * - constrained
     - fail in the first run
     - see Shift hold below
   * - slack
     - open
     - setup -20.0 ps at SS on 2 endpoints; hold +3.2 ps at FF, met in both modes after the shift hold exceptions
   * - electrical
     - open
     - 9 slew misses at SS (worst 0.382 ns against 0.32 ns), 1 at TT and FF
   * - clocks
     - open
     - clock-pin slew 95.0 ps at TT against 60 ps on 2 pins; port registers within 33.6 ps of the mean
   * - ir
     - open
     - 2.92% on VDD, 5.50% on VSS, against 2.5%
   * - rtl
     - open
     - 346 registers, 5 outputs and 32 macro inputs differ in the random runs; 196 registers have no partner
   * - record
     - pass
     - 16 figures written to ``runs/signoff.csv``

Own checks (``make checks``)::

    slow registers 7592  insertion mean 316.0 earliest 281.9 latest 365.4 ps  skew 83.4 ps  port registers 707 within 33.6 ps of the mean
      FAIL  slow latest insertion 365.4 ps, limit 350 ps
      FAIL  slow skew 83.4 ps, limit 80 ps
    fast registers 7592  insertion mean 220.6 earliest 192.3 latest 257.3 ps  skew 65.0 ps  port registers 707 within 27.7 ps of the mean
      ok    SLVT 3842 of 57088 cells (6.7%, limit 25%)
      ok    M6 straps take 520 of 2156 tracks (24.1%, limit 30%)
      ok    M7 straps take 832 of 3449 tracks (24.1%, limit 30%)
      ok    utilisation 55.8% (bound 65%)
      ok    no shape above M7 in txl (10473123 shapes on M1 to M7 and V0 to V6)
      chain lengths found: 961 962 961 962 962 961 962 962
    scan_shift_sim: all chains shift
    four_state_sim: every control output is known after reset

Clean rebuild
-------------

``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` then ran in a fresh clone of commit ``3845aba`` with an empty build folder. It rebuilt every stage from the RTL to the GDS and ran the whole signoff configuration and the own checks in 94 minutes (453 minutes of CPU time). Every stage report and ``runs/signoff.csv`` came out the same as run K's, so the figures above stand for the clean rebuild too. Its verdict was::

    SIGNOFF OPEN txl (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss was on a row of ``signoff/pending``. Of the own checks only ``make check-clock`` failed (latest insertion 365.4 ps and skew 83.4 ps at SS, rows ``clock_insertion`` and ``clock_skew``). The SLVT share, strap share, utilization, GDS layers, scan shift and four-state checks passed.

Shift hold
----------

The first run held the shift mode to hold on every D pin. Across the held configuration from ``pclk`` to ``clk`` that gave 189 misses of up to 207 ps at SS, and a clock-gate enable missed by 103.5 ps::

    fail hold/shift/SS: -0.20728 ns (at least 0), u_regs.ack_timeout[8]$_SDFFE_PN0P_/QN to u_core_regs.ack_timeout[8]$_SDFF_PN0_/D; 189 of 16757 endpoints miss

With ``scan_en`` high, every SDFH flop loads SI and every ICG passes the clock, so neither D nor ENA captures anything in shift. The kit's Liberty gives those checks no condition on SE. A false path to those pins left the shift crossings without a bound, and a hold-only one to every D pin cut the hold of 501 input ports (``constrained`` failed both times). The exceptions now cut only hold, and only from ``pclk`` registers to D and ENA pins. ``signoff run --only slack,constrained,exceptions,sdc --record`` then passed ``constrained``, ``exceptions`` and ``sdc`` and left only the setup miss in ``slack``, with hold at +3.2 ps (FF, func) and 717 excepted endpoints. ``make check-scan`` shows every flop of the eight chains loading SI and SE of all 78 gates on ``scan_en``.

IR drop
-------

The worst points lie beside the macros: VDD at ``clkbuf_leaf_13_clk_regs`` (168.2, 110.4) at the corner of the retry pair, and VSS at (97.5, 90.7) under the write-back pair. The SRAMs draw 36.2 of the 53.5 mW. Each SRAM's Liberty gives it about 3 mW on the workload at TT, and the locked ``power.macro_mw`` of 3 mW is added to that, so each SRAM counts about 6 mW, twice what the requirements assume. The grid was not changed in run K.

RTL comparison
--------------

``equiv`` proves the final netlist equal to the synthesized one, and ``gatesim`` passes every bench run on the final netlist. ``rtl`` compares the final netlist with the RTL. Synthesis turned the unpacked arrays of ``txl_packer`` (``credit``, ``credit_ge``) into registers with other names (``u_packer.credit_ge[0][0]`` to ``[0][6]``), so 196 registers have no partner, and 181 RTL registers (bit 62 of each queued header, which the block rewrites) were removed. Everything that those registers feed rests on random runs, which start the unpaired registers from different states. Whether that alone explains the 346 registers that differ is not settled.
