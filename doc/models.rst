TXL models
==========

TXL has three models that are written from the specification and not from the RTL. The Python reference model (``model/txl_model.py``) computes the CRC and the SEC-DED code, packs headers and lines into flits cycle by cycle, and runs the link protocol against a partner model. Two Murphi models, checked with rumur, cover the message-level link protocol (``model/murphi/link.m``) and the packer and retry pipeline cycle by cycle (``model/murphi/pipeline.m``).

Running the models
------------------

You run the Python tests and the model figures from the top of the checkout:

.. code-block:: sh

   python3 -m pytest -v tests/test_model.py
   python3 model/txl_model.py

The Murphi models need the Debian package ``rumur`` and gcc. ``make model`` runs ``model/murphi/run.sh``, which generates each verifier, compiles it with ``-O2 -mcx16``, runs it on four threads with a limit of 300 s, and prints a verdict, the state count and the time for each model. It exits non-zero when a model fails, cannot be built, or runs out of time. With ``--counterexamples`` it also rebuilds every counterexample below from its variant constant and checks that it is still found. Products go to ``build/model/murphi/``.

.. list-table:: Murphi runs (4 threads)
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``link.m``
     - 2-bit numbers, 3 outstanding, 3 messages a wire, 3 losses, 2 resets, 3 credits
     - 431,289
     - 5 s
   * - ``pipeline.m``
     - 3-bit numbers, 7 outstanding, two-entry skid, ``ACK_TIMEOUT`` 3
     - 181,134
     - 30 s
   * - all ten counterexample variants
     -
     - under 70,000 each
     - under 1 s each

Python reference model
----------------------

CRC and SEC-DED
~~~~~~~~~~~~~~~

``crc16(seq, payload)`` follows the bitwise definition of the specification. It uses a byte table because the 200-bit message is exactly 25 bytes, and a test compares it with the bitwise loop. The three examples of the CRC table are tests.

The SEC-DED model is a generic extended Hamming (112,104) code, because the check-bit equations of the RTL are not visible at the ports. Data bit ``i`` is placed at the ``i``-th Hamming position that is not a power of two. Codeword bits 103:0 are the data, bits 110:104 are the seven Hamming check bits, and bit 111 is the parity of the other 111 bits, which keeps the codeword layout that ``ERR_INJECT`` uses. The tests correct every one of the 112 single-bit errors on four data words, detect the adjacent double errors that ``ERR_INJECT`` kind 2 makes at every position, and detect 2,000 random double errors.

Packer
~~~~~~

The packer applies the five format rules once for each flit. It holds a queue of sixteen headers a class, a window of the first ``LOOKAHEAD`` queued headers a class, one staging register a class, and the link credit counters. The timing is taken from the ports. A header accepted on edge ``E`` can be selected on edge ``E + 2``, a line counts as staged two edges after its beat 0, and a flit selected on edge ``S`` is transferred on edge ``S + 3``.

The following choices were made where the specification leaves room:

- Responses are placed first, as many as fit. Snoops and write-backs then take turns slot by slot, and the turn passes each time one of them places a header.
- A class counts towards the starvation rule in each flit in which its next header has a credit and, if it carries data, its line is staged, and in which it places nothing. The count clears when the class places a header or its queue is empty. At 16 the class places one header ahead of the responses, once no other line is owed after the flit.
- A class can place at most ``LOOKAHEAD`` headers in one flit, because format selection sees only the window.
- A staging register is reloaded on the edge after the last data word of its line is selected. A data-carrying header can therefore share a flit with the last words of a line of the other class, but not of its own class. The macro read latency is not modelled, so the figures assume that the line buffer prefetch keeps up.
- A placed line whose beat 1 never arrives sends zeros for words 4 to 7. The specification does not define these words.

The small packer cases are text files in ``tests/cases/``, one line of input a line (``hdr EDGE CLASS TAG [data]``, ``line EDGE CLASS TAG``, ``credit EDGE CLASS COUNT``) followed by the expected flits. A flit is written as three slot names: ``S``, ``R``, ``D`` (response with data) or ``W`` with the header tag, ``wK`` for data word ``K``, and ``-`` for an empty slot.

.. list-table:: Packer cases
   :header-rows: 1

   * - Case
     - Rule shown
   * - ``rsp_pass_lookahead2``, ``rsp_pass_lookahead4``
     - A response without data passes a held data response within the window
   * - ``wb_stream``
     - Three flits a write-back line
   * - ``owed_data``
     - A data-carrying header waits until no other line is owed after the flit, and is the last header of its flit
   * - ``credits``
     - A header waits for a credit of its own class
   * - ``starvation``
     - A write-back held for 16 flits behind data responses goes first

Link
~~~~

