TXL physical flow
=================

TXL is built on ASAP7 with the metal stack trimmed to M1 to M7. Synthesis runs through OpenROAD-flow-scripts (ORFS), and every later stage is a Tcl script of plain OpenROAD commands that reads the previous stage's database and writes its own. The flow runs from the RTL to a routed, filled database and its GDS.

Running the flow
----------------

Run every command from the repository root. Each tool run uses ``NUM_CORES`` threads, 4 unless you set it on the command line (``make place NUM_CORES=8``). Detailed routing uses ``ROUTE_CORES``, which defaults to ``NUM_CORES``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - Result
   * - ``make platform``
     - The trimmed platform in ``build/platform/asap7_m7``
   * - ``make synth``
     - ``build/txl/synth/1_synth.v`` and its cell statistics
   * - ``make floorplan``
     - Scan flops, floorplan, macros, pins, taps and power grid
   * - ``make place``
     - Global placement, scan chains, timing repair and detailed placement
   * - ``make cts``
     - The clock tree and its insertion and skew report
   * - ``make cts-repair``
     - Setup and hold repair against the built tree
   * - ``make route``
     - Global routing, its congestion and cut reports, and detailed routing
   * - ``make report-cut``
     - Wires and free tracks across the line-macro cut after global routing
   * - ``make final``
     - Fill, ``build/txl/final/6_final.odb`` and timing with extracted parasitics
   * - ``make gds``
     - ``build/txl/final/6_final.gds`` (also ``make`` alone)
   * - ``make views``
     - The hand-off views of the final block in ``build/txl/views`` (see Hand-off views)
   * - ``make checks``
     - The own checks of the final layout (see Checks)
   * - ``make signoff``
     - Everything to the GDS, then ``signoff run signoff/txl.toml`` and the own checks
   * - ``make check-floorplan``
     - The placed design held to the floorplan and scan targets
   * - ``make ci-flow``
     - The flow through scan stitching and its checks, as CI runs it
   * - ``make clean-flow``
     - Removes ``build/txl``

A stage is rerun only when the content of one of its inputs changes. ``flow/stamp.py`` keeps a hash of each stage's script, the shared set-up, the constraints, the trimmed platform and the previous database in ``build/txl/stamps``, and rewrites it only when the hash differs, so touching a file does not rebuild anything. Synthesis is not rerun for a constraint change, because the netlist does not depend on the SDC.

Each stage writes ``build/txl/logs/STAGE.log`` and a one-line summary of cells, area, SLVT share and slack at both corners in ``build/txl/reports``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Script
     - Database
   * - Synthesis
     - ``flow/config.mk`` (ORFS)
     - ``synth/1_synth.v``
   * - Scan swap
     - ``flow/stages/scan_swap.tcl``
     - ``floorplan/2_1_scan_swap.odb``
   * - Floorplan
     - ``flow/stages/floorplan.tcl``
     - ``floorplan/2_2_floorplan.odb``
   * - Power grid
     - ``flow/stages/pdn.tcl``
     - ``floorplan/2_3_pdn.odb``
   * - Global placement
     - ``flow/stages/global_place.tcl``
     - ``place/3_1_global_place.odb``
   * - Scan stitching
     - ``flow/stages/scan_stitch.tcl``
     - ``place/3_2_scan_stitch.odb``, ``place/scan_chains.txt``
   * - Repair and detailed placement
     - ``flow/stages/resize.tcl``
     - ``place/3_3_place.odb``
   * - Clock tree
     - ``flow/stages/cts.tcl``
     - ``cts/4_cts.odb``
   * - Repair after the tree
     - ``flow/stages/cts_repair.tcl``
     - ``cts/4_2_cts_repair.odb``
   * - Global routing
     - ``flow/stages/global_route.tcl``
     - ``route/5_1_global_route.odb``
   * - Detailed routing
     - ``flow/stages/detail_route.tcl``
     - ``route/5_2_route.odb``
   * - Fill and final database
     - ``flow/stages/final.tcl``
     - ``final/6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - GDS
     - ``Makefile`` (KLayout)
     - ``final/6_final.gds``

