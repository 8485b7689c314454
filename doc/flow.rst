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
   * - ``make eco``
     - Extraction of the routed block, then Vt swaps, hold and slew repair and routing on it
   * - ``make final``
     - Fill, ``build/txl/final/6_final.odb`` and timing with extracted parasitics
   * - ``make gds``
     - ``build/txl/final/6_final.gds`` (also ``make`` alone)
   * - ``make views``
     - The hand-off views of the final block in ``build/txl/views`` (see Hand-off views)
   * - ``make checks``
     - The own checks of the final layout (see Checks)
   * - ``make signoff``
     - Everything to the GDS and the views, then ``signoff run signoff/txl.toml`` and the own checks
   * - ``make check-floorplan``
     - The placed design held to the floorplan and scan targets
   * - ``make estimate-ir``
     - Static IR drop of both rails on a database after the tree (see Static IR estimate)
   * - ``make power-sources``
     - The feed points of both rails for ``signoff/txl.toml``, from the grid database
   * - ``make clock-table``
     - Clock arrivals at SS, TT and FF after the tree, after global routing and on the final block
   * - ``make sram-paths``
     - Setup and hold of every SRAM input path, with the hold padding on each (see Reports)
   * - ``make count-hold``
     - The hold cells of a database by the kind of endpoint they reach (see Reports)
   * - ``make ci-flow``
     - The flow through scan stitching and its checks, as CI runs it
   * - ``make clean-flow``
     - Removes ``build/txl``

A stage is rerun only when the content of one of its inputs changes. ``flow/stamp.py`` keeps a hash of each stage's script, the shared set-up, the constraints, the trimmed platform and the previous database in ``build/txl/stamps``, and rewrites it only when the hash differs, so touching a file does not rebuild anything. The views are stamped the same way. A file inside the checkout enters the hash by its path within the checkout, so a checkout laid at another path over the same build folder reruns nothing. Synthesis is not rerun for a constraint change, because the netlist does not depend on the SDC.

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
     - ``place/3_3_resize.odb``
   * - Cell mirroring
     - ``flow/stages/place_mirror.tcl``
     - ``place/3_3_place.odb``
   * - Clock tree
     - ``flow/stages/cts.tcl``
     - ``cts/4_cts.odb``
   * - Scan chain order
     - ``flow/stages/scan_order.tcl``
     - ``cts/4_1_scan_order.odb``, ``cts/scan_chains.txt``
   * - Repair after the tree
     - ``flow/stages/cts_repair.tcl``
     - ``cts/4_2_repair.odb``
   * - Cell mirroring after the tree
     - ``flow/stages/cts_mirror.tcl``
     - ``cts/4_2_cts_repair.odb``
   * - Global routing and clock tuning
     - ``flow/stages/global_route.tcl``
     - ``route/5_1_tuned.odb``
   * - Repair with global-route parasitics
     - ``flow/stages/grt_repair.tcl``
     - ``route/5_1_global_route.odb``, ``route/5_1_global_route_slow.spef``, ``_fast.spef``
   * - Detailed routing
     - ``flow/stages/detail_route.tcl``
     - ``route/5_2_route.odb``
   * - Extraction of the routed block
     - ``flow/stages/route_extract.tcl``
     - ``route/5_2_route.spef``
   * - Repair on the routed block
     - ``flow/stages/eco.tcl``
     - ``route/5_3_eco.odb``, ``.spef``
   * - Fill and final database
     - ``flow/stages/final.tcl``
     - ``final/6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - GDS
     - ``Makefile`` (KLayout)
     - ``final/6_final.gds``

Every own stage sources ``flow/stages/setup.tcl``, which loads the slow (SS) and fast (FF) Liberty of the LVT and SLVT cells and of both SRAM macros, reads the functional SDC, the platform's layer RC values and the M5 value for clock wires, and sets the cells that the resizer must not use. A report can add the typical corner (TT) through ``FLOW_CORNERS``, as the clock check does. Each stage gets the path of its own log in ``FLOW_LOG``.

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

Small arrays
~~~~~~~~~~~~

``flow/synth_arrays.tcl`` runs at ORFS's ``SYNTH_CANONICALIZE_TCL`` hook, right after the RTL is read. It collects every array (``memory_collect``), prints its size in bits, and maps the arrays to flops (``memory_map``). Synthesis stops on an array above 256 bits, because an array that large belongs in an SRAM macro.

The arrays must be mapped this early. Left as memories, the small arrays of the packer (``credit``, ``credit_ge``, ``owed_select``, ``credit_return``, ``starve_count`` and ``limit``), of the windows (``entry_slot``) and of the counter block (``counter``) were folded into wide words by ``memory_share`` and ``opt_mem_widen``. Their flops lost their RTL names, so the RTL comparison could not pair them. Synthesis runs again when the script changes.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed and does not follow the netlist. ``floorplan.tcl`` sets it as the table shows, and TXL specification, section Outline, derives it.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Size (um)
     - Grid
   * - Die
     - 226.368 x 141.48
     - 1.6:1
   * - Core
     - 222.048 x 137.7
     - 510 rows of 4,112 sites
   * - Margin, west, south and east
     - 2.16
     - Eight rows
   * - Margin, north
     - 1.62
     - Six rows

The stage prints the cell and macro area of the netlist after the scan swap and the utilization that results. The floorplan check holds it near the planned figure (see Checks).

Macros
~~~~~~