``LinkTx`` is the transmit side at message level. It numbers flits, keeps SEC-DED codewords of each flit, and handles ack, nack (newest plus one included), the time-out, the retry limit, replay, ``ERR_INJECT``, the ``LINK_EN`` rule and the link credits. ``Receiver`` is a partner that checks the CRC against its expected number, nacks once, and acks a replay of its newest accepted flit again (see the second link counterexample). ``run_link`` connects the two over a wire of fixed delay with damage and lost answers.

The tests cover the review cases. A nack of the newest number plus one frees everything and replays nothing. One damaged flit with a partner that nacks once is recovered with ``RETRY_LIMIT`` 1, while a partner that nacks every dropped flit fails the link. A second rise of ``LINK_EN`` keeps the credits and their limits.

To see a test fail, change the nack range check in ``LinkTx.nack`` from ``>`` to ``>=``. The run then ends with ``1 failed, 51 passed`` and the failing test is ``test_nack_of_newest_plus_one_frees_all``.

Model figures
~~~~~~~~~~~~~

``python3 model/txl_model.py`` runs 40,000 cycles a point (the first 4,000 are warm-up) with seed 1. Headers are offered at 110% of the slot capacity, lines are sent as soon as the agent holds a credit, and acks and credits are returned 250 cycles after each flit is transferred, with 255 link credits a class.

.. list-table:: Workload mix (snoops 30%, responses 40% of which a quarter carry data, write-backs 30%)
   :header-rows: 1

   * - ``LOOKAHEAD``
     - Flit rate
     - Slot fill
   * - 2
     - 1.0000
     - 2.9843
   * - 3
     - 1.0000
     - 2.9817
   * - 4
     - 1.0000
     - 2.9820
   * - 5
     - 1.0000
     - 2.9814
   * - 6
     - 1.0000
     - 2.9823

.. list-table:: Responses only (a quarter carry data)
   :header-rows: 1

   * - ``LOOKAHEAD``
     - Flit rate
     - Slot fill
   * - 2
     - 0.9969
     - 2.7107
   * - 3
     - 0.9826
     - 2.8973
   * - 4
     - 0.9810
     - 2.9068
   * - 5
     - 0.9811
     - 2.9084
   * - 6
     - 0.9809
     - 2.9092

On the workload mix, snoops fill every slot that a held data response leaves, so the depth makes no measurable difference. The window matters when responses are alone, where a depth of 2 loses about 0.2 slots a flit and 4 is within 0.003 of 6. A sustained write-back stream takes 3.000 flits a line. The workload reaches a flit rate of exactly 1.0 with acks at 250 cycles and falls below 0.97 at 260 cycles, which confirms the round-trip limit at the ports.

Murphi link model
-----------------

``link.m`` has a transmitter with a retry buffer of flit identities, a partner, a wire of bounded capacity in each direction, and the software that resets and enables the link. Sequence numbers are 2 bits with at most 3 outstanding, so the newest number plus one differs from the oldest only by the one free number, as with 255 of 256. Each flit carries a tag of 3 bits and a reset epoch, which the checks use and the hardware does not see. The wires can damage or lose up to three messages in total, and either side can be reset on its own up to two times. Link credits for one class travel back on their own lossless path, because a lost credit return cannot be recovered by the protocol.

A message that a state does not expect fails an assertion. The model checks these properties:

- The flit the partner would take next is the one that owns its expected number.
- The partner accepts the flits in the order they were sent, each once, and never a flit of an earlier epoch.
- The transmitter frees only flits the partner has accepted.
- The link credits are conserved and the partner buffer never overruns.
- The link never fails while the losses stay within ``RETRY_LIMIT`` (3 here, with 3 losses).
- From every state, a state is reachable in which every flit has been acked or the link has failed (``liveness``), and no state is stuck.

The time-out is a rule that can fire once the wires and the partner hold nothing that could move the oldest flit. This stands for an ``ACK_TIMEOUT`` longer than a full replay plus the round trip.

Murphi pipeline model
---------------------

``pipeline.m`` is cycle by cycle, one rule a clock edge, with the inputs ``phy_stall``, a flit offered by format selection, damage on the wire, and an ack or nack from a partner that acks only what it accepted and nacks only its expected number. The stages are the payload register, the CRC and numbering stage, the retry-buffer write (one cycle after the CRC stage), the replay read register, and the egress register with a two-entry skid. Only the egress register and the skid see ``phy_stall``, and the other stages use the registered copy. On a nack or time-out the packer stops numbering, the CRC stage flit is written but not sent, the egress register and the skid are emptied, and the replay reads only after every numbered flit has been written. The tables are the outstanding range, the retry buffer contents and the numbered identity of each number.