Every own stage sources ``flow/stages/setup.tcl``, which loads the slow (SS) and fast (FF) Liberty of the LVT and SLVT cells and of both SRAM macros, reads the functional SDC, the platform's layer RC values and the M5 value for clock wires, and sets the cells that the resizer must not use.

Trimmed technology
------------------

``flow/platform/trim_stack.py`` derives the platform from the installed kit at build time. It links every kit file unchanged except four, from which it only removes what names M8, M9 or the layers above them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Removed
   * - ``lef/asap7_tech_1x_201209.lef``
     - Layers V7, M8, V8, M9, V9 and Pad, vias VIA78, VIA89 and VIA9Pad, via rules M8_M7, M9_M8 and Pad_M9
   * - ``openRoad/make_tracks.tcl``
     - Track set-up of M8, M9 and Pad
   * - ``setRC.tcl``
     - Via resistance of V7 and V8
   * - ``KLayout/asap7.lyt``
     - LEF/DEF layer map entries, connections and symbols of V7 to M9

Three other text files of the kit name the removed layers and are linked unchanged on purpose: the layer colours (``asap7.lyp``), the kit's DRC deck, which still applies, and the LibreLane set-up, which this flow does not read. The kit's cell GDS files use no layer above M2, so they are linked as they are.

Running the script on its own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make platform`` runs the script, and you can run it yourself from the repository root::

    python3 flow/platform/trim_stack.py --kit /opt/orfs/flow/platforms/asap7 --out build/platform/asap7_m7

``--kit`` defaults to ``$FLOW_HOME/platforms/asap7``. The script prints every block and line that it removes and ends by listing the routing layers of the trimmed LEF, which must end at M7. It writes ``TRIMMED``, with a hash of the four trimmed files, last, so a folder without that file is incomplete.

The kit is checked and the four files are trimmed in memory before anything is written. When the kit does not match, the script stops with exit status 1 and a message that begins with ``trim_stack: FAILED``, and leaves the output folder as it was. It refuses:

- a kit that lacks one of the four files, or one of the three files kept on purpose,
- a technology LEF without M7, or without M8 and M9 directly above it, as in a kit that is trimmed already,
- a layer, via, via rule, track line or via resistance line of the table above that is missing, or a block without its ``END`` line,
- a KLayout layer map with other than nine entries for V7 to M9, or a connection or symbol of the table that is found other than once,
- a trimmed file that still names a removed layer, or that is not its kit file with text taken out,
- any other text file of the kit that names a removed layer,
- an output folder that holds files but no ``TRIMMED``, which is left as it is.

``make test-trim-stack`` runs ``tests/test_trim_stack.py`` in about 3 s. It trims the installed kit into a temporary folder and checks that only those blocks and lines are gone. It then runs the script on broken copies of the kit (M7 removed, M8 and M9 removed, the trimmed platform itself, ``setRC.tcl`` missing, the M9 track line missing, an extra or reformatted layer-map entry, a new file that names M8) and into a folder of other files, and passes only when each is refused.

Synthesis
---------

Synthesis uses the slow corner (``CORNER = WC``) with LVT first and SLVT allowed (``ASAP7_USE_VT = LVT SLVT``), so flops, ties and clock buffers are LVT. The stock full-adder map is left out (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``) so that ABC maps adders for delay at the 943 ps clock. ``DONT_USE_CELLS`` is given on make's command line, because the platform overwrites it, and adds ``DFFHQx4`` to the platform's list, so every flop is a ``DFFHQN`` that has an ``SDFH`` twin. ORFS names each flop after its register (for example ``u_core_reset_sync.stage1$_DFF_P_``), and the SDC relies on those names.

Floorplan
---------

Core size
~~~~~~~~~

The scan swap replaces each ``DFFHQNx1..3`` with the ``SDFHx1..3`` of the same Vt before the floorplan, so the core is sized from the cells that are actually placed. The core area is the cell area plus the macro area over the starting utilization of 52%. The height is that area over the aspect ratio of 1.6, rounded up to whole rows of 0.27 um, and the width is 1.6 times the height, rounded up to whole sites of 0.054 um, so the utilization does not exceed 52%. The die adds 2.16 um (eight rows) on each side for pin escapes.