``floorplan.tcl`` finds each macro by its master and the instance path of its wrapper (``u_wb_beat0/u_macro`` and so on, with whichever separator the netlist uses) and places it as the specification's floorplan shows. The x positions keep the plan's proportions (the line pairs start at 62/225 of the core width and the retry pair at 172/225), and every origin is snapped to the site grid in x and to a 2.16 um grid in y. TXL specification, section Macro placement, lists the resulting coordinates. The y grid is whole rows and whole M4 tracks, so the macros' M4 pins lie on routing tracks. In run J, the first routed run, the write-back pair sat on a row but between M4 tracks, and the router found no path to five pins of ``u_wb_beat1`` (DRT-0255).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Instance
     - Orient
     - Position
   * - ``u_wb_beat0``
     - R0
     - West macro of the pair at the north edge, at core y 90.72 um, the highest point of the y grid that fits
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

``pdn.tcl`` builds a standard-cell grid over the core and an SRAM grid over each macro.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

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
     - Straps over the core
   * - M5 over the SRAMs
     - 0.216
     - 0.072
     - 1.350
     - SRAM grid, which ties each macro's M4 supply bars to the M6 straps
   * - M6
     - 0.288
     - 0.096
     - 3.456
     - Straps
   * - M7
     - 0.544
     - 0.096
     - 4.800
     - Straps and the block's supply pins

The SRAM grid covers each macro and a halo of 2.16 um to the west and east and 2.025 um to the south and north. Above and below the macro the halo therefore ends half a row short of the 2.16 um placement halo. With 2.16 um there, the grid ended on a VSS rail under each macro pair, where pdngen leaves out the via, and that rail was fed only from its ends. This caused the 5.50% VSS drop of run K. The dense M5 straps over the macros lower the drop at the middle of each SRAM and leave the M5 between the macros as it was.

The M6 to M7 vias are placed at a cut pitch of 78 nm, because pdngen's default array places them 34 nm apart, which breaks the V6 spacing rule. The stage checks both nets with ``check_power_grid`` and stops on any unconnected supply pin. The floorplan check and ``make check-straps`` count every track whose wire would come within the wide-metal spacing of a strap, and hold M6 and M7 to at most 30% each. TXL specification, section Power grid, gives the shares and the IR figures of this grid.

Feed points
~~~~~~~~~~~

Sign-off feeds each rail at points on its M7 straps, not along whole straps. ``make power-sources`` runs ``scripts/power_sources.py`` on the grid database (``floorplan/2_3_pdn.odb``). It takes the nodes of a 50 um grid over the die, moves each onto the nearest M7 strap of the rail, and prints the ``sources`` lines of the ``[power]`` table in ``signoff/txl.toml``. Paste them there whenever the M7 straps move.

Static IR estimate
~~~~~~~~~~~~~~~~~~

``make estimate-ir`` estimates the static drop of both rails before routing, so you can judge a grid without a routed block. It reads ``IR_DATABASE`` (by default ``cts/4_cts.odb``) and writes a log and the pin voltages of each rail to ``IR_OUT`` (by default ``build/txl/ir``)::

    make estimate-ir IR_DATABASE=build/txl/cts/4_cts.odb IR_OUT=build/txl/ir

For each rail, ``scripts/estimate_ir.tcl`` takes these steps in an OpenROAD session of its own:

- reads the TT Liberty, the database and the functional SDC, estimates placement parasitics, and connects the supplies of the cells added after the grid,
- sets each layer's resistance from ``setRC.tcl``, because the technology LEF gives none,
- stops on a database without a clock tree, because before the tree each clock gate carries the switching power of its whole branch,
- propagates an activity of 0.3 from the inputs, so that each gated clock gets the rate of its enable, and then sets 0.07 on every data pin (``IR_ACTIVITY``) and none on the scan path,
- counts each SRAM at its Liberty power plus 3 mW,
- feeds the rail at the same 50 um grid of points, each moved further along its M7 strap to the nearest M6 strap of the rail,
- runs ``analyze_power_grid`` and reports the worst pin.

The activities are fixed, not taken from a simulation. Inputs at 0.3 and data pins at 0.07 gave run K the total power of its sign-off workload, 53.5 mW with the SRAMs. The estimate fails when either rail is over the budget of TXL specification, section Power grid, and ``IR_BUDGET_PCT`` sets another budget.

Scan
----

``scan_swap.tcl`` rebuilds every ``DFFHQN`` as an ``SDFH`` under its own name, with ``SE`` on ``scan_en``, because ``swapMaster`` refuses a master with more pins. It stops on any flop or latch that has no scan twin.

``scan_stitch.tcl`` runs after global placement. It sorts the flops by clock domain (``all_registers -clock``), keeps each flop next to the flop that only its output feeds, so a synchronizer's first stage is always followed by its second stage and no chain ends on a first stage, and orders the rest along a serpentine of 16 horizontal stripes. The clk flops are cut into eight chains of equal length, and the pclk flops are inserted as one run in the middle of the chain that passes nearest to them, so every chain starts and ends on clk. Where a chain changes clock domain a ``DLLx1`` lockup latch, clocked like the flop before it, is inserted (``scan_lockup_N``). Each ``SDFH`` drives the next stage from ``QN``, so every stage inverts the bit. ``place/scan_chains.txt`` lists every chain in order. CI checks these chains on the placed block.

