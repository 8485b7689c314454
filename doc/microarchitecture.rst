TXL microarchitecture
=====================

TXL is built as one flat block from hand-written SystemVerilog in ``rtl/``. Headers enter on the west side, wait in three header queues and reach the packer through small lookahead windows. Line data is buffered in two SRAM line buffers in the middle of the block and staged one line per class in a 512-bit register. The packer fills one flit per cycle into the payload register, the CRC stage numbers it and adds the CRC, and the egress on the east side sends it while the retry unit keeps a SEC-DED protected copy. The APB registers sit on the south side in their own clock domain.

This document describes how the RTL implements the behaviour given in the document "TXL interface". Where the two seem to differ, the interface document is the reference.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``txl``
     - Top level, the six RAM wrappers (``u_retry_lo``, ``u_retry_hi``, ``u_wb_beat0``, ``u_wb_beat1``, ``u_rsp_beat0``, ``u_rsp_beat1``) and both reset synchronizers
   * - ``txl_ingress``
     - Ingress registers for the three header channels and the data channel, ``ready`` registers, beat order check
   * - ``txl_hdr_queue``
     - Sixteen header entries of one class in flops and the three refill words for the window
   * - ``txl_window``
     - ``LOOKAHEAD`` window entries of one class, instantiated three times inside the packer
   * - ``txl_packer``
     - Format selection, link credit counters, slot mux and payload register
   * - ``txl_line_buffer``
     - One class of line data on two macros, the write holding register, the staging register and agent credits
   * - ``txl_crc``
     - Sequence number, CRC-16 and the CRC register
   * - ``txl_retry``
     - Ack and nack handling, number accounting, retry-buffer writes and replay reads, SEC-DED, time-out and retry limit
   * - ``txl_egress``
     - Egress register with a two-entry skid
   * - ``txl_core_regs``
     - Core side of the APB crossings, configuration copies and error counters
   * - ``txl_regs``
     - APB slave and the APB side of the crossings
   * - ``txl_secded_encode``, ``txl_secded_decode``
     - Hsiao (112,104) encoder and decoder
   * - ``txl_pkg``
     - Constant functions that build the CRC and SEC-DED tables at elaboration
   * - ``txl_clock_gate``, ``txl_sync``, ``txl_reset_sync``, ``txl_ram_retry``, ``txl_ram_line``
     - Wrappers for the clock gate cell, synchronizers and SRAM macros

The only top-level parameter is ``LOOKAHEAD`` (default 4, legal 2 to 6). It sets the depth of each window and how far a response without data can pass.

Pipeline
--------

A header follows the stages below on an idle link. Edge E is the edge on which the header is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - E
     - Ingress register
     - ``valid`` and ``ready`` sampled, bits 63 to 61 rewritten
   * - E+1
     - Queue entry and window entry
     - Refill words chosen from registered queue pointers
   * - E+2
     - Payload register
     - Format selection, credit and window update, slot mux
   * - E+3
     - CRC register
     - Sequence number and CRC-16
   * - E+4
     - Egress register
     - Push into the egress, SEC-DED encode and retry-buffer write
   * - E+5
     - (port)
     - The PHY adapter takes the flit

The header therefore leaves five cycles after it is accepted. A data-carrying header whose beat 0 is accepted on the same edge also leaves after five cycles, because the line bypasses the macros (see Line staging). The slot mux and the replay mux are not staged. The replay mux is switched by ``replay_busy``, which comes from the replay state register, because the CRC stage never pushes during a replay.

The payload and CRC stages move as a pipeline. The CRC register pushes into the egress when the egress holds fewer than three flits and no replay is in progress, and the payload register moves into the CRC register when the CRC register is empty or pushing. Every stage decides from registered state only. ``phy_stall`` reaches the clock gates of the egress entries, the egress count register and a registered copy of the stall, and nothing else. The entry muxes select shifted or pushed data from the count register alone, and each entry is held by its own gate.

The egress gates see an offered push rather than the push itself. A push is offered by the CRC stage when it pushes, and by the retry unit when its read data register can be pushed, before the SEC-DED decode decides whether the flit is uncorrectable. An offered push that is not taken writes an entry beyond the count, which is never sent.

Header queues and windows
-------------------------

Each class has a ring of sixteen entries, a write pointer, a fetch pointer and a window estimate. Every accepted header is written into the ring at the write pointer on E+1. The fetch pointer marks the oldest header not yet copied into the window.