For the RTL of the latest run (see Results):

- cells 6,758.5 um2 after the scan swap, macros 9,033.4 um2,
- core area (6,758.5 + 9,033.4) / 0.52 = 30,369 um2,
- height sqrt(30,369 / 1.6) = 137.77 um, rounded up to 511 rows, 137.97 um,
- width 1.6 x 137.97 = 220.752 um, 4,088 sites,
- utilization 51.8%.

Macros
~~~~~~

``floorplan.tcl`` finds each macro by its master and the instance path of its wrapper (``u_wb_beat0/u_macro`` and so on, with whichever separator the netlist uses) and places it as the specification's floorplan shows. The x positions keep the plan's proportions (the line pairs start at 62/225 of the core width and the retry pair at 172/225), and every origin is snapped to the site grid in x and to a 2.16 um grid in y. The y grid is whole rows and whole M4 tracks, so the macros' M4 pins lie on routing tracks. On the first routed run the write-back pair sat on a row but between M4 tracks, and the router found no path to five pins of ``u_wb_beat1`` (DRT-0255).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Instance
     - Orient
     - Position
   * - ``u_wb_beat0``
     - R0
     - West macro of the pair at the north edge (origin on the highest point of the y grid that fits)
   * - ``u_wb_beat1``
     - MY
     - Back to back with beat 0, origin rounded up to the next site
   * - ``u_rsp_beat0``
     - R0
     - West macro of the pair, flush with the south edge
   * - ``u_rsp_beat1``
     - MY
     - Back to back with beat 0
   * - ``u_retry_lo``
     - R0
     - Centred on the core height to the nearest point of the y grid, facing the CRC stage
   * - ``u_retry_hi``
     - MY
     - Back to back with the low half, facing the egress band

The stage stops if a macro leaves the core or overlaps another, and it marks the macros ``FIRM``.

Keep-outs
~~~~~~~~~

``tapcell`` cuts the rows 2.16 um around every macro, which is the hard halo, and inserts taps every 25 um. Soft blockages, 3 um wide, cover each SRAM's pin face beyond the halo. Global placement keeps cells out of them, while detailed placement may use them, so the hold buffers that the SRAM inputs will need after the tree can be legalized next to the pins. Two more soft blockages, 4 um wide, keep the first cells back from both mouths of the line staging band, where the east-west crossing enters it. Partial blockages with a maximum density are not used, because detailed placement treats them as hard and then fails.

Pins
~~~~

``clk`` and ``rst_n`` are placed by hand on the north edge at the northwest corner. The others are placed by ``place_pins`` on M4 (west and east) and M5 (north and south) within these regions:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Region
   * - North
     - ``clk``, ``rst_n``
     - 1.5 and 3.0 um from the west core edge
   * - West
     - ``agt_*``
     - Whole edge
   * - East
     - ``phy_*``, ``rxs_*``
     - Whole edge
   * - South
     - ``pclk``, ``presetn``, ``apb_*``
     - From 4 um east of the response pair to the east edge of the retry pair
   * - South
     - ``scan_*``
     - East of the retry pair

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pair pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 
     - 0.54
     - Rails along the rows
   * - M5
     - 0.120
     - 0.072
     - 5.400
     - Straps, also over each SRAM to reach its M4 supply bars
   * - M6
     - 0.288
     - 0.096
     - 3.456
     - Straps
   * - M7
     - 0.288
     - 0.096
     - 3.456
     - Straps and the block's supply pins

The pair pitch of 3.456 um on M6 and M7 is the plan's, which counts six blocked tracks for each strap. The floorplan check counts every track whose wire would come within the wide-metal spacing of a strap, which is seven or eight tracks for each strap, and measures 24.0% on both layers, under the limit of 30%.

The M6 to M7 vias are placed at a cut pitch of 78 nm, because pdngen's default array places them 34 nm apart, which breaks the V6 spacing rule. The stage checks both nets with ``check_power_grid`` and stops on any unconnected supply pin.

Scan
----

