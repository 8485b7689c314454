TXL verification
================

The TXL testbench (top module ``txl_tb``) is a self-checking SystemVerilog bench written from the interface specification. It places the design once as ``dut`` and surrounds it with three models: an agent that offers headers and line data, a link partner that takes flits and returns acks, nacks and link credits, and a scoreboard that watches every port. The bench drives and samples only the ports. It overrides no parameter, uses no DPI and writes no file.

Running the bench
-----------------

Run ``tb/run.sh`` from the project root. It builds the bench once with Verilator (``--binary --timing``) from the RTL files of ``design.json``, the SRAM models and the bench files, runs every entry of the table below with ``+period_ns=0.943`` added, and prints each run's verdict, time and figures. The fourteen runs take about 1.7 s together. The first twelve are the runs of ``design.json``, which holds twelve at most, and the two further workload seeds are listed as an extra bench in the sign-off configuration, so the coverage and mutants checks run them too. A run passes when its last line before the simulator's own report is ``BENCH PASS`` and it printed no ``BENCH FAIL``. The kit has no Verilog model of ``ICGx1_ASAP7_75t_L``, so the script writes a behavioural one into ``build/tb/``.

The bench files, in compile order, are ``tb/txl_tb_pkg.sv``, ``tb/txl_tb_agent.sv``, ``tb/txl_tb_partner.sv``, ``tb/txl_tb_scoreboard.sv`` and ``tb/txl_tb.sv``.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Selects the run (names in the table of runs)
   * - ``+seed=N``
     - Seeds the bench's own random source and sets the phase of ``pclk`` against ``clk`` to N times 7.919 ns, modulo 10 ns
   * - ``+period_ns=T``
     - Period of ``clk``. The high and low phases are rounded to 1 ps (0.472 and 0.471 ns at 0.943 ns)
   * - ``+progress=N``
     - Prints a progress line every N cycles (5000 by default)
   * - ``+verbose``
     - Traces acks, nacks, replay starts and header latencies

Each run has a cycle budget and ends with ``BENCH FAIL`` when the budget runs out. A run also stops after 25 errors.

Models
------

The agent offers headers on the three channels and holds ``valid`` until the header is accepted. Bits 19:0 of every header carry a unique tag and the other bits are random, including bits 63:61, which TXL must overwrite (bit 61 of a response is the data flag). The agent holds no data credit after its own reset and raises ``agt_dat_credit_en`` one cycle after it, or later when a test asks. It counts credit pulses only while it drives the enable high, spends one credit a line, and sends each line as two consecutive beats in the order of its class's data-carrying headers. A line can be released before, with or after its header. In generated traffic each line is sent as soon as the agent holds a credit of its class, unless the test sets a lag. On request the agent commits one of four data faults: a lone beat 1, a beat 0 with no beat 1, a beat 1 of the other class, or a line sent without a credit.

The partner takes a flit on each edge where ``phy_flit_valid`` is high and ``phy_stall`` is low. It accepts the flit when the CRC matches its expected sequence number, acknowledges it after the ack delay, and returns one link credit for each header it contains after the credit delay, at most three a class a cycle. On the first bad flit after a good one it nacks the expected number, and it nacks again only after it has accepted a good flit. Acks that a nack has made redundant are dropped. A test can mark chosen flits as bad, drop acks or nacks, withhold credits, stall in random bursts or for a set time, and drive acks, nacks and credit returns itself. The partner has its own reset.

The tests set the reset levels from initial processes, in which Verilator treats a nonblocking assignment as a blocking one. The bench copies each level to its pin with a nonblocking assignment, so no flop samples a level that was set at its own edge, and a release set at a clock edge reaches the design one cycle later. The APB driver runs in an always process for the same reason. In an initial process, every APB write in the coverage build raced the ``pclk`` flops and was lost.