In each cycle the queue offers up to three refill words, the ring entries at the fetch pointer and the two after it. When the ring holds fewer than three unfetched headers, the next word is the ingress register itself, so that a header can reach an empty window on E+1. The number of words offered is the smallest of three, the unfetched count and the room in the window. The queue keeps a window estimate, which it updates with a registered copy of the pop count, one cycle after the pops. The estimate minus that registered copy is therefore the exact window count at the start of the cycle, and the room is taken from this difference. The pops of the current cycle come at the end of format selection and would have to cross the line-macro band to reach the queue, so the queue never uses them. The window has one place more than format selection reads to make up for this (see below). The refill words depend only on registered pointers, so the 576 refill wires that cross the line-macro band carry no late signal. The queue also keeps the data flag (bit 61) of every entry and of the next three refill words in registers, because the window needs those flags earlier than the wide 16-to-1 refill mux can deliver them.

``ready`` is registered. It is high when the class holds at most fifteen headers after the current edge, counting the ingress register, the unfetched ring entries, the window estimate and a header accepted on the current edge. A class therefore holds at most sixteen headers.

A window has ``LOOKAHEAD`` + 1 physical slots of 64 bits and an order list of as many positions. Format selection reads only the first ``LOOKAHEAD`` positions, and the last one holds a header that has been refilled ahead. When a header leaves a full window, the header in the last position moves up on the same edge, so the window still shows ``LOOKAHEAD`` headers in the next cycle although the queue has not yet seen the pop. Two or three pops in one cycle leave one or two positions empty for one cycle. The extra place keeps a response without data that stands fourth behind three held data responses in view, so it can pass them as the interface allows. A header is written into a free slot when it is refilled and stays there until it is placed. The order list holds, for each window position in age order, the slot number, a valid bit and the data flag (bit 61). When headers leave, only the order list is compacted. Refill words go into the slots that are free at the start of the cycle. The window keeps the set of busy slots in its own register, next to the order list, so the wide slots load from registered state only. Every free slot is loaded while its queue has a header waiting (an unfetched entry or a valid ingress register), whether or not a refill word goes there, because the refill count is too late for a clock gate enable. A free slot is never read. Because the response window can lose entries other than the oldest, the window builds the next order list for each possible pop count (0 to 3) early in the cycle, from removal masks that the packer derives from registered flags. The late pop count only selects among the four results.

Format selection
----------------

Format selection reads only registered flags: window entry valid bits and data flags, the staged flag of each line buffer, the credit flags (at least 1, 2 and 3 credits) of each class, the owed data count, the starvation counters, the turn bit, ``number_available``, the data fault flag and the link enable. The steps below all happen in the cycle before the payload edge.

#. The header room is the number of slots left after owed data. It is 3, 2, 1 or 0 for 0, 1, 2 or 3 and more owed words, and 0 while the link is not enabled. A data-carrying header is allowed only when at most three words are owed. Both flags are registers updated with the owed count.
#. Each class forms a run, the headers it could place back to back in this flit:

   - Snoop requests take the first valid entries, as many as the credits allow, at most three.
   - A write-back takes entry 0 when its line is staged, data headers are allowed and a credit is left. It ends the run.
   - Responses are taken in age order. When the response line is staged and data headers are allowed, the run is the responses without data before the first data response, followed by that data response, which ends the run. Otherwise every data response is skipped, so responses without data behind it pass. The run is cut at three headers and at the response credits.

   Each window registers both forms of its run (the first three elements, their count and where a data entry falls) for every possible pop count, so the selection only picks one form and applies the credits.

#. The classes are ordered for this flit. Classes whose starvation counter has reached 16 come first. Within each group the order is responses, then snoop requests and write-backs as the turn bit says.
#. The three places are walked in that order. A class places the part of its run that fits in the remaining room. When the run ends with a data header and fits completely, the data header is placed last and the rest of the flit becomes its line data, so the later classes get no slot.
#. Slot ``s`` takes an owed data word if ``s`` is below the owed count, otherwise the header or line word that the walk assigned to it, otherwise zero.

