TXL interface
=============

TXL is the transmit side of one coherent-link port. The caching agent hands it headers on three valid/ready channels and line data on a credited data channel. TXL packs them into 192-bit flits of three 64-bit slots, adds a 16-bit CRC over the flit and its sequence number, keeps a SEC-DED protected copy of each flit for replay, and sends one 208-bit flit per cycle to the PHY adapter. Software sets it up over APB.

This document gives what is seen at the ports and in the registers. It is the reference for the testbench and for integration. Cycle numbers count rising edges of ``clk`` unless a register or port of the APB side is named, which count edges of ``pclk``.

Ports
-----

Every input is sampled on the rising edge of its clock. Every output is driven from a register, except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``agt_snp_valid``, ``agt_snp_ready``, ``agt_snp_hdr``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - Snoop request headers
   * - ``agt_rsp_valid``, ``agt_rsp_ready``, ``agt_rsp_hdr``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - Snoop response headers
   * - ``agt_wb_valid``, ``agt_wb_ready``, ``agt_wb_hdr``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - Write-back headers
   * - ``agt_dat_valid``
     - in
     - 1
     - ``clk``
     - A data beat is offered this cycle
   * - ``agt_dat_class``
     - in
     - 1
     - ``clk``
     - Class of the beat: 0 snoop response, 1 write-back
   * - ``agt_dat_beat``
     - in
     - 1
     - ``clk``
     - 0 for the first half of the line (bytes 0 to 31), 1 for the second
   * - ``agt_dat_data``
     - in
     - 256
     - ``clk``
     - Beat data
   * - ``agt_dat_credit_en``
     - in
     - 1
     - ``clk``
     - High while the agent is out of reset and counts data credits
   * - ``agt_dat_credit_rsp``, ``agt_dat_credit_wb``
     - out
     - 1, 1
     - ``clk``
     - One pulse for each line buffer of that class given to the agent
   * - ``phy_flit_valid``
     - out
     - 1
     - ``clk``
     - ``phy_flit`` holds a flit
   * - ``phy_flit``
     - out
     - 208
     - ``clk``
     - ``{crc[15:0], slot2, slot1, slot0}``
   * - ``phy_stall``
     - in
     - 1
     - ``clk``
     - The PHY adapter takes no flit this cycle
   * - ``rxs_ack_valid``, ``rxs_ack_seq``
     - in
     - 1, 8
     - ``clk``
     - Every flit up to and including this number arrived good
   * - ``rxs_nack_valid``, ``rxs_nack_seq``
     - in
     - 1, 8
     - ``clk``
     - Every flit before this number arrived good; replay from this number
   * - ``rxs_credit_snp``, ``rxs_credit_rsp``, ``rxs_credit_wb``
     - in
     - 2, 2, 2
     - ``clk``
     - Link credits returned this cycle, 0 to 3 of each class
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``pclk``
     - APB request
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - APB address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - APB response
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test
     - Held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - test
     - Eight scan chains. ``scan_out`` is low in the RTL and is connected when the chains are stitched

Header channels
---------------

A header is accepted on the rising edge where its channel's ``valid`` and ``ready`` are both high. ``ready`` is high while the class's header queue has room, and the agent may hold ``valid`` high without waiting for ``ready``. Each class has a queue of sixteen headers. Three classes can be accepted in one cycle.

TXL writes bits 63 to 61 of every header slot. Bits 60 to 0 leave exactly as they were accepted.

.. list-table::
   :header-rows: 1

   * - Class
     - Bits 63:62
     - Bit 61 (carries data)
   * - Snoop request
     - ``01``
     - 0
   * - Snoop response
     - ``10``
     - bit 61 of the accepted header
   * - Write-back
     - ``11``
     - 1

A response header with bit 61 set, and every write-back header, is a data-carrying header. It owns the next line of its class on the data channel.

Data channel
------------

A line is 512 bits and is sent as two beats in consecutive cycles, beat 0 first, both of one class. Beat 0 holds line bits 255 to 0 and beat 1 bits 511 to 256. The agent may send a line only while it holds a credit of that class, and spends one credit a line. Lines of a class arrive in the order of that class's data-carrying headers. A line may arrive before or after its header, and a beat may arrive in the same cycle as its header.