The scoreboard keeps the expected headers of each class and the lines of each data class as they are accepted at the ports. It numbers flits as they first leave, stores each one, and keeps a model of the outstanding range, the time-out counter and the retry count, from which it predicts every replay and every link failure.

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Headers
     - Every accepted header leaves exactly once, with bits 63:61 as the class table gives and bits 60:0 unchanged. Snoops and write-backs leave in acceptance order. Responses with data leave in order among themselves, and so do responses without data. A response without data may pass at most ``LOOKAHEAD`` minus 1 (3) older responses with data.
   * - Data slots
     - The eight slots after a data-carrying header are its line's words 0 to 7, in the same and the following flits. A data-carrying header is never sent before its line has been accepted.
   * - Slots and flits
     - A slot that is not data and not a header is all zero. A slot with class code 00 is empty. No flit leaves without a header or data.
   * - CRC and numbering
     - A flit that is not a replay carries the CRC of the next sequence number. At most 255 numbers are outstanding.
   * - Replays
     - A replayed flit is bit for bit the flit first sent. A replay starts at the oldest outstanding number, only after a nack in range or a time-out, and runs one flit a cycle while ``phy_stall`` is low until the newest number, before any new flit. A flit presented under ``phy_stall`` may leave when the stall ends, ahead of the replay, although its number was freed meanwhile, and it counts as no replay.
   * - Link credits
     - No header leaves beyond the partner's credits of its class. Returns beyond the limit are counted and saturate the bench's own counter.
   * - Data credits
     - A pulse on ``agt_dat_credit_*`` is seen only when ``agt_dat_credit_en`` was high on the previous edge. The agent never holds more than 64 credits of a class, and holds exactly 64 on an idle link.
   * - Lost cycles
     - In the workload, from the start of traffic, an edge that transfers no flit fails when a header without data could have been placed. That is the oldest queued snoop, or a response without data among the first ``LOOKAHEAD`` (4) queued responses, accepted 5 or more edges earlier, with at least one link credit of its class left after the returns of the last 8 edges are taken off. The check is skipped for 5 edges after a stall and during a replay. Data-carrying headers are not judged, because the ports do not show when a line that went through the macros is staged.
   * - Stall
     - While ``phy_stall`` is high, a flit on ``phy_flit`` stays unchanged and ``phy_flit_valid`` neither rises nor falls.
   * - Core reset
     - ``agt_*_ready``, ``agt_dat_credit_*`` and ``phy_flit_valid`` are low from the third edge of ``clk`` after ``rst_n`` falls to the second edge after it rises. After a core reset no flit is offered until the test raises ``LINK_EN`` again.
   * - APB reset
     - ``apb_pready`` is low from the fourth ``pclk`` edge that samples ``presetn`` low, when the APB side's synchronizer has acted, through the second edge after ``presetn`` rises.
   * - APB responses
     - Registers of the APB side answer in the first access cycle. ``apb_pslverr`` and ``apb_prdata`` match the register map, and a read that ends with ``apb_pslverr`` returns 0.

Where the specification fixes an outcome but not its cycle, the scoreboard allows the margins below.

