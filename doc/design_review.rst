Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Rows R1 to R10 come from the first review of the plan, rows S1 to S5 from a second one, and rows D1 to D4 from reviewing the specification while it was written. Rows A1 to A5 come from the review of the plan's revision at RTL freeze, row W1 from a scan of workload seeds after freeze, and rows C1 to C6 from the review of the clock schedule after release 1.2. The state of each test is in the verification plan (TXL verification) and in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The agent and TXL leave core reset one cycle apart. The agent spends a credit held over from reset, beat 0 of a write-back line is dropped, and every later line is built from halves of two lines with good CRCs.
     - serious
     - The agent holds no data credit after reset and TXL hands out 64 a class once its reset ends. ``agt_dat_beat`` marks each beat. A beat out of order is a data fault (see S4).
     - bench ``reset_core``: releases one cycle apart in both orders, data offered in the first cycle, a lone beat 1
   * - R2
     - A core reset alone with ``LINK_EN`` still high reloads credits and sends from number 0 while the partner expects 37. The partner acks the new 37 and flits 0 to 36 are freed undelivered.
     - serious
     - After a core reset the core sends only after seeing ``LINK_EN`` low and then high. The APB side clears ``LINK_EN``, sets ``CORE_RESET_SEEN`` and refuses ``CTRL`` writes while the core is in reset.
     - bench ``reset_core`` against a partner that was not reset; Murphi link model with one-sided resets
   * - R3
     - An APB reset, or a configuration write, changes ``RETRY_LIMIT`` or ``ACK_TIMEOUT`` while the core compares against them, so a comparator can see a torn value.
     - moderate
     - The core copies every configuration field on the rise of the synchronized ``LINK_EN`` and reads only its copies. Configuration can be written only while ``LINK_EN`` is low.
     - bench ``reset_apb`` at each phase of a replay; sign-off crossings with the copies listed as qualified
   * - R4
     - A long ``phy_stall`` holds the oldest flit past ``ACK_TIMEOUT`` times ``RETRY_LIMIT``. Time-outs replay flits that never left and the link fails.
     - serious
     - The time-out runs only once the oldest flit has been sent and holds during a stall. A replay counts toward the limit once its first flit has been sent. A replay reads only after every numbered flit is written, and unsent numbered flits are dropped from the egress.
     - bench ``stall``; Murphi pipeline model with stall
   * - R5
     - In shift mode a chain crosses from ``clk`` to ``pclk`` through a lockup latch, but the clocks are declared asynchronous, so the latch path is never timed.
     - moderate
     - The shift-mode constraints define both clocks with one waveform and no clock group.
     - sign-off timing in mode ``shift``; scan shift simulation through every chain
   * - R6
     - A write-back header whose beats arrive with it waits for the macro write, the read and the staging flag, and leaves after 8 cycles against the limit of 7.
     - serious
     - A line that finds its staging register free and no older line buffered goes straight into staging. The header then leaves after 5 cycles.
     - bench ``latency``, figure ``header_latency``
   * - R7
     - With a round trip of 252 to 254 cycles, 255 numbers do not cover the time each is held, and the packer idles.
     - moderate
     - The specification states the limit at the ports as 250 cycles from transfer to ack and derives it (TXL specification, Link protocol).
     - bench ``workload`` with acks at 250 cycles, figure ``flit_rate``
   * - R8
     - A hand trunk built under ``clock_tree_synthesis -clk_nets`` leaves about 60 gated branches unbalanced, and comparable blocks measured 84 ps of skew.
     - serious
     - The first tree is the tool's own from the pin, with M5 wire estimates and large buffers. A trunk is added only if insertion misses, with gated branches balanced.
     - trial clock tree on the placed design; the insertion and skew script at every corner; sign-off ``clocks``
   * - R9
     - At ``LOOKAHEAD`` 6 with the windows beside the queues in the west, 2,028 wires cross the line-macro span against about 2,000 usable tracks.
     - moderate
     - The windows sit beside the packer and are refilled with at most three words a class, chosen in the west, so about 1,450 wires cross at any depth.
     - global route at the chosen ``LOOKAHEAD``, congestion map in ``runs/``
   * - R10
     - The drawn macro spans are narrower than the macro pairs, so the pairs overlap, and a 140 um core is not a whole number of rows.
     - moderate
     - Exact spans, a core height of whole rows, and macro origins on the site and row grid.
     - floorplan check in CI; sign-off ``macros``
   * - S1
     - The partner has 4 free snoop buffers. ``presetn`` alone is pulsed and software sets ``LINK_EN`` again. The rise reloads 64 credits, TXL sends 64 snoops into 4 buffers, and the excess is acked and lost.
     - serious
     - Link credits are loaded only on the first rise of ``LINK_EN`` after a core reset. Later rises keep the live counters and their limits.
     - bench ``credits``; Murphi link model
   * - S2
     - The last acks of a burst are lost. The time-out replays flit 0, the receiver expects 10 and nacks 10, which lies outside the outstanding range, so each replay ends the same way and the link fails.
     - serious
     - A nack of the newest number plus one frees every outstanding number and replays nothing.
     - bench ``timeout``; Murphi link model
   * - S3
     - A receiver that nacks every bad flit sends a nack of the same number for each flit already on the way, and four replays are counted long before the first replay's ack can return. One bit error fails the link.
     - serious
     - The specification requires the receive side to nack an expected number once until it accepts a good flit. The time-out covers a lost nack or a damaged replay.
     - bench ``replay`` (one damaged flit, ``RETRY_LIMIT`` 4, heavy traffic); Murphi link model
   * - S4
     - A lost beat shifts every later line onto the next header. Dropping the odd beat does not stop the shift, and every flit has a good CRC.
     - serious
     - A data fault is fatal for line data. TXL sets ``DATA_FAULT``, places no new data-carrying header until a core reset, and counts a protocol error.
     - bench ``reset_core`` (lone beat 1, missing beat 1)
   * - S5
     - The agent leaves reset after TXL has sent its 64 initial credit pulses, misses them, and can never send line data.
     - serious
     - New input ``agt_dat_credit_en``. Every credit pulse, the initial ones too, waits until it is high.
     - bench ``credits`` (late ``agt_dat_credit_en``) and ``reset_core``
   * - D1
     - A data fault that stopped data slots at once would leave a header whose eight data slots never follow, and the receiver would read the next headers as data.
     - moderate
     - A line whose header was placed still gets its eight data slots. Only new data-carrying headers stop.
     - bench ``reset_core`` (fault while a line is in flight)
   * - D2
     - Software sets ``LINK_EN`` while the core is still in reset. The core leaves reset with ``LINK_EN`` already high, waits for a rise that never comes, and the link stays down.
     - moderate
     - ``CTRL`` writes are refused with ``apb_pslverr`` while the core is in reset, and the core's minimum reset length lets the APB side see it.
     - bench ``apb`` and ``reset_core``
   * - D3
     - An error injection armed over APB while the link runs would cross to the core as a pulse with no handshake.
     - minor
     - ``ERR_INJECT`` is configuration. It is copied on the rise of ``LINK_EN`` and acts on the first retry-buffer write after it.
     - bench ``secded``
   * - D4
     - With acks returned 250 cycles after transfer, a design that updates its "number available" flag a cycle after the ack register loses one flit in 256.
     - moderate
     - The flag is computed from the ack input register directly (TXL microarchitecture, Sequence numbers).
     - bench ``workload`` with acks at 250 cycles
   * - A1
     - A clock gate as the only leaf driver of a wide group: ICGx8DC reaches 55 ps of slew at TT at about 62 fF, and the 192-flop payload group has 94 fF of clock pins, over the gate's 92 fF limit.
     - serious
     - Every branch below a tap has two stages, a gate or a buffer and then leaf buffers of at most 16 registers. Gates are cloned per region and sized by their leaf count, and a group of more than 128 registers is cut in two with a clone each.
     - tree stage and ``make clock-table`` (latest, skew, clock-pin slew at SS, TT and FF); signoff ``clocks``; tests Z1 and Z2 and run Z4 (``runs/release.rst``)
   * - A2
     - The trial grid and the array-mapped netlist were routed together only once, so a loss of setup could not be laid on either.
     - serious
     - The grid is chosen by its IR estimate and its cost to routing, with global-route setup no worse than run K's, and the two are judged apart if the baseline loses setup.
     - ``make estimate-ir``; global route of runs Q0 (array mapping and grid with sparse SRAM M5) and Q1 (dense SRAM M5); signoff ``ir``
   * - A3
     - A 508-row core drops the write-back pair from 90.72 to 88.56 um and takes 45 M4 and 56 M2 tracks from the staging band.
     - serious
     - A core of 510 rows with a north margin of 1.62 um keeps the pair at 90.72 um.
     - ``make check-floorplan`` (exact die, core and macro origins); ``make report-cut``
   * - A4
     - Clock budgets judged in an estimate with 7.3 ps of scatter per register sit within one deviation of signoff's 47 ps port-register bar.
     - moderate
     - Design budgets of 30 ps for port registers and 55 ps of skew in the global-route estimate, confirmed on the extracted block.
     - ``make clock-table`` after global routing and on the extracted block; signoff ``clocks``
   * - A5
     - A double-width trunk rule is the kind of clock rule that stopped incremental routing in run K (GRT-0183).
     - moderate
     - The trunk and the whole tree route at default width. The global-route stage takes any non-default rule off the clock nets before it routes.
     - every routed run since run K routes with incremental repair and no rule
   * - W1
     - The header queue sized its refill from the window count of the previous cycle, so after a pop the window showed one header fewer for a cycle, and a placeable header waited while no flit left (workload seeds 921 and 1035).
     - moderate
     - The refill adds back the registered pops, and each window holds ``LOOKAHEAD`` + 1 headers, of which format selection reads the first ``LOOKAHEAD``.
     - bench ``workload`` seeds 921 and 1035 with the lost-cycle check; scan of seeds 1 to 6,000 (TXL verification)
   * - C1
     - Registers allowed up to 330 ps and an SRAM target of 265 ps with 10 ps of tolerance give 75 ps of skew over every sink in the estimate, which leaves nothing of the 80 ps limit for the 7.3 ps of scatter per register. One register leaf two deviations late against a pin at 255 ps reads 89.6 ps.
     - serious
     - Every SRAM target lies 60 ps after the latest register at SS in the stage's own estimate, and each pin is tuned to within 5 ps of it, so the skew over every sink stays within 65 ps in the global-route estimate. Extracted, 5 ps to spare on both limits.
     - ``make check-clock`` and ``make clock-table`` over every sink at SS, TT and FF, at global route and extracted (tests N1 to N5 and run N7 in ``runs/release.rst``)
   * - C2
     - The gap was set at SS, but hold is checked at FF, where clock differences are about 0.85 of those at SS. SRAM pins at 265 to 275 ps with writers at the mean leave 16.5 to 25 ps of padding on every write input.
     - serious
     - Each macro's no-padding target is derived from its worst unpadded hold slack at FF and the measured ratio of 0.85, and the padding left on each macro's inputs is budgeted (TXL specification, Clock schedule for hold).
     - ``make sram-paths`` (hold at FF of every SRAM input path, with and without its padding) and ``make count-hold`` on the global-route database of test N5 and on run N7
   * - C3
     - The beats captured from ``agt_dat_data`` write the line macros. Moving them later to widen the gap adds a picosecond of hold need on each of about 260 ``agt_dat`` inputs for each picosecond of move.
     - serious
     - Port registers stay at the mean and only the SRAM side moves.
     - signoff ``clocks`` (port registers from the mean) and signoff ``slack`` (hold at FF on the ``agt_dat`` inputs) on run N7
   * - C4
     - The retry pair is written from register copies through the SEC-DED encoder, whose data bits pass straight through, so a later writer leaf takes about 21 ps of hold need onto about 208 D inputs.
     - moderate
     - No writer moves. The registers that write the macros keep the leaves that the tuning gives them.
     - ``make count-hold`` by kind (other data inputs) against run Z4 on test N5 and run N7
   * - C5
     - The first figure used the register window of release 1.2 (63.4 ps, latest 331.4 ps), which misses the register budgets that the same paragraph keeps.
     - moderate
     - The targets are computed from the registers' window in each stage's own estimate, not from a fixed figure, and the specification states that release 1.2 missed the register budgets.
     - ``make clock-table`` after global routing (tests N1 to N5, run N7)
   * - C6
     - The 45 ps hold need and the targets rest on the fakeram Liberty, one table for every corner, and were not marked as estimates.
     - moderate
     - The specification marks the derivation and the padding table as estimates on the abstract SRAM model.
     - TXL specification, Clock schedule for hold