``scan_order.tcl`` runs after the clock tree and sets the order that the block keeps. It reads the chains of the stitching stage, takes them apart, and forms the same units of flops again from the netlist, now looking through buffers as well as one inverter. The core is then cut into eight compact regions of equal flop count, each cut at the median along the longer side, with the pclk flops standing in as one point at their centre, so they stay in one region as one run. Each chain takes the free region nearest its ``scan_in`` pin and orders its units by clock leaf. The units of one leaf (the cell that drives the clock pin of the unit's first flop) are consecutive. The leaves follow each other as a cheap open path from the pin, where a step costs its length in um plus 2 um for each ps by which the next leaf's clock arrives later at SS in the placement estimate. A step to an earlier leaf costs its length only, because there the capturing flop's clock arrives before the launching one's and the step needs no hold padding. The path starts from the cheapest next step and is then improved by reversing stretches and moving stretches of one to three leaves, each priced in its own direction. Inside a leaf, the units run as a short path from the previous unit toward the next leaf: nearest neighbour first, then 2-opt moves and single-unit moves among each unit's ten nearest. The pclk run is ordered the same way between its neighbours and is kept off both ends of the chain. The lockup latches are inserted again where the chain changes domain, and the latches are legalized. The stage stops on a flop missing from the chains, a flop without a clock driver or arrival, a chain that enters a leaf twice, a chain that does not end on its ``scan_out`` path, a loop of sole loads or chains more than 10% apart. It prints the step lengths and the leaf changes, with the rises among them, for the stitched and the final order. ``cts/scan_chains.txt`` lists the final chains for the scan shift simulation.

The serpentine of the stitching stage gave long steps where a stripe crosses a macro or the pclk run, and these nets took slew repair. On run Y's placement with the split clock gates (test Z2), the steps between units are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Scan steps between units
     - Stitched order
     - After the tree
   * - Total length
     - 30,295 um
     - 10,780 um
   * - Steps over 20 um
     - 174
     - 6
   * - Steps over 40 um
     - 77
     - 3
   * - Longest step
     - 123.3 um
     - 73.7 um

A step inside a unit adds no wire, because the ``SI`` pin shares the net of the ``D`` pin beside it, so those steps are not counted. The stage found no buffer that served only a scan connection at this point of the flow.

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

Repair at placement
-------------------

``resize.tcl`` buffers the ports, repairs slew, capacitance and fanout, and then repairs setup at SS, legalizing after each repair. Before the repair it puts each payload register of the packer (``u_packer.payload``) on the spot of the slot-mux gate that drives it and legalizes. The placer had set the payload registers among the CRC trees that they feed, 36 um east of their mux gates on average and 58 um at most, and the slot-mux paths into them are the slowest of the block. Paths out of the payload registers had 344 ps of slack at placement, so the wire moves to that side.

The stage writes the legalized database (``place/3_3_resize.odb``), and ``place_mirror.tcl`` then mirrors cells where that shortens their nets (``optimize_mirroring``) in an OpenROAD session that only reads that database, checks the placement and reports the stage (``reports/3_3_place.rpt``). The repair after the tree is split in the same way (``cts_mirror.tcl``). Run in the session of the repairs, the mirroring did not repeat: from a byte-equal input at 8 threads the repair after the tree mirrored 15,359 cells in run D3 and tests A1 and A2 and 15,358 in run G2 and test A3, while the legalized database that it mirrors came out byte-equal in four more runs (test A4). In a session of its own it mirrored the same 15,358 cells in each of 18 runs, at 1 and 8 threads, beside other runs and with the heap disturbed before it, and the two mirroring stages wrote databases byte-equal to run G2's (Release runs, section Release 1.5).

Clock tree
----------

``cts.tcl`` builds the ``clk`` tree itself, from the sinks up, and leaves only the small ``pclk`` tree to the tree builder. TXL specification, section Clock tree, gives the design and its budgets. The stage takes these steps:

#. It collects the sinks on the port net of ``clk``: the ungated registers, about 80 clock gates and the six SRAM clock pins.
#. It finds the port registers, which end a path from an input or start a path to an output. They get leaves of their own, so that their arrival can be set apart from the rest.
#. It divides the core into 4 x 4 regions and clones each clock gate once for every region that holds its registers. A group of fewer than 24 registers joins the gate's nearest larger group, because a clone with one small leaf arrives well before the loaded ones, even as the smallest cell. A group of more than 128 registers is cut into compact halves at the median, with a clone for each. Each clone is placed at the centre of its registers.
#. It splits the registers of each branch into clusters of at most 16, cutting at the median along the longer side of each cluster until every cluster is small enough. Port registers are clustered apart from the others. A leaf buffer (``BUFx4f`` to start) is placed at the centre of each cluster, and each SRAM clock pin gets a leaf buffer of its own beside the pin.
#. The leaves of the ungated registers of each region hang on a branch buffer. Each gate clone and each branch buffer is sized by the number of leaves that it drives, from the ICG and BUF tables in the script.
#. A tap buffer (``BUFx12f``) drives at most 10 branch drivers and is placed at the centre of its group. A region with more branch drivers gets several taps, so every branch keeps the same number of stages.
#. Each SRAM leaf gets a tap of its own (``clktap_sram_*``) beside it, so the SRAM pin has one stage fewer than the registers and no share of a loaded tap, and the tuning has two cells to size for it. This lets the tuning schedule the pin ahead of the registers that write the macro (TXL specification, Clock schedule for hold). A tap beside the region's first tap (test N2) left long wires, and one halfway to the quadrant buffer (test N3) gave the tuning no stable estimate.
#. Quadrant buffers (``BUFx16f``) are placed at the centres of the four quadrants, half buffers (``BUFx24``) at the centres of the west and east halves, and the root (``BUFx24``) at the centre of the core. A tap farther than 45 um from its quadrant buffer (Manhattan distance) is driven through a ``BUFx12f`` relay (``clkrelay_*``) placed halfway between them. Run D3 has 15 relays.
#. The trunk runs from the pin south through the west band and then east to the root, with a ``BUFx24`` beside the pin and further ones at equal steps of at most 90 um.
#. ``clock_tree_synthesis -clk_nets`` builds the ``pclk`` tree on the port net of ``pclk`` and the output nets of its clock gates, with ``-dont_use_dummy_load``. The builder otherwise adds dummy loads to even out its early branches. On the 103 pclk registers its tree reads 3.6 ps of skew at SS in the placement estimate without them, against 2.2 ps with six of them, so they buy nothing that the 80 ps limit needs.

A buffer whose point falls on a macro or within 3 um of it is moved to the nearest free point, and the stage then legalizes the tree. All ``clk`` tree cells are SLVT, apart from the smallest steps of the tuning. Next the stage sets ``::clock_tree_built`` to 1, reads the SDC again, and tunes the tree with the placement estimate.

Tuning
~~~~~~

``clock_tune.tcl`` tunes the taps first, then the branch drivers, then the leaves. For each driver it takes the mean SS arrival of the registers behind it. When that mean is more than 5 ps later than the mean of the whole domain, the driver gets the next larger cell of its ladder, and when it is more than 5 ps earlier, the next smaller one. The ladders are in the script. Their smallest steps are LVT, for small groups that arrive early even on the smallest SLVT cell. A cell moves at most three times, so the passes settle. Parasitics are estimated again before every pass, because ``replace_cell`` drops the parasitics of the nets that it touches. Then any driver with more than 55 ps of slew at one of its loads at SS (about 44 ps at TT) is sized up one step, in up to three passes. A leaf that is still late on the largest buffer steps its branch driver up instead, once a pass for each branch, because a leaf far from its gate clone can be late while the gate's other leaves are on time. Last, each SRAM pin is tuned toward its target, 60 ps before the latest register at SS in the same estimate, until it is within 2.5 ps of it. Its leaf steps along the buffer ladder, and where the leaf has no step left or a smaller leaf would put more than 55 ps of slew on the pin, the pin's own tap steps instead. When a pair of sizes comes round again, the best pair seen within the slew limit is kept. The tuning adds and removes no buffer.

The tree stage tunes with the placement estimate. The global-route stage tunes again with the global-route estimate before its timing repair (see Routing), then routes the whole block again and tunes a second time. In test N5 the first tuning ended with the register mean at 344.8 ps at SS in its estimate, while the fresh routes gave 314.8 ps. The second tuning's latest register, 332.3 ps, came within 1.1 ps of the figure after the repair stage (333.4 ps).

Reports
~~~~~~~

The tree stage writes the mean, earliest and latest register arrival, the skew and the spread of the port registers around the mean, at SS and FF, to ``reports/4_cts_clock.rpt``.

``make clock-table`` runs the clock check (see Checks) on three databases and prints the arrivals at SS, TT and FF of each:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Database
     - Parasitics
   * - ``cts/4_cts.odb``
     - Placement estimate
   * - ``route/5_1_global_route.odb``
     - The global-route stage's estimate, ``route/5_1_global_route_slow.spef``
   * - ``final/6_final.odb``
     - Extraction of the final stage

It writes the table to ``reports/clock_table.rpt`` as well. It only prints the figures and does not fail on a miss. ``make check-clock`` holds the final block to the limits.

``make sram-paths`` reports every SRAM input path of ``SRAM_DB`` (the final database and its extraction by default, or the parasitics in ``SRAM_SPEF``): for each macro and each kind of input (data, address, control), the worst setup slack at SS, the worst hold slack at FF with and without the delay of the hold cells on the path, the mean padding per pin, the number of hold cells, the launch and capture clock at FF and the reconvergence credit. It lists the registers that write each macro with their launch clock, and the worst setup slack from the macro's outputs. It stops on a path report that it cannot read. The table goes to ``reports/sram_paths_NAME.rpt``.

``make count-hold`` counts the hold cells of ``HOLD_DB`` (the final database by default), the instances named ``hold*``, by what each one drives. The trace runs forward through buffers, inverters and other single-input cells and stops at the first register, SRAM, output port or multi-input gate. A cell is counted as a scan input (``SI`` of an ``SDFH`` flop), an SRAM input (by SRAM), another data input (by pin), logic or port. A cell that reaches several kinds is counted under each, so the kinds can add up to more than the total. The column "past logic" traces on through the gates to the first register, SRAM or port, which is where most cells counted as logic end. The table goes to ``reports/hold_cells_NAME.rpt``. The count fails with exit 2 on a missing or unreadable database and on one without any register, and prints zeros for a database without hold cells.

Timing repair after the tree
----------------------------

``cts_repair.tcl`` sets ``::clock_tree_built`` to 1 and reads the SDC again, so port delays refer to the mean arrival of the built tree. It then repairs slew and capacitance, setup at both corners, and hold at both corners with a margin of 10 ps, and legalizes. The setup repair is bounded (5 passes, 200 iterations) because an endpoint that buffering cannot reach held the first pass for over ten minutes. Every SRAM input needs about 50 ps of hold. With plain buffers the hold repair stopped at the 20% buffer limit after 10,702 buffers (RSZ-0060), so the stage frees the ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform bars only through its ``*xp*`` pattern, and allows 40% buffers. It writes the legalized database (``cts/4_2_repair.odb``), and ``cts_mirror.tcl`` mirrors cells in a session of its own, checks the placement and reports the stage (``reports/4_2_cts_repair.rpt``, ``4_2_worst_setup.rpt``, ``4_2_worst_hold.rpt``), for the reason given under Repair at placement.

Routing
-------

``global_route.tcl`` first takes the tree builder's non-default rules off the clock nets. With them, incremental routing during the repair stopped on a gated clock root (GRT-0183, heap underflow during 3D maze routing). It then routes signals on M2 to M7 and clocks on M4 to M7, with every layer's capacity derated by 0.20 and 2 um of extra keep-out around the macros. The router runs at most 30 congestion iterations and keeps whatever overflow they leave, and it writes the congested gcells to ``reports/5_1_congestion_tuning.rpt``. Check the overflow in the stage log before you accept a routed database.

Routed wires are slower than the placement estimate, so the stage tunes the clock tree again with the global-route estimate (see Clock tree), legalizes the resized clock cells and routes their nets again incrementally. It then routes the whole block again, as the repair stage will, tunes once more on those routes, legalizes and routes the changed nets, and saves ``route/5_1_tuned.odb``. The tuning comes before every repair of this step, so that the repairs work against the clock that the block keeps. In run R the tuning came after the setup and hold repairs, and it moved the arrivals enough to leave hold at -30.1 ps at FF in the global-route estimate and -13.2 ps extracted.

``grt_repair.tcl`` does the repairs in a session of its own, because in the tuning's session ``repair_timing`` stops on EST-0104 (inconsistent parasitics state) after the tuning's resizes. That was seen inside and outside an incremental routing session, and with a fresh ``estimate_parasitics -global_routing`` before the repair. The stage routes the tuned database again with the same settings and then repairs, with the global-route estimate:

1. slew and capacitance, with 20% margins for the extraction (run R, which had no repair of them after the tree, missed the 320 ps slew limit on 225 pins at SS, worst 0.611 ns on a select net with 26 loads into a write-back SRAM's data mux);
2. setup at both corners, bounded as after the tree;
3. hold at both corners with a margin of 10 ps, with the ``HB`` delay cells freed from here on;
4. setup again, with buffer removal off so that no hold buffer is taken out (in test G, which stopped after step 3, the setup repair had ended at +0.1 ps and the stage read -38.8 ps at SS after the hold repair, legalization and incremental routing);
5. slew and capacitance again, with the same margins, after every signal net of more than 64 loads is split: the half of its loads farther from the driver gets a ``BUFx8`` at their centre (a 95-load select net read 223 ps here and 324 ps at FF extracted in run N6; a global fanout limit of 48 left setup at -583 ps);
6. hold again, because the setup repair does not guard hold (in test T, which stopped after step 4, four resizes took hold at FF from +10.0 to -24.5 ps on a write-back SRAM data input), while the hold repair guards setup.
7. a last check of the slew and capacitance limits on the stage's own routes: while a pin is over a limit, the slew repair, an incremental routing, the hold repair and another incremental routing run again, at most three times. The incremental routings after step 6 can route a net longer than before: in run A6 the net ``beat_data[208]`` ended the stage with 34.5 fF of wire and 407 ps at SS at ``place6084`` A, where a full routing of the same database gives it 26.8 fF (test K1), and that miss stood to sign-off. In runs K2 and K3 the first check found those two pins, the slew repair put two wire buffers on the net (and one on a 40-load net), and the second check found none.

The first setup repair keeps a margin of 10 ps for the routing of the changed nets. After each repair it legalizes and routes the changed nets again incrementally. The clock cells are held in place (``FIRM``) while the legalizer runs, so the tuned tree keeps its wires. If the legalizer finds no site for a cell within its default reach, it is run again with twice the reach and the clock cells free. The procedure is in ``flow/stages/legalize.tcl``, which both stages source.

The stage writes its final global-route estimate to ``route/5_1_global_route_slow.spef`` and ``_fast.spef`` for the clock table, and the slew, capacitance and fanout misses of that estimate to ``reports/5_1_electrical.rpt``.

ASAP7 has no antenna rules and no diode cell, so only ``check_antennas`` runs, and it must find nothing. ``repair_antennas`` is left out because it dropped the global routes, after which the parasitic estimate failed (EST-0005).

``make report-cut`` reports the east-west crossing of the line staging band in ``reports/5_1_cut.rpt`` (``scripts/report_cut.tcl``). The cut runs north-south through the middle of the west macro of each line pair, because the middle of the span falls in the gap between the two macros of a pair. Every route guide on M2, M4 or M6 that spans the cut counts as one wire. A track counts as free unless it runs over a macro (M2 and M4) or within a supply strap's reach (half the layer's width plus its spacing).

``detail_route.tcl`` routes on M2 to M7 and writes the router's remaining markers to ``reports/5_2_route_drc.rpt``. It stops after 20 passes, so a run that does not converge ends within the hour. Detailed routing can use more threads than the other stages (``make route ROUTE_CORES=8``).

Timing repair on the routed block
---------------------------------

``route_extract.tcl`` extracts the routed database with the platform's OpenRCX rules into ``route/5_2_route.spef``. It first renames each net that shares its name with an instance (the nets split at global route share their buffers' names), because the SPEF reader takes such a net's nodes for pins of the instance. ``eco.tcl`` renames them in the same way before it reads the extraction. Extraction drops the router's patches from the block, so that stage saves no database.