``scan_swap.tcl`` rebuilds every ``DFFHQN`` as an ``SDFH`` under its own name, with ``SE`` on ``scan_en``, because ``swapMaster`` refuses a master with more pins. It stops on any flop or latch that has no scan twin.

``scan_stitch.tcl`` runs after global placement. It sorts the flops by clock domain (``all_registers -clock``), keeps each flop next to the flop that only its output feeds, so a synchronizer's first stage is always followed by its second stage and no chain ends on a first stage, and orders the rest along a serpentine of 16 horizontal stripes. The clk flops are cut into eight chains of equal length, and the pclk flops are inserted as one run in the middle of the chain that passes nearest to them, so every chain starts and ends on clk. Where a chain changes clock domain a ``DLLx1`` lockup latch, clocked like the flop before it, is inserted (``scan_lockup_N``). Each ``SDFH`` drives the next stage from ``QN``, so every stage inverts the bit. ``place/scan_chains.txt`` lists every chain in order for the scan shift simulation.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``constraints/txl_func.sdc``
     - Mode ``func``: clk at 943 ps, pclk at 10 ns, ``scan_en`` and ``scan_mode`` held at 0
   * - ``constraints/txl_shift.sdc``
     - Mode ``shift``: both clocks at 10 ns with one waveform, both test inputs held at 1, scan ports at 40% of the period
   * - ``constraints/txl_common.sdc``
     - Uncertainty, derates, drivers and loads, port budgets by interface, reset inputs
   * - ``constraints/txl_crossings.sdc``
     - Every clk and pclk crossing in ``func``, and the lockup latches

The SDC is in ps and fF. Port delays count from the mean clock arrival at the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``). Every exception has its reason in a comment above it. The flow reads ``txl_func.sdc``, so shift paths get hold repair only through the ``SI`` arcs that OpenSTA also times in ``func``. After the tree is built, the flow sets ``::clock_tree_built`` to 1 and reads the SDC again, so port delays then refer to the mean arrival of the real tree.

Clock tree
----------

``cts.tcl`` builds the tool's own tree from the clock pin with SLVT ``BUFx12f`` and ``BUFx12`` buffers and clock wires estimated on M5. Before the tree it takes the six SRAM clock pins off the clock net and moves each clock gate to the middle of the registers it clocks. After the tree it trims the tree builder's latency padding, lifts the latest clock gates, joins each SRAM clock pin to the nearest leaf net of an ungated branch, and legalizes the new buffers. It reports the mean, earliest and latest register arrival and the spread of the port registers around the mean, at both corners, in ``reports/4_cts_clock.rpt``.

The tree builder treats every clock gate as a macro sink. It builds one tree to the gates' ``CLK`` pins and another to the ungated registers, and pads both with delay buffers (``delaybuf_*``) until the gates' ``CLK`` pins and the ungated registers arrive together. The gate and the gated branch below it are not counted, so every gated group lands one gate and one branch later than planned, and the ungated registers are padded by up to 140 ps to match. The trimming pass removes a padding buffer when every register behind it stays at or above the earliest register of the tree. It repeats until no buffer qualifies, and takes at most one buffer on any path in each pass, because removing a buffer loads the net above it. A clock gate whose registers are more than 25 ps later than the mean is then moved up one level, to the input net of the buffer that drove it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS
     - Trial tree
     - Trimmed tree
     - Limit
   * - Insertion, mean
     - 374.6 ps
     - 361.4 ps
     - 320 ps planned
   * - Insertion, latest
     - 413.8 ps
     - 391.6 ps
     - 350 ps
   * - Skew
     - 96.6 ps
     - 74.4 ps
     - 80 ps (60 planned)
   * - Port registers from the mean
     - 57.4 ps
     - 44.2 ps
     - 47 ps

Both columns are from the same placed database, built from the RTL as of 19:30 before the gate enables were registered. The latest registers are the egress and retry read registers, whose gated branches are the deepest, and the first 110 ps of every path are the two buffers and the root between the northwest pin and the middle of the core. Larger trunk buffers (``BUFx24``) made every register 11 ps later, because their input load slows the long trunk wires.