After the walk the packer updates its state on the payload edge:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - State
     - Update
   * - Owed data
     - A data header whose last header slot ends at slot position ``e`` (1 to 3) leaves ``5 + e`` words owed, because ``3 - e`` words go into its own flit. Otherwise the owed count falls by the words sent, at most three.
   * - Window pops
     - The placed headers of each class leave its window, and a registered copy of the pop count goes to the queue.
   * - Link credits
     - Each class loses its placed headers and gains its registered return. The result is limited to the loaded value, and a return beyond it counts one protocol error. Because the return is added before the limit, a placement and a return on one class in one cycle are judged together.
   * - Starvation counters
     - A class that placed no header counts one more flit, up to 16, when its next header is eligible. The header needs a credit and, if it carries data, a staged line and no data fault. For responses it is the first header that the window could place, so a response without data behind a held data response counts. Owed data is not part of the test. Placing a header, or an empty window, clears the counter, and an ineligible header leaves it unchanged.
   * - Turn bit
     - A placed write-back gives the next turn to snoop requests. Otherwise a placed snoop request gives it to write-backs.

The next credit flags are computed for each possible number of placed headers, so the late placement count only selects them. A flit is produced when data is owed or a header is placed, and ``flit_selected`` then tells the retry unit that a number is in use.

Line staging
------------

Each line buffer holds 64 lines. Beat 0 of a line goes to the beat 0 macro and beat 1 to the beat 1 macro, both at the line's slot address. The staging register is split into a low half (words 0 to 3) and a high half (words 4 to 7), and each half holds at most one line at a time.

An arriving line is written into its macros unless the bypass applies. The bypass is taken when both staging halves are empty, no read is pending and no older line of the class is in the macros. Beat 0 is then loaded into the low half on the edge after acceptance, and the line counts as staged at once. Beat 1 follows into the high half one cycle later. This keeps a data-carrying header whose beats arrive with it at five cycles.

Reads are issued from registered state only. The low-half read for the next line is sampled by the beat 0 macro on the edge where the flit that takes word 3 of the current line is selected, and the data lands in the low half one edge later. The high-half read is sampled on the edge where the flit that takes word 7 is selected. A read also starts when the half is empty and a complete line is waiting. Both edges are known from flags that are registered with the owed count (which line half the next flit empties) and from the pipeline enables, not from the format selection. The owed-word mux has its own one-hot select registers, so its load does not slow these flags. The staged flag is a register set when the low half is loaded and cleared when the header of that line is placed.

The table shows a sustained write-back stream, with the header of line ``n`` placed at edge ``t``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Flit selected
     - Staging
   * - t
     - Header of line ``n``, words 0 and 1
     -
   * - t+1
     - Words 2, 3 and 4
     - Low-half read of line ``n+1`` sampled
   * - t+2
     - Words 5, 6 and 7
     - Line ``n+1`` low half loaded and staged, high-half read sampled
   * - t+3
     - Header of line ``n+1``, words 0 and 1
     - Line ``n+1`` high half loaded
   * - t+4
     - Words 2, 3 and 4 of line ``n+1``
     - Low-half read of line ``n+2`` sampled

A write-back stream therefore takes exactly three flits a line. A data header placed after the last word of the previous line in the same flit uses slot 1 or 2, so its word 4 is needed two flits later, after the high half has been reloaded.

When a write meets a read on the same macro, the read goes first and the write is held for one cycle in the holding register of the class. The macro write data is selected from the holding register state alone, so the late read decision drives only the address and enables. Reads of one macro are at least three cycles apart, so the holding register always drains on the next edge and a second holding register is never needed. The holding register data is loaded on every beat of its class, because a held write is written to its macro on the same edge that a new beat overwrites it. The low staging half is likewise loaded by every beat 0 that finds it empty and not waiting for read data, and the beat only counts as staged when the bypass applies. Both choices keep the pointer compares and read decisions off the clock gate enables. A line is complete, and can be read, once its beat 1 write has landed.

The line buffer gives a credit back once both halves of a line are in staging, counting up from 64 owed credits after a core reset. One pulse a cycle is sent while the registered ``agt_dat_credit_en`` is high.

Data faults
~~~~~~~~~~~

The ingress register keeps the previous beat. A beat 1 that does not follow a beat 0 of its class, or a beat 0 not followed by a beat 1 of its class, raises an order fault. A beat 0 that arrives when all 64 lines of its class are in use raises an overflow fault, and the line is dropped. Either fault sets the sticky data fault flag on the edge after the faulty beat is seen in the ingress register, and counts one protocol error. The packer reads the flag from that register, so no data-carrying header is selected from the next edge on. A line whose header was already placed still sends eight data slots. They carry the line if both of its beats arrived before the fault, and are free otherwise.