The repairs before detailed routing (``grt_repair.tcl``) judge the nets by the global-route estimate, which put hold at FF about 15 ps too high on the paths into the SRAMs' write data (run S: +10.0 ps in the estimate, -5.4 ps extracted). ``eco.tcl`` removes that error with the extracted parasitics, and changes as little as it can, because every changed wire is judged without parasitics that fit it until the next extraction.

The stage reads the routed database with ``route/5_2_route.spef`` at both corners and works in up to five steps:

1. Vt swaps. First, each SRAM clock pin that arrives more than 72 ps before the latest register at SS gets its leaf swapped from SLVT to LVT. The tree's tuning steps an SRAM leaf and then its tap toward the pin's target, 60 ps before the latest register (TXL specification, Clock schedule for hold), but stops where the tap is already the smallest cell of its ladder and a smaller leaf would break the clock-pin slew, and such a pin can lead by more than the 80 ps limit of the skew over every sink (run D3: ``u_retry_lo`` 80.7 ps before the latest register). On run D3's routed block (run G1) the swap moved ``u_retry_lo``, ``u_wb_beat0`` and ``u_rsp_beat0`` 6.1 ps later at SS and 1.9 ps at FF, and left every wire, the worst setup slack and the other sinks as they were. These are the only clock cells that the stage changes. Then the driver of each pin over the slew limit at SS becomes SLVT, unless its hold slack at FF would fall below 0.5 ps. Each SLVT cell on the data path of a hold miss at FF becomes LVT, if the setup slack through it is at least 30 ps. The two flavours of a cell share the footprint and every pin shape, so the wires stay and the extracted parasitics still hold after the swap. These swaps leave cells that drive a clock net alone, so that the tree keeps its tuned arrivals. After the extraction is read again, each LVT cell on the data path of a setup miss at SS, within a margin of 2 ps, becomes SLVT unless its hold slack would fall below 0.5 ps, walking back from the endpoint until the path is met. A swapped cell's nets read without parasitics until the next read, which flatters setup, so this runs in up to four rounds that each end with a fresh read of the extraction.
2. Repair of the rest. First the inverter or buffer that drives a pin still over the slew limit is tried at each larger size of its kind and Vt, smallest first, against the extraction, and the first size that brings every load of its net under the limit, with hold at its output of at least 3 ps, stays (test A9 and run A6: ``_74760_`` from ``INVx2`` to ``INVx6``, 390 to under 320 ps at ``place6084`` A). A larger driver keeps its net, and with it the net's guides from the global routing stage, where a new buffer needs new guides for two nets. Then ``repair_design`` runs without margins, and only when the extraction shows a slew, capacitance or fanout miss, because here it judges nets by wire-load models (EST-0027) and buffered nets that the extraction put under the limit in run D1. It leaves the far end of a long two-pin net over the limit while the driver's own slew is well under it (run S: 375 ps at ``_77277_`` pin B, 166 ps at its ``BUFx2`` driver 91 um away), so a ``BUFx4f`` then goes halfway between the driver and each pin still over the limit. ``repair_timing -hold`` then repairs hold with a margin of 3 ps, with the ``HB`` delay cells freed. Freed before ``repair_design`` in run K, they were taken as wire buffers (an ``HB1xp67`` on a 31 fF net gave 606 ps of slew). Setup is repaired only by the swaps.
3. Routing of the changed nets. Every unchanged cell is locked while the new and resized cells are legalized. The wires of every net that touches them are destroyed. Without a new cell those nets keep the guides that they have from the global routing stage, and the incremental global routing is left unfinished, so that it writes none. With a new cell, the incremental global routing gives the changed nets guides, with half of each layer's tracks counted as taken (0.50, against 0.20 in the routing stages) and the gcells of the M6 and M7 straps closed to them. At 0.20 (test A5) the net of a new wire buffer got a guide along one M6 gcell row for 54 um beside two long nets, and the detailed router held 46 markers between them to its last pass; at 0.50 (test A7) 28 stayed, and closing the strap gcells (test A8) left the router's first five passes as they were, so neither setting has been seen to help. The stage writes every net's guides to ``route/5_3_eco_first.guide`` before the global routing and, with a new cell, to ``route/5_3_eco.guide`` after it. The database still holds every other net's guides from the global routing stage, and the detailed router routes every net that has guides, so every net that keeps its wires loses its guides first. The detailed router then routes only the changed nets, in at most 20 passes.
4. Routing of the whole block, only if step 3 fails. Around wires that stay in place the router can stop because a pin of an untouched cell has no access point (DRT-1231; runs R, N6, D1 and G2 and test D2, each time a scan-enable pin), or end its passes with markers that the fixed wires leave it no room to mend. The stage then saves the failed database as ``route/5_3_eco_failed.odb`` and its markers as ``reports/5_3_eco_failed_drc.rpt``, takes the wires off every signal and clock net, gives each net back the guides that it had in step 3 (``read_guides``), and routes the whole block in at most 20 passes, as the detailed routing stage does. Every net away from the changes meets the guides, pins and neighbours that it met there, and the clock keeps the global routes that its tuning was judged on. Its failure is kept as ``route/5_3_eco_failed2.odb`` and ``reports/5_3_eco_failed2_drc.rpt``.
5. Fallback, only if step 4 fails (test A7, run A6). Right after the Vt swaps the stage saved ``route/5_3_eco_swapped.odb``, a routed block whose wires are all in place. ``eco_revert.tcl`` finishes the stage from it in an OpenROAD session of its own, so the repairs that need routing are dropped, and the misses that they were to mend stay in ``reports/5_3_eco.rpt`` and ``5_3_eco_electrical.rpt`` for sign-off to judge. ``reports/5_3_eco_changes.rpt`` then ends with a line that says so.