The trimmed tree with LVT buffers still missed the 350 ps limit, so the buffers are SLVT. On the placed database of the freeze candidate (commit ``c9d90a1``), the same stage gave these figures at SS. Swapping the clock gates to SLVT as well gained nothing (339.9 ps latest, 72.2 ps skew), so the gates stay LVT.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure at SS
     - LVT buffers
     - SLVT buffers
     - Limit
   * - Insertion, mean
     - 342.4 ps
     - 299.3 ps
     - 320 ps planned
   * - Insertion, latest
     - 382.3 ps
     - 339.3 ps
     - 350 ps
   * - Skew
     - 78.7 ps
     - 66.1 ps
     - 80 ps (60 planned)
   * - Port registers from the mean
     - 33.9 ps
     - 28.1 ps
     - 47 ps

Timing repair after the tree
----------------------------

``cts_repair.tcl`` sets ``::clock_tree_built`` to 1 and reads the SDC again, so port delays refer to the mean arrival of the built tree. It then repairs slew and capacitance, setup at both corners, and hold at both corners with a margin of 10 ps, and legalizes. The setup repair is bounded (5 passes, 200 iterations) because an endpoint that buffering cannot reach held the first pass for over ten minutes. Every SRAM input needs about 50 ps of hold. With plain buffers the hold repair stopped at the 20% buffer limit after 10,702 buffers (RSZ-0060), so the stage frees the ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform bars only through its ``*xp*`` pattern, and allows 40% buffers.

Routing
-------

``global_route.tcl`` first takes the tree builder's non-default rules off the clock nets. With them, incremental routing during the repair stopped on a gated clock root (GRT-0183, heap underflow during 3D maze routing). It then routes signals on M2 to M7 and clocks on M4 to M7, with every layer's capacity derated by 0.25 and 2 um of extra keep-out around the macros. The router runs at most 30 congestion iterations and keeps whatever overflow they leave, and it writes the congested gcells to ``reports/5_1_congestion.rpt``. Check the overflow in the stage log before you accept a routed database.

Routed wires are slower than the placement estimate, so the stage repairs setup and then hold again with global-route parasitics, legalizes, and routes the changed nets again incrementally. If the legalizer finds no site for a cell within its default reach, it is run again with twice the reach. Slew and capacitance are not repaired at this stage. ``repair_design`` added 110 buffers on 80 nets, and after legalization and incremental routing the setup WNS fell from -71.1 to -108.5 ps, against -29.0 ps without it.

ASAP7 has no antenna rules and no diode cell, so only ``check_antennas`` runs, and it must find nothing. ``repair_antennas`` is left out because it dropped the global routes, after which the parasitic estimate failed (EST-0005).

``make report-cut`` reports the east-west crossing of the line staging band in ``reports/5_1_cut.rpt`` (``scripts/report_cut.tcl``). The cut runs north-south through the middle of the west macro of each line pair, because the middle of the span falls in the gap between the two macros of a pair. Every route guide on M2, M4 or M6 that spans the cut counts as one wire. A track counts as free unless it runs over a macro (M2 and M4) or within a supply strap's reach (half the layer's width plus its spacing).

``detail_route.tcl`` routes on M2 to M7 and writes the router's remaining markers to ``reports/5_2_route_drc.rpt``. It stops after 20 passes, so a run that does not converge ends within the hour. Detailed routing can use more threads than the other stages (``make route ROUTE_CORES=8``).

Timing repair on the routed block
---------------------------------

``route_extract.tcl`` extracts the routed database with the platform's OpenRCX rules into ``route/5_2_route.spef``. Extraction drops the router's patches from the block, so that stage saves no database. ``eco.tcl`` reads the routed database with that SPEF at both corners and repairs slew and capacitance with 30% margins, setup with a margin of 15 ps, and hold with a margin of 5 ps. The margins cover the gap between the estimate that a changed net gets and its routed wire. The ``HB`` delay cells are freed only for the hold repair. Freed earlier, they were taken as wire buffers (an ``HB1xp67`` on a 31 fF net gave 606 ps of slew), and the repaired block read -169.2 ps of setup at SS and 525 slew misses once it was extracted. Nets that the repair changes get estimated parasitics, and every other net keeps its extracted ones. The stage then locks every unchanged cell, legalizes the new and changed cells, destroys the wires of every net that touches them, routes those nets again incrementally, and runs the detailed router, whose markers go to ``reports/5_3_eco_drc.rpt``. It saves ``route/5_3_eco.odb`` and then extracts it into ``route/5_3_eco.spef``.