The model checks that every outstanding flit is sent in number order, that a replay reads and sends exactly the stored flits, that no flit is lost at the skid or sent while a replay drains, that a time-out is never taken for a flit that has not left, and that every numbered flit is eventually acked.

The pipeline needed three decisions that the specification does not state:

- An ack or nack in the same cycle as the time-out is taken first, and the time-out is not taken in that cycle.
- A replayed flit that an ack frees while it waits in the egress register or skid is still sent. The partner drops it as a duplicate.
- The replay read data are not held under the registered stall. With that, the read in flight when a stall begins needs the second skid entry.

Counterexamples
---------------

Each case below was found by a model before its rule was fixed. Its variant constant in the model brings it back, and ``run.sh --counterexamples`` checks that it is still found.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Variant
     - Case
     - Rule now in the model
   * - ``PARTNER_IN_ORDER`` (link)
     - The partner holds a nack for number 2, accepts the replayed flit 2, and sends the ack before the held nack. The stale nack arrives after the numbers have wrapped and equals the newest number plus one, so three flits that never arrived are freed. At full size the same happens whenever 255 numbers are outstanding.
     - The partner sends acks and nacks in the order it decides them.
   * - ``PARTNER_ACKS_DUPLICATE`` (link)
     - On an idle link the ack of flit 0 is lost. The time-out replays flit 0, the partner answers with a nack of 1, and that nack is lost. The partner has now nacked once and stays silent, so every further time-out counts against the limit and the link fails after two losses with ``RETRY_LIMIT`` 2.
     - The partner answers a replay of its newest accepted flit (the CRC checks against the expected number minus one) with that flit's ack again.
   * - ``TIMEOUT_AFTER_REPLAY`` (link)
     - Two acks are lost, the time-out replays flit 0, and a second time-out fires before flit 1 has been replayed, so the partner never sees the flit it would ack. The link fails within the loss budget.
     - ``ACK_TIMEOUT`` must exceed the time to replay every outstanding flit plus the round trip.
   * - ``LINK_EN_RULE`` (link)
     - A core reset alone with ``LINK_EN`` kept high reloads the credits while the partner still holds buffers, so credits are created.
     - After a core reset the core waits for ``LINK_EN`` low then high, and software resets the partner first.
   * - ``DRAIN_BEFORE_ENABLE`` (link)
     - Software resets the partner while a flit of the old epoch is still on the wire. The reset partner accepts it as its new flit 0.
     - The partner is reset, and the link enabled, only after both wires have drained. This takes a few cycles against the length of the APB sequence.
   * - ``PARTNER_RESET_ALONE`` (link)
     - The partner is reset while TXL is not, and accepts the next flit numbered 0 as its first flit.
     - The partner is never reset without a core reset of TXL.
   * - ``DROP_UNSENT`` (pipeline)
     - After a nack the egress register keeps its unsent numbered flit and sends it while the replay drains, ahead of the replayed flits.
     - Numbered flits not yet sent are dropped from the egress register and skid.
   * - ``DRAIN_BEFORE_REPLAY`` (pipeline)
     - A nack arrives while a flit is in the CRC stage, and the replay reads its number before the write has landed.
     - The replay reads only after every numbered flit has been written.
   * - ``SKID`` 1 (pipeline)
     - A stall begins while a replay read is in flight. The egress register holds, one flit goes to the skid and the read data arrive a cycle later, so a one-entry skid drops a flit.
     - Two skid entries.
   * - ``TIMEOUT_AFTER_LEFT`` (pipeline)
     - The timer runs while the oldest flit is still in the CRC stage, and the time-out replays a flit that never left.
     - The timer runs only once the oldest flit has been transferred.

Two more cases were found during the writing of ``pipeline.m`` and were fixed in the model rather than by a variant. A time-out and an ack in the same cycle replayed a number that the ack had just freed, which is why acks are now taken before the time-out. A nack followed by an ack left the replay pointer on a freed number, so both ack and nack now move the replay pointer and the wire order check to the oldest outstanding number.

What the models leave out
-------------------------

- The Python packer has no ``phy_stall``, no macro read latency and no header or line queue timing beyond the two-edge ingress delay, so its figures are for format selection alone.
- The APB side, the counters, the clock-domain crossings and ``presetn`` are not modelled. ``LINK_EN`` is a level that the model sees at once.
- ``link.m`` checks one credit class, and its credits travel on a lossless path. It has no stall and no SEC-DED.
- ``pipeline.m`` has no retry limit, no resets, no link credits, and no SEC-DED. Its partner may nack at any time, which is more than a real partner does. That the time-out holds during a stall is built into the rule and is not checked on its own.
- Both Murphi models are far below full size (256 numbers, 255 outstanding), so a case that needs more than three losses, more than two resets, or more messages on the wire than the model holds is not covered.