Sequence numbers and round trip
-------------------------------

The retry unit keeps three numbers: the oldest outstanding number, the next number to be given at the CRC stage (``next_seq``) and the next number to be selected (``select_seq``). A number is in use from the edge its flit enters the payload register until an ack or nack frees it. ``number_available`` is a register that is high while fewer than 255 numbers are in use after the current edge. It is computed from the ack and nack input registers directly, and from ``flit_selected`` through a final select, so a freed number can be used two edges after its ack is sampled.

With a flit selected into the payload register at edge S, the round trip is as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - S
     - Flit selected into the payload register, number in use
   * - S+1
     - Flit numbered in the CRC register
   * - S+2
     - Flit in the egress register
   * - S+3
     - Flit transferred (``phy_stall`` low)
   * - S+253
     - Ack sampled into the ack input register, 250 edges after the transfer
   * - S+254
     - ``number_available`` updated from the input register
   * - S+255
     - A new flit may be selected with the freed number

Each number is therefore in use for 255 edges. With 255 numbers the packer can select one flit on every edge, so full rate needs each ack at the port within 250 cycles of its flit's transfer. With 251 cycles each number is in use for 256 edges, and the packer loses one cycle in every 256.

Acks and nacks
~~~~~~~~~~~~~~

An ack is in range when ``ack_seq - oldest`` is less than ``next_seq - oldest`` (modulo 256). The nack is judged against the range left by the ack. To keep the path short, both versions of the nack check are computed side by side and the ack result selects one. Each check is built from magnitude compares of the numbers against ``oldest`` and ``next_seq``, split on whether the outstanding range wraps past 255, rather than from a subtraction followed by a compare. An ack in range always moves the oldest number, so only the nack needs an equality compare to decide whether the oldest number moves, and the retry limit is compared with both 0 and the retry count before the ack is judged. A nack is in range when ``nack_seq - oldest`` is at most ``next_seq - oldest``, which includes the newest number plus one. ``CNT_NACK`` counts every nack in range, including one of the newest number plus one.

A link credit over-return is judged in the packer one cycle after it is sampled, and ack, nack and data faults are judged straight from their input registers. The counter block therefore delays the ack, nack and data fault events by one register, so that every protocol error of one input edge reaches ``CNT_PROTOCOL`` in the same cycle and counts once.

Replay
------

The replay state machine has three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Action
   * - ``IDLE``
     - New flits flow. Every flit that leaves the CRC register is written to both retry macros at its sequence number.
   * - ``DRAIN``
     - One cycle. A flit still in the CRC register is written and dropped, and the egress skid is emptied. The flit on ``phy_flit`` is kept if it is stalled, because a presented flit must hold until it is taken. It is then sent once more before the replay.
   * - ``READ``
     - Reads from the replay number up to ``next_seq - 1``, one a cycle. Read data is captured in the read data register, corrected, and pushed into the egress. The state returns to ``IDLE`` when the last read has been pushed.

A replay starts on a nack in range whose number is not the newest plus one, and on a time-out. A nack of the newest number plus one during a replay ends the replay. A replay request while the retry count is at or above the retry limit fails the link instead. The retry count clears when the oldest number changes, and this is applied before the check.

During ``DRAIN`` and ``READ`` the payload register holds and no new number is given. The retry macros are written only in ``IDLE`` and ``DRAIN`` and read only in ``READ``. The macro output is used only on the edge after a read.

A read is issued only when its data can be taken two edges later. That is, the read data register will be empty, or the egress will still have room after pushing the register's current flit even if no flit leaves. This keeps a replay at one flit a cycle while ``phy_stall`` is low and holds it with the stall. An uncorrectable read pushes nothing, counts one uncorrected error and fails the link. A read corrected in either half counts one corrected flit.

The egress reports every transfer through registered copies (``sent_valid``, ``sent_seq``, ``sent_first``). The retry unit keeps a sent pointer, the next number of the current pass. The oldest flit has been sent when the sent pointer differs from the oldest number. The time-out counter runs while that holds, the registered stall is low and ``ACK_TIMEOUT`` is not 0. It restarts when the oldest number changes, when the oldest flit is sent again and when a replay starts. The restart and the compare are registered to keep the ack path short, so the counter clears one cycle after its cause and the replay starts one cycle after the counter is at or above ``ACK_TIMEOUT``. A pending restart, a nack, or an ack that moves the oldest number cancels the time-out. The retry count increments when the first flit of a replay is transferred and its number is still the oldest. The egress keeps the first flag of a flit held on the port through a flush, and this compare keeps that flit from being charged to the number of a newer replay.