The first round judges the nets that it changes by estimate, and extracted it still missed setup by 22.7 ps at SS and hold by 16.2 ps at FF, with 20 slew misses. ``eco2.tcl`` runs the same repair a second time from that extraction and writes ``route/5_4_eco.odb``. ``make eco`` runs the extraction and both rounds.

Final database and GDS
----------------------

``final.tcl`` reads the repaired database, fills every free site with ``FILLER`` and ``FILLERxp5`` cells, connects their supplies, and writes ``final/6_final.odb``, ``6_final.def`` and ``6_final.v``. It then extracts parasitics with the platform's OpenRCX rules into ``6_final.spef``, reads them at both corners and reports slack in ``reports/6_final.rpt``. The database is written before extraction, because extraction drops the router's patches from the block. The taps come from the floorplan stage, and the stage fails if there are none.

``make gds`` streams ``final/6_final.gds`` from the DEF with KLayout and ORFS's ``def2stream.py``, with the trimmed platform's layer map and the kit's LVT and SLVT cell GDS. The technology file ``final/klayout.lyt`` is written beside the DEF, because KLayout reads its LEF paths relative to the DEF's folder and otherwise drops every via with only a warning. The SRAMs have no layout in the kit, so their cells are empty in the GDS.

Hand-off views
--------------

``make views`` writes the views that the socket reads from the final database into ``build/txl/views``. Run it after ``make gds``. It takes about three minutes: one OpenROAD session writes the abstract, the netlists and the extraction, and five sessions then write the Liberty and SDC files side by side, with ``NUM_CORES`` threads each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``txl.lef``
     - Abstract from ``write_abstract_lef -bloat_occupied_layers``: the outline, each signal pin on its edge and layer, ``VDD`` and ``VSS`` on the M7 straps, and one obstruction over the whole outline on every layer that the block uses, M1 to M7 and the Vt implants
   * - ``txl_ss.lib``, ``txl_tt.lib``, ``txl_ff.lib``
     - ``write_timing_model`` of mode ``func`` at one corner each, with the insertion delay of ``clk`` and ``pclk`` as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
   * - ``txl.v``, ``txl_pg.v``
     - The final netlist without and with supply pins (the second is for LVS)
   * - ``txl_ss.spef``, ``txl_tt.spef``, ``txl_ff.spef``
     - Parasitics of the final database
   * - ``txl_func.sdc``, ``txl_shift.sdc``
     - Each mode's constraints as OpenSTA read them on the final block, written by ``write_sdc``
   * - ``txl.gds``
     - A link to ``final/6_final.gds``

The views are written by ``scripts/views_layout.tcl`` and ``scripts/views_timing.tcl``. The abstract and the netlists are written before extraction, because extraction drops the router's patches from the block. The extraction uses the platform's OpenRCX rules and the via resistances of ``setRC.tcl``, as the final stage and sign-off do. On the database of run K its SPEF equals sign-off's apart from the date line. The kit has one set of extraction rules, so the three SPEF files are hard links to one extraction.

Each Liberty file is written in a session that loads only its own corner, because with several corners loaded the fast model gets the slow corner's clock-to-output. The Liberty sessions read the ``func`` SDC with ``set_driving_cell`` replaced by an empty command. With the drivers in place, ``write_timing_model`` counts the clock port's driving cell into the arcs. On the database of run K at FF, the hold constraints of the inputs then came out up to 15 ps smaller and the insertion of ``clk`` 5 ps larger, so the socket would read hold at the block's ports better than it is. Every other constraint is as sign-off reads it, but ``write_timing_model`` applies no ``set_timing_derate``, so the models carry no on-chip derate. A model written with the SDC's derates removed was identical to one written with them. The SDC sessions read each mode's file whole at all three corners, so the register that the port delays refer to (``-reference_pin``) is the one nearest the mean arrival at every corner.