TXL keeps 64 line buffers for each class. A buffer is given back, with one pulse on ``agt_dat_credit_rsp`` or ``agt_dat_credit_wb``, once its line has moved into the staging register that feeds the flits. After a core reset TXL owes the agent 64 credits of each class. Credit pulses, the first 64 and every later one, are sent only in cycles where the registered ``agt_dat_credit_en`` is high, one pulse a cycle for each class, and owed credits wait until then. The agent holds no credit after its own reset, and raises ``agt_dat_credit_en`` once it counts pulses. No credit is lost when the agent leaves reset after TXL.

A data fault is any of the following:

- a beat 1 that does not follow a beat 0 in the previous cycle,
- a beat 0 that is not followed by a beat 1 of the same class in the next cycle,
- a line that arrives while all 64 buffers of its class and its staging register are full.

A data fault is fatal for line data, because lines are matched to headers only by order. TXL sets ``STATUS.DATA_FAULT``, counts one protocol error, and from the next cycle places no new data-carrying header. A line whose header has already been placed still gets all eight of its data slots, so the receiver's slot framing stays intact. They carry the line's data if both of its beats arrived before the fault, and are free otherwise. Credit pulses after a data fault are free until the core reset. Snoop requests and responses without data go on. Only a core reset clears the fault.

Flits
-----

A flit is three 64-bit slots (``slot0`` is bits 63:0 of ``phy_flit``) and a CRC in bits 207:192. A slot holds a header, eight bytes of line data, or zeros (empty). A flit with no header and no data is not sent. A flit is transferred on a rising edge where ``phy_flit_valid`` is high and ``phy_stall`` is low. A flit once presented (``phy_flit_valid`` high) holds, with ``phy_flit`` unchanged, until it is transferred. ``phy_flit_valid`` may rise while ``phy_stall`` is high, and never falls before its flit is transferred, except in a core reset or when the link fails.

While ``phy_flit_valid`` is low, ``phy_flit`` carries no flit and its value is undefined. It may keep the last flit, change (for example when the link fails), or be unknown from power-up until the first flit, because the egress register has no reset. The PHY adapter must take ``phy_flit`` only on an edge where ``phy_flit_valid`` is high.

Data slots
~~~~~~~~~~

The eight data slots of a line carry line words 0 to 7 in order, where word ``k`` is line bits ``64k+63`` to ``64k``. They follow the line's header at once, in the slots after it, and continue in the first slots of the following flits. So a header in slot 0 is followed by words 0 and 1 in its own flit, words 2 to 4 in the next and 5 to 7 in the one after. Only one line is in flight at a time.

Format selection
~~~~~~~~~~~~~~~~

Each flit is filled by these rules, in order of precedence:

1. Data still owed to a line fills the first slots of the flit.
2. A data-carrying header is placed only when its line is staged, and only when no data of another line is owed after this flit's data slots. It is the last header of its flit.
3. Every header takes one link credit of its class.
4. Within a class, headers leave in the order they were accepted. The one exception is a response without data, which passes older responses with data that rule 2 holds back when it is among the first ``LOOKAHEAD`` queued responses (4 in this build).
5. Responses are placed first. Snoop requests and write-backs then take turns at the next place. A class that has had an eligible header for 16 flits without placing one is placed first in the next flit. An eligible header is the class's next header, with a link credit of its class and, if it carries data, its line staged. Owed data does not make a header ineligible.

Classes are not ordered against each other, and a testbench must not assume an order between classes. A sustained stream of write-backs takes exactly three flits a line.