A failed link empties the egress and stops the packer and the replay. It stays failed until a core reset.

SEC-DED code
------------

Each half of a flit is stored as a 112-bit codeword. Bits 103 to 0 are the data (flit bits 103:0 for ``u_retry_lo`` and 207:104 for ``u_retry_hi``) and bits 111 to 104 are the check bits ``c[7:0]``. Macro bits 127 to 112 are written 0 and never read.

The code is a Hsiao code. Data bit ``i`` has an 8-bit column ``h[i]``. For ``i`` from 0 to 55 it is the ``i``-th smallest 8-bit value with three bits set, and for ``i`` from 56 to 103 the ``(i - 56)``-th smallest value with five bits set. Check bit ``c[j]`` is the XOR of the data bits ``d[i]`` whose column has bit ``j`` set:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Check
     - Data bits
   * - ``c[0]``
     - 0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 38, 41, 45, 50, 56, 57, 58, 59, 60, 62, 63, 64, 65, 67, 68, 69, 71, 72, 74, 77, 78, 79, 80, 82, 83, 84, 86, 87, 89, 92, 93, 94, 96, 97, 99, 102, 103
   * - ``c[1]``
     - 0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 37, 39, 42, 46, 51, 56, 57, 58, 59, 61, 62, 63, 64, 66, 67, 68, 70, 71, 73, 75, 77, 78, 79, 81, 82, 83, 85, 86, 88, 90, 92, 93, 95, 96, 98, 100, 102
   * - ``c[2]``
     - 0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 36, 37, 40, 43, 47, 52, 56, 57, 58, 60, 61, 62, 63, 65, 66, 67, 69, 70, 72, 73, 76, 77, 78, 80, 81, 82, 84, 85, 87, 88, 91, 92, 94, 95, 97, 98, 101, 103
   * - ``c[3]``
     - 1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 38, 39, 40, 44, 48, 53, 56, 57, 59, 60, 61, 62, 64, 65, 66, 68, 69, 70, 74, 75, 76, 77, 79, 80, 81, 83, 84, 85, 89, 90, 91, 93, 94, 95, 99, 100, 101
   * - ``c[4]``
     - 4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 41, 42, 43, 44, 49, 54, 56, 58, 59, 60, 61, 63, 64, 65, 66, 71, 72, 73, 74, 75, 76, 78, 79, 80, 81, 86, 87, 88, 89, 90, 91, 96, 97, 98, 99, 100, 101
   * - ``c[5]``
     - 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 45, 46, 47, 48, 49, 55, 57, 58, 59, 60, 61, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 102, 103
   * - ``c[6]``
     - 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 50, 51, 52, 53, 54, 55, 62, 63, 64, 65, 66, 67, 68, 69, 70, 71, 72, 73, 74, 75, 76, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 103
   * - ``c[7]``
     - 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 77, 78, 79, 80, 81, 82, 83, 84, 85, 86, 87, 88, 89, 90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100, 101, 102, 103

The decoder recomputes the check bits and forms the syndrome ``s = c' ^ c``. A syndrome equal to a column ``h[i]`` flips data bit ``i``. A syndrome with one bit set is an error in a check bit and leaves the data as read. Both cases count as corrected. Any other nonzero syndrome is uncorrectable.

For ``ERR_INJECT``, a rise of ``LINK_EN`` with a nonzero kind arms the injection, and the next retry-buffer write flips codeword bit ``p`` of the selected half. Kind 2 also flips bit ``(p + 1) mod 112``, and kind 3 acts as kind 1. A position of 112 or more flips nothing. The flip mask compares ``p`` with each codeword bit and, for kind 2, with the bit below it (111 for bit 0), so no sum of ``p`` is formed that could wrap.

Clock gates
-----------

Every register group with a pure load enable is clocked through a ``txl_clock_gate``, which instantiates ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``. Registers with a reset or a hold that is not a pure enable are clocked directly. At ``LOOKAHEAD`` 4 the block has 81 gates.