The LEF and the three Liberty files are committed in ``views/``, each with a first line that names ``make views``. ``make update-views`` copies the built files there, and the ``rebuilt`` check of ``signoff/txl.toml`` holds the committed files equal to the built ones. Two runs on one database give identical files, because none of them carries a date.

Checks
------

``scripts/check_floorplan.py`` runs under ``openroad -python`` and holds the floorplan database, the placed database and the flow's own settings to the floorplan and scan targets: utilization and aspect at the floorplan, macro masters, orientations and positions, macro signal pins on M4 tracks, halos and soft blockages, pin edges, routing layers up to M7, the strap track share of M6 and M7 (at most 30%), and the eight chains traced through the netlist from ``scan_in`` to ``scan_out``, balanced within 10%. It prints each check and ends with a count of passed and failed checks. It fails on any failed check, and also when it cannot read a database or a setting.

``make ci-flow`` runs the flow through scan stitching and then ``flow/stages/ci_checks.tcl`` (``check_setup`` clean, macros fixed, inside the core, on the manufacturing grid, apart and clear of rows, every supply pin on its net, both grids whole), ``flow/check_logs.py`` (no constraint that names or applies to nothing, no tool error) and the floorplan check. From synthesis it takes about 9 minutes with 4 threads.

The final layout and netlist have checks of their own. Each prints its progress, and fails (exit status 2) when it cannot read its input.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Command
     - Script
     - Holds
   * - ``make check-clock``
     - ``scripts/check_clock_tree.tcl``
     - Latest insertion at most 350 ps, skew at most 80 ps and port registers within 47 ps of the mean, at SS and FF, with the extracted parasitics of the final stage (the placement estimate for an earlier database)
   * - ``make check-vt``
     - ``scripts/check_vt_share.py``
     - SLVT at most 25% of the standard cells (taps and fill left out)
   * - ``make check-straps``
     - ``scripts/check_strap_share.py``
     - M6 and M7 tracks taken by supply straps at most 30% each, counted as in the floorplan check
   * - ``make check-utilisation``
     - ``scripts/check_utilisation.py``
     - Cells, taps and macros over the core area at most 65%, the flow's own bound for routing
   * - ``make check-gds``
     - ``scripts/check_gds_layers.py``
     - No shape in the GDS on M8, M9, V7, V8 or V9, by the layer map of the untrimmed kit, and some shapes on M1 to M7
   * - ``make check-lef``
     - ``scripts/check_lef_pins.py``
     - Every pin of the abstract on its planned edge and layer, with the counts of the specification's pin table, ``clk`` and ``rst_n`` within one track of 1.5 and 3.0 um from the west core edge, the APB pins west of the scan pins and both east of the middle, ``VDD`` and ``VSS`` on M7 alone, obstructions on M1 to M7, and no layer above M7
   * - ``make check-scan``
     - ``scripts/scan_shift_sim.py``
     - Every chain of ``NETLIST`` traced stage for stage as ``place/scan_chains.txt`` lists it, ``SE`` of every clock gate on ``scan_en``, and each ``scan_out`` repeating its ``scan_in`` after exactly the chain's number of flops in a zero-delay shift with both clocks on one edge
   * - ``make check-four-state``
     - ``scripts/four_state_sim.py``
     - No X or Z on a control output of ``NETLIST`` in the 600 ``clk`` cycles after both resets, and ``ID`` read back, in a four-state Icarus run

``make checks`` runs all eight and fails if any fails. ``make check-lef`` reads only the abstract, which it builds first if needed, and ``make check-lef CHECK_LEF=...`` checks another file. ``make signoff`` builds everything to the GDS, then runs ``signoff run signoff/txl.toml`` and the own checks, and fails if either fails. ``make signoff SIGNOFF_ARGS=--record`` also renews ``runs/signoff.csv``. TXL is one flat level with no hardened partition, so its flat timing is the timing that ``signoff`` reports, and no own script for flat timing across a hierarchy is needed. The two simulations are described in the TXL verification, section Gate-level simulations.