CRC
~~~

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final inversion. It is computed over the 200-bit message ``{seq[7:0], slot2, slot1, slot0}``, most significant bit first. For each message bit ``b`` the register ``c`` becomes ``{c[14:0], 1'b0} ^ (c[15] ^ b ? 16'h1021 : 16'h0000)``. ``seq`` is the flit's sequence number, which is not sent.

.. list-table:: CRC examples
   :header-rows: 1

   * - ``seq``
     - ``slot2, slot1, slot0``
     - CRC
   * - 0x00
     - all zeros
     - 0x86C1
   * - 0x01
     - all zeros
     - 0xC375
   * - 0x25
     - 0x3000000000000000, 0x0123456789ABCDEF, 0x4000000000000001
     - 0x98D8

Sequence numbers and the link protocol
--------------------------------------

Numbers are 8 bits and wrap. The first flit after the link is first enabled following a core reset is number 0. Each new flit takes the next number. A number is outstanding from the cycle its flit is numbered until an ack or nack covers it. At most 255 numbers are outstanding, flits still inside TXL included. The outstanding range runs from the oldest outstanding number to the newest.

Ack and nack
~~~~~~~~~~~~

``rxs_ack_valid`` with ``rxs_ack_seq = N`` frees every outstanding number up to and including ``N``. An ack whose ``N`` is not in the outstanding range is counted as a protocol error and ignored.

``rxs_nack_valid`` with ``rxs_nack_seq = N`` frees every outstanding number before ``N``, and then replays from ``N``. ``N`` must lie in the outstanding range or be the newest number plus one. A nack of the newest number plus one frees every outstanding number and replays nothing. Any other nack is counted as a protocol error and ignored. An ack and a nack in the same cycle are taken ack first, and the nack's range is judged after the ack.

The receive side must keep to these rules, which the link protocol model showed to be needed:

- It nacks an expected number once, and not again until it has accepted a good flit.
- It answers a flit whose CRC checks against the expected number minus one (a replay of the newest flit it accepted) with an ack of that number again, so a lost ack or a lost nack on an idle link is recovered by the next time-out.
- It sends its acks and nacks in the order it decides them. A nack held back behind a later ack can, once the numbers wrap, name the newest number plus one and free flits that never arrived.
- It is reset only together with TXL's core, and the link is enabled again only after both directions have drained.

``ACK_TIMEOUT`` must exceed the round trip plus the time to replay every outstanding flit (255 + 250 + 5 cycles, so at least 510). A shorter one can fire again before the partner has seen the replayed flit it would ack.

Replay
~~~~~~

On a replay the packer stops at a flit boundary and numbers no new flit. Flits already numbered are written to the retry buffer, and those not yet presented on ``phy_flit`` are dropped from the egress. A flit already presented under ``phy_stall`` is never withdrawn: it is transferred when the stall ends, ahead of the replay, and the receiver discards it because its CRC does not check against the expected number. TXL then sends the stored flits from the replay number to the newest, one a cycle while ``phy_stall`` is low, and then goes on with new flits. A replayed flit is bit for bit the flit that was first sent. A nack during a replay restarts it from the new number. Replayed flits take no link credit. Acks go on being taken during a replay.

Time-out
~~~~~~~~

A time-out counter runs while the oldest outstanding flit has been sent and ``phy_stall`` is low. It restarts each time that flit is sent again and whenever the oldest outstanding number changes. When it is at or above ``ACK_TIMEOUT``, TXL counts a time-out and replays from the oldest outstanding number. An ``ACK_TIMEOUT`` of 0 turns the time-out off.

Retry limit
~~~~~~~~~~~

A replay is counted against the oldest outstanding number once its first flit has been sent. A first flit that is sent after an ack or a nack has freed its number counts against no number, as when it is held under ``phy_stall`` while a nack restarts the replay from a later number. The count clears when the oldest outstanding number changes. When a nack or a time-out calls for a replay and the count is already at or above ``RETRY_LIMIT``, the link fails instead. A failed link sends nothing more, sets ``STATUS.LINK_FAILED``, and stays failed until a core reset.

SEC-DED
~~~~~~~

Each flit is stored as two 112-bit codewords, flit bits 103:0 and 207:104, each with 8 check bits. A replay read that corrects a single-bit error in either half sends the corrected flit and counts one corrected error for the flit. A read with an error that cannot be corrected sends nothing, counts one uncorrected error and fails the link.

Link credits
~~~~~~~~~~~~

TXL keeps an 8-bit link credit counter for each class. Each header placed takes one credit of its class, and each ``rxs_credit_*`` value adds its count. The counters are loaded from ``CREDIT_SNP``, ``CREDIT_RSP`` and ``CREDIT_WB`` only on the first rise of ``LINK_EN`` after a core reset, and each loaded value is that class's limit. A return that would take a counter above its limit sets it to the limit and counts one protocol error. Later rises of ``LINK_EN`` keep the counters and limits.

Round trip
~~~~~~~~~~

TXL needs one free number for each new flit, and a number stays in use for five cycles inside TXL plus the time the receive side takes. Full rate therefore needs each flit's ack on ``rxs_ack_seq`` within 250 cycles of the edge on which that flit was transferred. The derivation is in the specification (Link protocol).

Latency
-------

A header accepted on rising edge ``E`` is transferred on edge ``E + 5`` when the link is idle, enabled, has the credits it needs and ``phy_stall`` is low. A data-carrying header counts from the later of its own acceptance and the acceptance of its line's beat 0. The limit in the specification is 7 cycles.

Link enable
-----------

``CTRL.LINK_EN`` is set by software once configuration is written. The core sees it through a two-flop synchronizer. On each rise the core copies ``RETRY_LIMIT``, ``ACK_TIMEOUT`` and ``ERR_INJECT`` into its own registers, and on the first rise after a core reset it also loads the link credits. While ``LINK_EN`` is low the packer stops at the next flit boundary. Headers selected before the core sees ``LINK_EN`` low, in at most five flits, still leave. A line whose header has been placed still gets its data slots, replays and acks go on, and the counters keep their values.

After a core reset the core sends nothing until it has seen ``LINK_EN`` low and then high. When the APB side sees the core in reset it clears ``LINK_EN`` and sets ``STATUS.CORE_RESET_SEEN``, and it refuses writes to ``CTRL`` until the core leaves reset. Software then resets the link partner and enables the link again.

Registers
---------

The APB interface is APB3 with 12-bit addresses and 32-bit data. ``apb_paddr[1:0]`` are ignored. Registers of the APB side answer in the first access cycle (``apb_pready`` high with ``apb_penable``). Counter reads and ``COUNTER_CLEAR`` writes cross to the core and add wait states. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54584C01
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``LINK_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``LINK_ACTIVE`` (the core is enabled, also after the link fails), bit 1 ``CORE_RESET_SEEN`` (write 1 to clear; it reads 1 again while the core is in reset), bit 2 ``CORE_IN_RESET``, bit 3 ``LINK_FAILED``, bit 4 ``DATA_FAULT``
   * - 0x010
     - ``CREDIT_SNP``
     - RW
     - 0
     - bits 7:0, snoop link credits loaded on enable
   * - 0x014
     - ``CREDIT_RSP``
     - RW
     - 0
     - bits 7:0, response link credits
   * - 0x018
     - ``CREDIT_WB``
     - RW
     - 0
     - bits 7:0, write-back link credits
   * - 0x01C
     - ``RETRY_LIMIT``
     - RW
     - 4
     - bits 7:0
   * - 0x020
     - ``ACK_TIMEOUT``
     - RW
     - 1024
     - bits 15:0, cycles of ``clk``, 0 turns the time-out off
   * - 0x024
     - ``ERR_INJECT``
     - RW
     - 0
     - bits 1:0 kind (0 none, 1 one bit, 2 two bits), bit 2 half (0 flit bits 103:0, 1 flit bits 207:104), bits 14:8 codeword bit ``p`` (0 to 111). The first retry-buffer write after the next rise of ``LINK_EN`` flips codeword bit ``p``, and for kind 2 also bit ``(p + 1) mod 112``. Codeword bits 103:0 are flit data, 111:104 check bits
   * - 0x040
     - ``CNT_CORRECTED``
     - RO, core
     - 0
     - bits 15:0, flits corrected on replay
   * - 0x044
     - ``CNT_UNCORRECTED``
     - RO, core
     - 0
     - bits 15:0, uncorrectable retry-buffer reads
   * - 0x048
     - ``CNT_NACK``
     - RO, core
     - 0
     - bits 15:0, nacks taken (in range)
   * - 0x04C
     - ``CNT_TIMEOUT``
     - RO, core
     - 0
     - bits 15:0, time-outs, including one that fails the link
   * - 0x050
     - ``CNT_PROTOCOL``
     - RO, core
     - 0
     - bits 15:0, cycles with at least one protocol error (ack or nack out of range, link credit over-return, data fault)
   * - 0x060
     - ``COUNTER_CLEAR``
     - WO, core
     - 0
     - bit ``n`` clears counter ``n`` in the order above (bit 0 ``CNT_CORRECTED`` to bit 4 ``CNT_PROTOCOL``). Reads 0

Counters saturate at 0xFFFF, and a core reset clears them. Every configuration register (0x010 to 0x024) can be written only while ``LINK_EN`` is low. A write while it is high is ignored and ends with ``apb_pslverr`` high. A write to ``ID``, a counter, or an unused offset, and a read of an unused offset, ends with ``apb_pslverr`` high and reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Header and beat 0 of its line in one cycle
     - Both are accepted. The header leaves after 5 cycles.
   * - Headers of all three classes in one cycle
     - All three are accepted if each queue has room. Their flit order is free.
   * - Ack and nack in one cycle
     - The ack is taken first, then the nack.
   * - Nack during a replay
     - The replay restarts from the new number.
   * - Nack of the newest number plus one
     - Every outstanding number is freed and nothing is replayed.
   * - Ack during a replay
     - Numbers are freed. The replay runs on to the newest number.
   * - Time-out and nack in one cycle
     - The nack is taken and the time-out is not counted.
   * - Time-out and ack in one cycle
     - The ack is taken. If it moves the oldest number, the count restarts and no time-out is counted.
   * - Link credit return and header placement on one class in one cycle
     - Both apply. The return is judged against the limit after the placement.
   * - Write of a new line and read for staging on one line macro
     - The read goes first and the write waits one cycle in a holding register. The agent sees no difference.
   * - ``LINK_EN`` cleared while a line's data is owed
     - The line's data slots are sent, then the packer stops.
   * - ``phy_stall`` during a replay
     - The replay holds with the stall. The time-out does not run.
   * - APB access to a core register (counters, ``COUNTER_CLEAR``) while the core is in reset
     - The access ends in its first access cycle with ``apb_pslverr`` high and reads 0.
   * - Core reset during a counter access
     - The access ends with ``apb_pslverr`` high and reads 0.
   * - APB access while the APB side is in reset, or in the two ``pclk`` cycles after ``presetn`` rises
     - ``apb_pready`` stays low until the APB side is out of reset, then the access completes normally.
   * - Write to ``CTRL`` while the core is in reset
     - Ignored, ends with ``apb_pslverr`` high. ``LINK_EN`` stays low.

Resets
------

Each reset passes through a two-flop synchronizer in its own clock domain. The other domain sees it as a synchronized status.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Effect of this reset alone
     - Minimum length
   * - ``rst_n``
     - Empties the header queues, line buffers and retry buffer state, clears the counters, link credits and sequence numbers, and drops the link. ``agt_*_ready``, ``agt_dat_credit_*`` and ``phy_flit_valid`` are low, and ``rxs_*`` and ``agt_dat_valid`` are ignored, from the second edge of ``clk`` after ``rst_n`` falls until the second edge after it rises. ``agt_*_ready`` is first high on the fourth edge after ``rst_n`` rises. The APB side clears ``LINK_EN``. The link partner must also be reset.
     - 16 cycles of ``clk`` and 4 cycles of ``pclk``, whichever is longer (40 ns at the nominal clocks)
   * - ``presetn``
     - Resets the APB registers, which clears ``LINK_EN``. The packer stops at a flit boundary, and replays, acks and credits go on. A counter access in progress is abandoned on both sides.
     - 4 cycles of ``pclk`` and 16 cycles of ``clk``, whichever is longer

``rst_n`` must be held long enough for the APB side to see it, because the core waits for ``LINK_EN`` to fall. The agent is reset whenever TXL's core is.

In ``func``, ``clk`` and ``pclk`` may each run below their nominal frequency, with ``pclk`` no faster than ``clk``.