A gate sits near the root of its branch, so its clock pin is early in the tree, about 250 ps ahead of the registers that feed it at SS. Every enable must therefore come from a register or from a gate or two after one. Where the exact load condition is too late, the gate uses a wider condition that is registered, and the extra loads only write registers whose content is not used. The table gives the enable as implemented.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Register group
     - Gates
     - Enable
   * - Header ingress registers
     - 3
     - Header accepted
   * - Data ingress register
     - 1
     - ``agt_dat_valid``
   * - Header queue entries
     - 48
     - Ingress header valid and write pointer at the entry
   * - Window slots
     - 15
     - Slot free and a header waiting in the queue
   * - Payload register
     - 1
     - Flit step of the packer
   * - CRC register
     - 1
     - Payload taken
   * - Egress entries
     - 3
     - Entry 0: transfer, or an offered push into an empty egress. Entry 1: transfer with two or more flits, or an offered push with one. Entry 2: an offered push with two
   * - Line staging low halves
     - 2
     - Read data arriving, or a beat 0 while the half is empty
   * - Line staging high halves
     - 2
     - Half loaded
   * - Write holding registers
     - 2
     - Any beat of the class
   * - Retry read data
     - 1
     - Read issued on the previous edge
   * - Configuration copies
     - 1
     - Rise of ``LINK_EN``, or the core reset
   * - Counter snapshot
     - 1
     - Counter read request seen

Resets
------

``rst_n`` and ``presetn`` each pass through a ``txl_reset_sync`` in their own domain. The raw reset drives only the D input of the first stage, and the second stage gives an active-high synchronous reset. Every other flop has a synchronous reset or none. Datapath registers (queue entries, window entries, staging, payload, CRC, egress entries and read data) have no reset, and their valid bits do.

The core reset is asserted after the second ``clk`` edge following the fall of ``rst_n``. To keep ``agt_*_ready``, ``agt_dat_credit_*`` and ``phy_flit_valid`` low from that edge on, each of these outputs is its register ANDed with the inverted synchronized reset. All other outputs come straight from registers.

Clock-domain crossings
----------------------

Every signal between ``clk`` and ``pclk`` passes through ``txl_sync`` (two flops, no reset) or is held data qualified by a synchronized signal.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Direction
     - Scheme
   * - ``LINK_EN``
     - APB to core
     - ``txl_sync``. The core detects the rise and copies the configuration on it.
   * - Credit, retry limit, time-out and injection settings
     - APB to core
     - Held data, loaded on the synchronized ``LINK_EN`` rise. Software can write them only while ``LINK_EN`` is low.
   * - Counter request
     - APB to core
     - ``txl_sync``, four-phase request and acknowledge
   * - Counter select and clear mask
     - APB to core
     - Held data, used when the synchronized request is high and the acknowledge is low
   * - Acknowledge
     - Core to APB
     - ``txl_sync``
   * - Counter snapshot
     - Core to APB
     - Held data, read when the synchronized acknowledge is high
   * - Core in reset, link active, link failed, data fault
     - Core to APB
     - ``txl_sync`` (status levels)

The APB side raises the request only when its own request and the synchronized acknowledge are both low, and drops it when the acknowledge arrives. The core raises the acknowledge one cycle after it sees the request, and takes the snapshot or clears the counters on that edge. A core reset clears the acknowledge, and the APB side ends a waiting access with ``apb_pslverr`` when it sees the core in reset. An APB reset clears the request, and the core then drops the acknowledge.

APB side
--------

``txl_regs`` decodes an access in its first cycle with ``apb_psel`` high, and raises a registered ``apb_pready`` for exactly one cycle, so APB-side registers answer in the first access cycle. Writes take effect on the edge where the access completes. Counter reads and ``COUNTER_CLEAR`` writes wait for the handshake instead. A read of ``COUNTER_CLEAR`` answers at once with 0, or with ``apb_pslverr`` while the core is in reset. ``ERR_INJECT`` keeps only bits 14 to 8 and 2 to 0, and the other bits read 0.

Verification notes
------------------

The RTL contains immediate assertions for internal invariants, such as no holding-register overflow, no read and write of a retry macro in one cycle, and no placed data header without a staged line. They hold in simulation and are ignored by synthesis (``read_slang --ignore-assertions``).

Some inputs are never read because the interface defines them so: bits 63 to 61 of ``agt_snp_hdr`` and ``agt_wb_hdr``, bits 63 and 62 of ``agt_rsp_hdr``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``. ``scan_mode`` and ``scan_in`` are connected when the scan chains are stitched. You must list these ports as unread inputs in the sign-off configuration.