.. list-table:: Margins
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Margin
   * - Time-out replay
     - Its first flit leaves when the bench's time-out count lies between ``ACK_TIMEOUT`` minus 4 and ``ACK_TIMEOUT`` plus 4, or within 24 cycles after that. A count already beyond that range, after ``ACK_TIMEOUT`` is lowered, needs the replay within 24 cycles
   * - Replay after a nack
     - Its first flit leaves within 96 cycles. A replay may pause in the 24 cycles after a nack
   * - Link failure
     - No flit is offered from 6 cycles after the nack or time-out that fails the link
   * - Data fault
     - No data-carrying header leaves from 8 cycles after the faulty beat
   * - ``LINK_EN`` low
     - No new header leaves from 40 cycles after the ``CTRL`` write

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload +seed=1``
     - Mixed traffic offered at 110% of slot capacity (snoops 30%, responses 40% of which a quarter carry data, write-backs 30% of headers) for 7,500 cycles, with each line sent as soon as the agent holds a credit. Acks and credits return 250 cycles after each transfer, with no stall. Over 3,500 cycles after a warm-up of 4,000 it prints ``flit_rate`` and ``slot_fill``, and fails when ``flit_rate`` is below 1.0 or ``slot_fill`` below 2.7. It fails on a lost cycle from the start of traffic, and prints how many headers without data were placed through a window refill just after a pop. The sign-off goal holds ``flit_rate`` of this run to 1.0. The counters read 0 at the end.
     - R7, round trip, format selection
   * - ``+test=latency +seed=2``
     - One header at a time on an idle link: a snoop, a response without data, and responses with data and write-backs whose beats come with the header, up to 12 cycles earlier, or up to 5 cycles later. A nack of the newest number plus one, from one cycle before to two cycles after a snoop is offered, must not delay that snoop. Every latency must be exactly 5 cycles. Prints the worst case as ``header_latency``.
     - R6, latency, header and beat 0 in one cycle, nack of the newest plus one beside a header
   * - ``+test=wb_stream +seed=3``
     - With the link down, 20 headers of each class are offered and each queue must take exactly 16. Then 260 write-backs queued at once. Over 210 lines in steady state every write-back header follows the previous one by exactly three flits and the link never idles. Then write-backs with lines trailing their headers, mixed with response data. Then eight rounds of responses with and without data, behind which one or two snoops wait until their class starves. The run fails unless some flit carries two snoops ahead of a response (the scoreboard's ``snoops_before_response`` count). Then responses with data are offered every cycle and write-backs every second cycle, each line ahead of its header, with ``phy_stall`` high two cycles in three. Over 240 flits every write-back must follow the previous one within 21 flits, the spacing that the packer of the Python reference model gives for this input (TXL models, Packer).
     - Three flits a line, starved snoops ahead of responses with data, starved write-backs behind response lines
   * - ``+test=stall +seed=4``
     - Random stall bursts under traffic, and a 200-cycle stall with the queues full. With ``ACK_TIMEOUT`` 40 and ``RETRY_LIMIT`` 2, stalls of 300 cycles before the flits leave, with sent flits waiting for their ack, and in the middle of a replay. No replay other than the nacked one, no time-out, no protocol error and no failed link. Then, with ``ACK_TIMEOUT`` 510 and ``RETRY_LIMIT`` 2 and 1, the first flit of a time-out replay is held under ``phy_stall`` while a nack restarts the replay from a later number, or while an ack frees every number and one new flit follows. The held flit leaves first and counts against no number, so exactly the replays that the limit leaves are sent before a time-out fails the link.
     - R4, stall during a replay, retry count with a held first flit
   * - ``+test=credits +seed=5``
     - Snoop and write-back credits withheld: exactly 8 headers leave on 8 credits and exactly 16 more are accepted. With the response credits used up, a response without data, three responses with data whose lines are held back and a second response without data are queued. When the credits return, the first leaves alone in its flit, and the second, then fourth in its queue, passes the three alone in the flit on the next edge. Eight snoops queued with the link disabled leave in flits on consecutive edges once it is enabled. Over-returns on two classes in one cycle and on a third in another count 2 protocol errors and saturate, so exactly 8 snoops leave afterwards. An out-of-range ack or nack, or both, with an over-return on one edge count 1 in ``CNT_PROTOCOL``, and an over-return and an ack error on consecutive edges, in either order, count 2. Lines parked with the link disabled leave 45 credits with the agent. ``agt_dat_credit_en`` raised 300 cycles after a core reset still brings all 64 credits of each class. An APB reset with 5 of 12 credits in use, followed by a limit of 40, lets exactly 7 more snoops leave.
     - R1 (credits after reset), credit return with placement, review case of the APB reset, rule 4 with a window refill at the full window depth, snoop window refill after a pop
   * - ``+test=replay +seed=6``
     - Random damage under traffic, with ``CNT_NACK`` and ``CNT_TIMEOUT`` matching the bench's count. With the time-out off: a nack in range replays 7 flits, a nack during a replay restarts it, an ack with a nack in range after it replays 2 flits, an ack with a nack that falls out of range after it replays nothing, out-of-range acks and nacks count 3 protocol errors, a nack of the newest number plus one frees all, acks of numbers 1 and 3 while 252 to 3 are outstanding count no protocol error, an ack during a replay lets it run on, and 1,200 cycles with flits outstanding bring no time-out. One flit damaged four times with ``RETRY_LIMIT`` 4 does not fail the link (1 nack, 3 time-outs).
     - Ack and nack in one cycle, nack during a replay, nack of the newest plus one, ack across the number wrap, ack during a replay
   * - ``+test=timeout +seed=7``
     - All acks of a burst lost, six times over, with ``ACK_TIMEOUT`` 100: each burst is replayed once and the partner's nack of the newest number plus one frees it, with no failure. The last acks of a burst lost. Acks 70 cycles apart against a time-out of 100 bring no time-out. With acks lost, a nack replay started from each of eight consecutive numbers is followed by a time-out within 400 cycles. Lost acks with a time-out of 513. With acks withheld and the time-out off, exactly 255 of 270 snoops leave. With ``RETRY_LIMIT`` 1, two lone flits each damaged once are replayed and the link stays up (``CNT_NACK`` reads 2). With ``RETRY_LIMIT`` 1 reached and ``ACK_TIMEOUT`` 60, an ack 58 to 62 cycles after a replay either keeps the link up or fails it, and never starts another replay. A flit damaged three times with ``RETRY_LIMIT`` 2 fails the link (``STATUS.LINK_FAILED``, nothing more sent), and a core reset recovers it. ``RETRY_LIMIT`` 0 fails the link on the first nack. ``RETRY_LIMIT`` lowered from 5 to 1 after three time-out replays fails the link at the next time-out without a replay, and ``CNT_TIMEOUT`` then reads 4, and ``ACK_TIMEOUT`` lowered from 3000 to 600 while the oldest flit has waited 2,000 cycles brings the time-out replay at once after ``LINK_EN`` rises.
     - Retry limit, time-out restart, 255 flits outstanding, ack beside the time-out, limits lowered below a running count
   * - ``+test=secded +seed=8``
     - ``ERR_INJECT`` one-bit errors in data bits of the low half, check bits of the high half and data bits of the high half: the replay is bit-exact and ``CNT_CORRECTED`` rises by one. Two-bit errors at bit 111 of the low half (wrapping to bit 0) and at a random bit of the high half: nothing is replayed, ``CNT_UNCORRECTED`` reads 1 and the link fails. A clear of every other counter leaves ``CNT_UNCORRECTED`` at 1. Positions 112, 126 and 127 flip nothing, for kind 2 at 127 in both halves as for kinds 1 and 3: the replay counts no corrected error. Kind 3 at a data bit acts as kind 1. Then kind 2 at every position from 0 to 127, in the low half for even and the high half for odd positions, with one flit nacked each time: positions 0 to 111 replay nothing, fail the link and count 1 in ``CNT_UNCORRECTED``, and positions 112 to 127 replay the flit bit-exact with the link up. ``CNT_CORRECTED`` reads 0 at every position.
     - SEC-DED, ``ERR_INJECT`` positions past the codeword, the kind 2 neighbour bit at every position
   * - ``+test=apb +seed=9``
     - Reset values of every register, ``apb_paddr[1:0]`` ignored, writable fields and reserved bits, ``apb_pslverr`` on writes to ``ID``, counters and unused offsets and on reads of unused offsets, configuration writes refused while ``LINK_EN`` is high, counters read and cleared one at a time through the crossing, two counter reads back to back (the second starting in the cycle after the first ends), ``CNT_PROTOCOL`` saturating at 0xFFFF, accesses during a core reset, a ``STATUS`` write with bit 1 low that keeps ``CORE_RESET_SEEN``, a counter read cut by a core reset, a ``CTRL`` write as the core enters reset (``CTRL`` reads 0 afterwards), and accesses started in APB reset and in the first ``pclk`` cycle after it.
     - Register map, access while the core is in reset, access in APB reset, write to ``CTRL`` in core reset
   * - ``+test=reset_core +seed=10``
     - A core reset alone in mid-traffic against a partner that keeps its state: nothing leaves for 400 cycles, ``STATUS.CORE_RESET_SEEN`` is set and ``LINK_EN`` reads 0, and after a partner reset the link restarts from number 0. Headers and lines waiting at the release, with the agent and the block leaving reset one cycle apart in both orders. A lone beat 1, a beat 0 without beat 1, a beat 1 of the other class and a line beyond the 64 buffers and staging each set ``STATUS.DATA_FAULT`` and count one protocol error, after which snoops and responses without data still leave and data-carrying headers do not. A fault in a write-back stream keeps the slots of the placed line. A core reset of minimum length.
     - R1, R2, data faults
   * - ``+test=reset_apb +seed=11``
     - An APB reset alone in mid-traffic: registers return to their reset values and acks go on until nothing is outstanding. APB resets 0, 1, 3, 5, 8 and 13 cycles after a nack, each followed by lost acks: the time-out keeps the core's copy of 80 cycles. Both resets together at minimum length at random points in traffic, and at each of ten points of a counter read, after which a counter read completes normally.
     - R3, both resets, core reset during a counter access
   * - ``+test=mixed +seed=12``
     - Random credit limits, ack and credit delays, stall bursts, damaged flits, gaps between headers and beats and lines up to 30 cycles late, with ``LINK_EN`` dropped and raised every second round.
     - Everything above at random
   * - ``+test=workload +seed=921``
     - The workload with another seed. Early in the warm-up the responses drain and snoops go out alone, and four snoops in a row must be placed while their window refills after a pop. Two flits hold nothing else.
     - Window refill in the cycle after a pop
   * - ``+test=workload +seed=1035``
     - The workload with another seed. Just after a response leaves, a response without data stands third in its queue behind two held responses with data, and must pass them while its window refills. The flit holds nothing else.
     - Rule 4 with a window refill

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 52 14

   * - Figure
     - Run
     - Definition
     - Result
   * - ``flit_rate``
     - ``workload``
     - Flits transferred over cycles in the 3,500-cycle window, in which the agent always has headers waiting
     - 1.0
   * - ``slot_fill``
     - ``workload``
     - Filled slots over flits transferred in the same window
     - 2.9929
   * - ``header_latency``
     - ``latency``
     - Worst case, in cycles, from the acceptance edge (for a data-carrying header the later of its acceptance and its beat 0's) to the transfer edge
     - 5

The results are from the sign-off bench check of the current bench and RTL.

Workload seeds
--------------

The workload was run with seeds 1 to 6,000 on the current RTL. Every run passes with a ``flit_rate`` of 1.0000 and a ``slot_fill`` between 2.9871 and 2.9977, and in none does the agent run out of headers inside the window. The warm-up of 4,000 cycles is needed for that, because the backlog of a random load at 110% can still fall to nothing after 500 cycles. With a warm-up of 500, 21 of seeds 1 to 300 gave a ``flit_rate`` below 1.0, each in a window in which the agent had run out of headers.

The same seeds were run on the RTL before the window gained its extra place, where the lost-cycle check fails in 159 of them. They lose 165 cycles, 151 on a snoop and 14 on a response without data (9 at the head of its queue, 4 behind one older response and 1 behind two). Of these cycles, 153 fall in the first 500 cycles of traffic, while the queues are still short. On that RTL the bench counts no header placed through a window refill just after a pop (600 seeds checked), and on the current RTL it counts some in every seed (11 in seed 1). In 147 of the 159 seeds, every header that the earlier RTL left waiting is one that the current RTL placed through such a refill. Seeds 921 (two cycles lost, both on snoops) and 1035 (one cycle lost, on the response that passes two responses with data) are runs of the bench.

No seed loses a cycle on a response standing fourth behind three responses with data, because with each line sent as soon as the agent holds a credit, a response with data is seldom held for its line. The ``credits`` run covers this full-depth response refill case directly. On the RTL before the window gained its extra place, that response leaves three edges after the one ahead instead of one, and the parked snoops of the same run leave an edge empty between their second and third flits.

Coverage and mutants
--------------------

The sign-off coverage check builds the RTL and the bench with Verilator's line coverage (``--coverage-line``) and runs all fourteen runs. The mutants check draws 30 mutants over every module and 20 more in control logic, and counts a mutant as caught when some run fails or hangs. No line or branch is excluded. The figures below come from ``signoff run signoff/txl.toml --only bench,coverage,mutants`` on the current bench and RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Check
     - Result
     - Bar
   * - Lines
     - 100% (857 of 857)
     - 90%
   * - Branches
     - 100% (327 of 327)
     - 90%
   * - Mutants over every module
     - 28 of 30 caught
     - 26 of 30
   * - Mutants in control logic
     - 19 of 20 caught
     - 14 of 20

Mutant 20 (bit 4 of ``candidate_busy`` in the snoop window, ``txl_window`` line 160) was proved equivalent, and the check drew another in its place. Three mutants survive. None of them changes an output that the TXL interface defines, for the reasons below.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no run fails
   * - 2
     - ``txl_window`` line 143, response window: bit 1 of ``prefix`` stuck at 1 where place 4 is compared with place 3 for a pop of three
     - When three responses leave a window whose five places are full, the change also copies the slot number and data flag of place 4 into place 3. A full window gets no refill in that cycle, because the queue refills only the places that are free at the start of the cycle. Two headers remain, so place 3 is empty, and nothing reads the slot number or data flag of an empty place. The case occurs in the ``workload``, ``wb_stream`` and ``mixed`` runs. A copy of the RTL with this change in all three windows gave the same outputs in every cycle as the unchanged RTL, in the fourteen runs and in the ``workload``, ``mixed``, ``wb_stream`` and ``stall`` runs at seeds 100 to 119.
   * - 5
     - ``txl_packer`` line 302, third place: bit 1 of ``~room[position]`` stuck at 0 in the check that a run ending in data fits
     - With one slot left, the change lets a run of two headers whose second carries data count as placed in full. Only responses form such a run, and they come third only when snoops and write-backs are both starved. A starved write-back keeps its header, its link credit and its staged line until it is placed, and a data fault, which holds it back, also holds back response data. The run of a starved write-back is empty only when more than three data words are owed, and then no header fits. A starved write-back is therefore placed whenever the flit has room at its place, and its line words fill the rest of the flit, so the third place never has room. A copy of the RTL with this change gave the same outputs in every cycle as the unchanged RTL, in the same runs as for mutant 2.
   * - 108
     - ``txl_crc`` line 29: ``~replay_busy`` stuck at 1 in ``crc_push`` (control logic)
     - In the first cycle of a replay, a flit waiting in the CRC stage is offered to the empty egress, which is cleared in that cycle anyway, so nothing is counted or lost. The only visible effect is that ``phy_flit`` changes while ``phy_flit_valid`` is low, where the TXL interface (Flits) leaves its value undefined. The unchanged RTL also changes ``phy_flit`` then when the link fails (in 107 cycles of the ``secded`` run and one of the ``timeout`` run), so a check that it holds would fail without the mutant. A copy of the RTL with this change, run without assertions, gave the same outputs in every cycle as the unchanged RTL in the same runs as for mutant 2, apart from ``phy_flit`` while ``phy_flit_valid`` was low. The RTL's own assertion that the CRC stage never pushes during a replay (``txl_retry``) stops the bench on this mutant, but the mutants check builds its mutants without assertions.

Gate-level simulations
----------------------

Two scripts simulate a netlist at zero delay. They use the project's own models of the sequential cells (``sim/asap7_seq_cells.v``), because the kit's models are UDP tables that Verilator cannot build. Neither is a timing check of the shift. Both print each check as they go, exit with status 1 when a check fails and with status 2 when they cannot run. They read the final netlist (``build/txl/final/6_final.v``) unless you give another with ``NETLIST=``.

``make check-scan`` runs ``scripts/scan_shift_sim.py``. It traces each of the eight chains from ``scan_out`` back to ``scan_in``, compares it stage for stage with the chain file of the scan stitching stage, and checks that every clock gate has ``SE`` on ``scan_en``. It then drives both clocks from one edge with ``scan_en`` and ``scan_mode`` high, shifts random bits into every ``scan_in`` for twice the longest chain plus 64 cycles, and requires each ``scan_out`` to repeat its input after exactly the chain's number of flops, inverted when the chain inverts. Verilator takes about a minute to build it and 0.2 s to run it.

``make check-four-state`` runs ``scripts/four_state_sim.py`` in Icarus, which keeps X and Z. It holds both resets for 20 ``pclk`` cycles with every input at a known value, releases them, raises ``agt_dat_credit_en``, reads ``ID`` and runs 600 ``clk`` cycles. It fails on X or Z on a control output (``agt_*_ready``, ``agt_dat_credit_rsp``, ``agt_dat_credit_wb``, ``phy_flit_valid``, ``apb_pready`` and ``apb_pslverr``) after the release, and when ``ID`` does not read 0x54584C01. It prints the unknown bits of ``phy_flit``, ``apb_prdata`` and ``scan_out`` at the end without judging them. The run takes about 10 s.

Both ran on the final netlist of run K (``make checks``) with the results below. Verilator built the shift in 52 s and ran it in 0.1 s, and Icarus took 11 s for the four-state run. The broken-copy tests (``make test-sim-checks``) passed all five on the final netlist of run K.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - Chains
     - 961 to 962 stages each, matching the chain file. Chain 0 holds both lockup latches.
   * - Clock gates
     - All 78 have ``SE`` on ``scan_en``
   * - ``scan_mode``
     - Drives no pin. Every reset is synchronous, so shift does not need it.
   * - Control outputs
     - No X or Z in 600 cycles after reset
   * - ``phy_flit``
     - Has no reset and stays X until the first flit (reported, not judged)

``make test-sim-checks`` (``tests/test_gate_sims.py``) runs both scripts on broken copies of the netlist and passes only when each copy fails as expected. The copies tie a scan input of chain 3 low, bypass one flop of chain 5 (which must then be found one stage short), tie the ``SE`` and ``ENA`` pins of a clock gate low, and drive ``phy_flit_valid`` with X while ``apb_pready`` is left undriven. The test also requires status 2 for a missing netlist, an unreadable chain file, a time-out and a missing ``iverilog``. The layout checks have tests of the same kind, described in the TXL physical flow, section Checks.

Open items
----------

No run fails on the current RTL. The ``stall`` and ``mixed`` runs failed on an earlier reading of the interface, which held ``phy_flit_valid`` low through a stall. The interface now lets a new flit be presented under stall and holds it until it is transferred, so the bench checks the hold and only counts new flits presented under stall.

The bench builds the RTL at its default ``LOOKAHEAD`` of 4 only, since sign-off does not let a bench override parameters. The directed checks of the retry count, the write-back starvation, ``CNT_PROTOCOL``, ``ERR_INJECT`` and the lowered limits were not run at ``LOOKAHEAD`` 2 and 6 in this bench.

When a nack of the oldest number restarts a replay while the first flit of that number's previous replay still waits under ``phy_stall``, both first flits carry the oldest number, so by a reading of the RTL the count rises by 2, as TXL interface, Retry limit reads. No run of the bench makes this case, so it is not shown.

``scan_out`` is not checked. It is 0 in the RTL, but once the chains are stitched it carries the last flop of each chain, and the gate-level runs use the same bench. The chains themselves are checked by the scan shift simulation.