``make test-lef-check`` runs the LEF check on a good abstract that the test writes itself and on the built one if it exists, on broken copies (a pin on the wrong edge or layer, ``clk`` away from the corner, an APB pin among the scan pins, an unplanned pin, supplies off M7, a shape on M8 or V7) and on a missing, truncated or unparsable file. It needs no build and takes about a second. ``make test-sim-checks`` and ``make test-layout-checks`` run the checks on a good input, on broken copies and on missing inputs, and pass only when every broken copy fails and every missing input stops the check. The broken layout copies are written under ``LAYOUT_TEST_DIR`` from ``LAYOUT_DB`` and ``LAYOUT_GDS`` (the final database and GDS unless you give others). They hold SLVT cells over 25%, extra M6 and M7 straps, a shrunk core, a buffer chain at the clock root, a shape on M8, and no shape on M1 to M7. On the final database of run K the layout test passes 9 of its 10 cases. The clock check's good case fails, because the final database itself misses the insertion and skew limits (365.4 ps and 83.4 ps at SS), and it stays a listed miss until the tree meets them.

OpenROAD's reader aborts the process (signal 6) on a truncated or unreadable database instead of raising an error. The Python checks therefore do their work in a child process, and a check whose child is killed by a signal exits with status 2. The layout test requires status 2 for a truncated copy from ``check_vt_share.py``, ``check_strap_share.py``, ``check_utilisation.py`` and the clock check.

Results
-------

The figures below come from the latest run on the RTL as of this writing (``make gds NUM_CORES=8 ROUTE_CORES=8``). Slack is at SS for setup and at FF for hold, with estimated parasitics up to the repair after the tree and with global-route parasitics after global routing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Target
   * - Cells after synthesis
     - 48,983
     - about 50,000
   * - Cells and cell area after placement
     - 48,306 and 6,767.9 um2
     -
   * - Setup WNS at SS after placement
     - +3.4 ps
     - no worse than -47 ps
   * - Clock insertion at SS, mean and latest
     - 333.4 ps and 371.8 ps
     - 320 ps planned, 350 ps limit
   * - Clock insertion at FF, mean and latest
     - 210.3 ps and 243.0 ps
     - 350 ps limit
   * - Clock skew at SS and FF
     - 76.3 ps and 56.3 ps
     - 60 ps planned, 80 ps limit
   * - Port registers from the mean at SS and FF
     - 38.0 ps and 26.0 ps
     - 47 ps
   * - Setup WNS and hold WNS after the tree, no repair
     - -73.1 ps and -64.4 ps
     -
   * - Setup WNS and hold WNS after the repair
     - +2.7 ps and +5.7 ps (hold at SS +13.7 ps)
     - met
   * - Cells and cell area after the repair
     - 56,180 and 7,760.5 um2 (6,185 hold buffers)
     -
   * - SLVT share after the repair
     - 4.3%
     - at most 25%
   * - Global routing overflow
     - 18 (M2 5, M4 8, M6 5), usage 30.5%
     - none
   * - Setup WNS and hold WNS after global routing
     - -135.7 ps (TNS -13,221 ps) and -70.7 ps
     - met
   * - Detailed routing
     - stopped in the first pass (DRT-0255, five pins of ``u_wb_beat1``)
     - no marker
   * - M6 and M7 strap track share, on the placed database of the previous RTL
     - 24.0% and 24.0%
     - at most 30%
   * - Scan chains
     - 961 to 962 flops, 2 lockup latches
     - eight, within 10%

The tree meets its skew and port-register limits and its mean insertion, and misses the 350 ps limit on the latest register by 22 ps at SS. The latest registers are behind the deepest gated branches, and the first 110 ps of every path are spent between the northwest pin and the root. The timing repair after the tree closed setup and hold with estimated parasitics, but global routing lost 138 ps of setup and 76 ps of hold at FF, and no repair runs after global routing yet. Detailed routing stopped in its first pass, because the router found no path to five pins on the east face of the mirrored line macro ``u_wb_beat1``, so there is no routed database or GDS yet. The SRAM views are typical only, so every path into or out of a macro is an estimate.