Every change goes to ``reports/5_3_eco_changes.rpt``. The stage saves ``route/5_3_eco.odb``, extracts it into ``route/5_3_eco.spef``, and reports slack and the slew, capacitance and fanout misses of that extraction in ``reports/5_3_eco.rpt`` and ``5_3_eco_electrical.rpt``.

So the stage does not stop on routing. It stops with an error if it cannot read a line of the slew report, or if the fallback session fails. Its last steps (save, extraction and reports) lie in ``eco_finish.tcl``, which the stage and the fallback share. ``make test-eco-procs`` (``tests/eco_procs.tcl``, part of ``make test``) feeds the slew parser a good line and one without its figures, and gives the routing check a router that stops on DRT-1231, one that leaves a marker and one that routes clean. The first two must count as failures. With the check's marker test taken out, the test fails. The fallback session was run on its own on a copy of run G2's routed block, through a parent session as the stage runs it, and wrote the database, the extraction and the three reports; it then ran in the stage in test A7 and run A6. In every run on run G2's block (tests A5 and A7 to A9, run A6) the first routing stopped on DRT-1231 at the scan-enable pins of ``u_response_queue.g_entry[9].header[49]`` and ``u_writeback_line.staging_low[134]``, whatever had changed. The whole-block routing then held 46 markers with the wire buffer (test A5), 28 with it at 0.50 (test A7), and 42 with the ``INVx6`` driver on its first guides (run A6), each time on and around the changed nets, so in run A6 the stage went on from its database after the swaps and the slew miss stayed open; since the check at the end of the global-route repair (runs K2 and K3) this block needs no routing in this stage. Earlier flows retried step 3 after DRT-1231 with the wires of the named pins' cells taken off and a new global route for them; in runs N6, D1 and G2 and test D2 the router met another such pin on two or three attempts and then ended its passes with markers (99, 78, 169 and 126). Routing every data net again on its first guides with the clock wires kept (test G3) met the same 169 markers as run G2. The final stage stops if a signal net with two pins or more has no wires, because the router gives no marker for a net that it did not route (seen failing on a copy of test V2's database with the wires of one net removed).

Earlier rounds repaired setup with a margin of 15 ps and slew with 20% margins, and changed 378 cells. Those rounds never ended on a clean routed block (tests E and V1 to V6 and run U in ``runs/release.rst``):

- Keeping the guides of every net (test E, on run R) left the router with 6,517 markers, most likely because it routed every net again over the wires that it had already.
- Destroying every signal wire and routing the whole block again (test V1, on run S) routed clean, but the clock nets took new routes: the latest register at SS moved from 350.3 to 360.7 ps, and hold at FF read -31.2 ps.
- Routing only the 743 changed nets (test V2) kept the clock, but the router held at 56 markers beside the new cells, and retries on the nets of the cells around them (run U) raised the count.
- Destroying every data wire and keeping the clock's (test V5) routed with 2 markers, but the data nets' new routes moved hold at FF to -16.1 ps.

With 31 new cells and one resize in test W, on run S's routed block, the router went from 323 markers after its first pass to 0 after its sixth. Swapping four drivers to SLVT closed six of the eight slew misses without a new wire.

Final database and GDS
----------------------

``final.tcl`` reads the repaired database (``route/5_3_eco.odb``), fills every free site with ``FILLER`` and ``FILLERxp5`` cells, connects their supplies, and writes ``final/6_final.odb``, ``6_final.def`` and ``6_final.v``. It then extracts parasitics with the platform's OpenRCX rules into ``6_final.spef``, reads them at both corners and reports slack in ``reports/6_final.rpt``. The database is written before extraction, because extraction drops the router's patches from the block. The taps come from the floorplan stage, and the stage fails if there are none. It also fails if a signal net with two pins or more has no wires.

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

``scripts/check_floorplan.py`` runs under ``openroad -python`` and holds the floorplan database, the placed database and the flow's own settings to the floorplan and scan targets: the exact die, core and core origin of the fixed outline, the utilization at the floorplan within 1 point of 51.8%, macro masters, orientations and positions, macro signal pins on M4 tracks, halos and soft blockages, pin edges, routing layers up to M7, the strap track share of M6 and M7 (at most 30%), and the eight chains traced through the netlist from ``scan_in`` to ``scan_out``, balanced within 10%. It prints each check and ends with a count of passed and failed checks. It fails on any failed check, and also when it cannot read a database or a setting. It reads the databases in a child process, as the layout checks below do.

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
     - Latest sink at most 350 ps and skew at most 80 ps over every ``clk`` sink, registers and the six SRAM clock pins, and port registers within 47 ps of the registers' mean, at SS, TT and FF, with the extraction beside the database, the file in ``CHECK_SPEF``, or else the placement estimate. It prints each SRAM pin's arrival, the register figures alone and the worst register clock-pin slew at each corner, and stops when an SRAM clock pin carries no ``clk`` arrival.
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
     - Every chain of ``NETLIST`` traced stage for stage as ``cts/scan_chains.txt`` lists it, ``SE`` of every clock gate on ``scan_en``, and each ``scan_out`` repeating its ``scan_in`` after exactly the chain's number of flops in a zero-delay shift with both clocks on one edge
   * - ``make check-four-state``
     - ``scripts/four_state_sim.py``
     - No X or Z on a control output of ``NETLIST`` in the 600 ``clk`` cycles after both resets, and ``ID`` read back, in a four-state Icarus run

``make checks`` runs all eight and fails if any fails. ``make check-lef`` reads only the abstract, which it builds first if needed, and ``make check-lef CHECK_LEF=...`` checks another file. ``make signoff`` builds everything to the GDS and then the views (``make views``), because sign-off's ``rebuilt`` entries compare the built views with the committed LEF and Liberty. It then runs ``signoff run signoff/txl.toml`` and the own checks, and fails if either fails. ``make signoff SIGNOFF_ARGS=--record`` also renews ``runs/signoff.csv``. TXL is one flat level with no hardened partition, so its flat timing is the timing that ``signoff`` reports, and no own script for flat timing across a hierarchy is needed. The two simulations are described in the TXL verification, section Gate-level simulations.

``make test-lef-check`` runs the LEF check on a good abstract that the test writes itself and on the built one if it exists, on broken copies (a pin on the wrong edge or layer, ``clk`` away from the corner, an APB pin among the scan pins, an unplanned pin, supplies off M7, a shape on M8 or V7) and on a missing, truncated or unparsable file. It needs no build and takes about a second. ``make test-sim-checks`` and ``make test-layout-checks`` run the checks on a good input, on broken copies and on missing inputs, and pass only when every broken copy fails and every missing input stops the check. The broken layout copies are written under ``LAYOUT_TEST_DIR`` from ``LAYOUT_DB`` and ``LAYOUT_GDS`` (the final database and GDS unless you give others). They hold SLVT cells over 25%, extra M6 and M7 straps, a shrunk core, a buffer chain at the clock root, a shape on M8, and no shape on M1 to M7. On the final database of run Z4 the layout test passes all 10 cases, the clock check's among them (331.4 ps latest at SS on the good database, 429.0 ps on the copy with a buffer chain at the root). Until the tree met its limits the good clock case could not pass, and it had not noticed that it still read an older summary line of the check and counted six items instead of nine. Both were corrected when it first ran on a tree within the limits.

OpenROAD's reader aborts the process (signal 6) on a truncated or unreadable database instead of raising an error. The Python checks therefore do their work in a child process, and a check whose child is killed by a signal exits with status 2. The layout test requires status 2 for a truncated copy from ``check_vt_share.py``, ``check_strap_share.py``, ``check_utilisation.py`` and the clock check.

Results
-------

Run K is the last complete run, on the flow of commit ``12db503`` and the RTL of commit ``c9d90a1``, before the fixed outline, the new grid and the new tree. Run R was built from an empty build folder on commit ``f4875f6`` up to detailed routing, and on commit ``c707179`` from there, with the final database taken from detailed routing and no repair round. Run S is the release run of 1.0, from an empty build folder on the commit ``eb4fd6a``, whose global-route step tunes the tree first and then repairs slew, setup and hold in a stage of its own. Run X is the release run of 1.1, from an empty build folder on the commit ``47f8fdc``, which adds the repair stage on the routed block. Run Z4 is the release run of 1.2, from an empty build folder on the commit ``6ad569f``, which cuts the larger clock-gate groups in two and orders the scan chains after the tree (``runs/release.rst``). Slack is at SS for setup and at FF for hold. Clock figures are at SS on the extracted final block.

.. list-table::
   :header-rows: 1
   :widths: 22 14 13 13 13 13 12

   * - Figure
     - Target
     - Run K
     - Run R
     - Run S
     - Run X
     - Run Z4
   * - Cells after synthesis
     - about 50,000
     - 48,977
     - 51,510
     - 51,510
     - 51,510
     - 51,510
   * - Die
     - at most 32,100 um2
     - 225.072 x 142.29 um
     - 226.368 x 141.48 um
     - 226.368 x 141.48 um
     - 226.368 x 141.48 um
     - 226.368 x 141.48 um
   * - Utilization at the floorplan
     - within 1 point of 51.8%
     - 51.8%
     - 52.7%
     - 52.7%
     - 52.7%
     - 52.7%
   * - Clock insertion, latest and mean
     - 350 ps limit
     - 365.4 ps and 316.0 ps
     - 347.4 ps and 307.6 ps
     - 350.3 ps and 307.1 ps
     - 350.2 ps and 307.1 ps
     - 331.4 ps and 298.5 ps
   * - Clock skew
     - 80 ps limit
     - 83.4 ps
     - 73.3 ps
     - 78.0 ps
     - 78.0 ps
     - 63.3 ps
   * - Port registers from the mean
     - 47 ps
     - 33.6 ps
     - 33.2 ps
     - 38.9 ps
     - 38.9 ps
     - 30.4 ps
   * - Setup WNS after global routing and repair
     - 
     - -29.0 ps
     - -12.1 ps
     - +3.4 ps
     - +3.4 ps
     - +1.6 ps
   * - Setup WNS and TNS, extracted
     - met
     - -20.0 ps and -26.0 ps
     - +5.4 ps and 0 ps
     - +12.1 ps and 0 ps
     - +12.1 ps and 0 ps
     - +18.9 ps and 0 ps
   * - Hold WNS, extracted
     - met
     - +3.2 ps
     - -13.2 ps
     - -5.4 ps
     - +2.5 ps
     - +3.3 ps
   * - Global routing overflow
     - none
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Detailed routing markers
     - none
     - 0
     - 0
     - 0
     - 0 and 0
     - 0 and 0
   * - Cells and cell area, final
     - 
     - 57,088 and 7,852.8 um2
     - 57,088 and 7,850.3 um2
     - 57,877 and 7,948.7 um2
     - 57,908 and 7,951.7 um2
     - 57,084 and 7,863.9 um2
   * - SLVT share
     - at most 25%
     - 6.7%
     - 5.4%
     - 5.3%
     - 5.3%
     - 5.6%
   * - M6 and M7 strap track share
     - at most 30% each
     - 24.1% and 24.1%
     - 24.2% and 28.1%
     - 24.2% and 28.1%
     - 24.2% and 28.1%
     - 24.2% and 28.1%
   * - Static IR drop, VDD and VSS, sign-off
     - at most 2.5% each
     - 2.92% and 5.50%
     - 2.05% and 2.08%
     - 2.05% and 2.08%
     - 2.05% and 2.08%
     - 2.03% and 2.06%
   * - Scan chains
     - eight, within 10%
     - 961 to 962 flops
     - 988 to 989 flops
     - 988 to 989 flops
     - 988 to 989 flops
     - 988 to 989 flops

The SRAM views are typical only, so every path into or out of a macro is an estimate.
