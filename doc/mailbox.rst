Mailbox, transcript and certificate store
=========================================

Three units hold every byte that passes through the block. The DOE mailbox
(``u_mbox``, ``spdm_doe_mbox``) takes requests off the DOE request port into
its receive buffer and sends responses from its transmit buffer. The
transcript store (``u_transcript``, ``spdm_transcript``) keeps the messages
that a signature covers and streams them to the chip's SHA-384 engine. The
certificate store (``u_cert``, ``spdm_cert_store``) holds the certificate
chain and the measurement blocks that boot firmware loads over the register
ring.

All three run on ``clk`` with the synchronized core reset ``rst_n``
(synchronous, active low). Their SRAMs are used only through the project's
wrappers, which stop a macro's clock in every cycle in which it is not read
or written. Every top-level port they own is registered inside the unit, and
no combinational path runs from an input to an output of any of the three
(``rst_n`` aside, which comes from the reset synchronizer).

In the text below "cycle c" is the cycle in which a handshake or a pulse is
seen, and "cycle c+1" the one after it.

Byte order
----------

Byte strings are held as 64-bit words. Word k of a string holds bytes 8k to
8k+7, byte 8k in bits 63:56. On the 32-bit DOE ports the first byte of a
DWORD is in bits 7:0 instead, so the mailbox reverses the bytes of every
payload DWORD in both directions and joins two DWORDs into one word. For
example the request GET_VERSION, bytes ``10 84 00 00``, arrives as the
payload DWORD ``0x00008410`` and is stored as word 0 =
``0x1084_0000_0000_0000``.


DOE mailbox
-----------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - dir
     - meaning
   * - ``doe_req_valid``, ``doe_req_ready``, ``doe_req_data[31:0]``, ``doe_req_last``
     - in, out, in, in
     - request words, ``last`` on the final word of a data object
   * - ``doe_rsp_valid``, ``doe_rsp_ready``, ``doe_rsp_data[31:0]``, ``doe_rsp_last``
     - out, in, out, out
     - response words
   * - ``doe_abort``
     - in
     - one-cycle abort pulse
   * - ``doe_busy``
     - out
     - the mailbox cannot take a new object
   * - ``doe_error``
     - out
     - the last object was dropped
   * - ``req_valid``, ``req_bytes[10:0]``
     - out
     - a request is held, and its length in bytes
   * - ``req_release``
     - in
     - pulse: the held request may go
   * - ``rx_rd_en``, ``rx_rd_addr[6:0]``
     - in
     - read one word of the held request
   * - ``rx_rd_data[63:0]``
     - out
     - that word, in the next cycle
   * - ``rsp_idle``
     - out
     - no response is being sent
   * - ``rsp_start``, ``rsp_bytes[15:0]``
     - in
     - pulse: a response of that many bytes begins
   * - ``tx_valid``, ``tx_ready``, ``tx_data[63:0]``
     - in, out, in
     - the response's words
   * - ``rsp_done``
     - out
     - pulse: the last DOE word has left
   * - ``abort_req``
     - out
     - pulse: an abort has been seen
   * - ``abort_done``
     - in
     - pulse: the operation is stopped
   * - ``engine_busy``
     - in
     - a request is being processed

Requests
~~~~~~~~

A data object starts with two header DWORDs. The mailbox checks them, drops
them and writes the payload to the receive buffer ``u_rx_ram`` (128 words of
64 bits), DWORD 2k+2 and 2k+3 of the object into word k. When the payload
has an odd number of DWORDs, the low half of its last word is written as
zero.

An object is dropped when one of these holds:

* DWORD 0 has a vendor ID other than 0x0001 or a type other than 0x01 (bits
  31:24 are not checked),
* the length field (DWORD 1, bits 17:0) is below 3 or above 258, so a
  payload of 1 to 256 DWORDs (4 to 1,024 bytes) is accepted and a field of 0
  is too long,
* ``doe_req_last`` comes before the DWORD that the length gives, or does not
  come on it.

The words of a dropped object are taken and discarded up to its
``doe_req_last``, and ``doe_error`` is set from the DWORD at which the fault
is found. It stays set until the first DWORD of the next object is taken,
unless that DWORD is itself bad, or until an abort.

A good object is handed over with ``req_valid`` in cycle c+2, where c is the
cycle in which its last word was taken. ``req_bytes`` is four times the
payload DWORDs, so it is always a multiple of four. The protocol units read
the buffer with ``rx_rd_en`` and ``rx_rd_addr`` and see the word on
``rx_rd_data`` in the next cycle. ``req_valid`` stays high until
``req_release``, which frees the buffer. A release while no request is held
is ignored.

``doe_req_ready`` is high only when the core is out of reset, no object is
held or still being dropped after its last word, no abort is pending and
``engine_busy`` was low in the previous cycle. It falls in the cycle after a
last word is taken, so a second object can never enter the buffer while the
first one is held. The protocol units release a request only after its
response has left, so in the block the port stays closed from a request's
last word to its response's last word. The port register behind
``doe_req_ready`` never stalls, because the framing takes one DWORD in every
cycle, so it needs no spare entry. ``doe_busy`` is high whenever the port is
closed for one of these reasons (``engine_busy`` also one cycle late) and
while the core is in reset.

Responses
~~~~~~~~~

The assembler starts a response with ``rsp_start`` and its length in
``rsp_bytes``, which the mailbox accepts only while ``rsp_idle`` is high.
The mailbox then sends the DOE header, DWORD 0 = ``0x0001_0001`` and DWORD 1
= 2 + ceil(``rsp_bytes`` / 4), followed by the payload. The first header
DWORD is on the port in cycle c+2. For example a 14-byte response has the
length 6 and leaves as six DWORDs, the last of which holds bytes 12 and 13
in bits 15:0 and zeros above.

The payload comes in as exactly ceil(``rsp_bytes`` / 8) words on ``tx_*``.
The transmit buffer ``u_tx_ram`` is a FIFO of 128 words, so the assembler
can write a word while earlier ones still leave, and a response may be far
longer than the buffer. ``tx_ready`` is a register. It is high while the
FIFO has room and the response still owes words, and low after the last
one. A word taken in cycle c can be on the port from cycle c+4. Each word
leaves as two DWORDs, high half first, the final word as one DWORD when the
payload DWORD count is odd. Bytes of the final DWORD beyond ``rsp_bytes``
are sent as zero, so the assembler may leave any value in the unused bytes
of its last word.

When the last DWORD is taken on ``doe_rsp`` in cycle c, ``rsp_done`` pulses
and ``rsp_idle`` rises in cycle c+1. A response of 0 bytes is the header
alone, with ``doe_rsp_last`` on DWORD 1. The response port has a two-entry
register slice, so ``doe_rsp_ready`` reaches only flops. Back-pressure on
``doe_rsp`` fills the slice, then the FIFO, and then holds ``tx_ready`` low.

Abort
~~~~~

A pulse on ``doe_abort`` in cycle c gives ``abort_req`` in cycle c+1. At the
end of that cycle the mailbox drops the partial request and any held one
(``req_valid`` falls), clears ``doe_error``, and drops every response word
it has not sent, including a DWORD waiting on the port. ``doe_rsp_valid``
can therefore fall without a transfer, and the next DWORD on the port is
the header of a new object. Words taken on ``doe_req`` in cycles c and c+1
are discarded.

From cycle c+2 ``doe_req_ready`` is low and ``doe_busy`` high until
``abort_done`` arrives. The response side is idle at once (``rsp_idle``
high, ``tx_ready`` low), so the protocol units can finish their own abort
without waiting for the port. A second ``doe_abort`` before ``abort_done``
adds nothing.

The response side also stays closed until ``abort_done``. An ``rsp_start``
from cycle c+1 up to the cycle before ``abort_done`` is ignored, and one in
the cycle of ``abort_done`` is taken. This matters because the units see
``abort_req`` a cycle late and the assembler's ``rsp_start`` comes from a
register. A start issued for the aborted request just after the flush would
otherwise open a new object, send its two header DWORDs and then wait for
words that never come, so that no later response could start.

Reset
~~~~~

While ``rst_n`` is low, ``doe_req_ready`` and ``doe_rsp_valid`` are low and
``doe_busy`` is high, all three taken straight from ``rst_n``, so no
transfer happens in the first cycle of a reset either. A reset drops every
request and response word. In the first cycle after it the request port is
open and takes a word.


Transcript store
----------------

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - dir
     - meaning
   * - ``tr_valid``, ``tr_ready``, ``tr_data[63:0]``, ``tr_bytes[3:0]``
     - in, out, in, in
     - append ``tr_bytes`` bytes of ``tr_data``, first byte in bits 63:56
   * - ``tr_cmd_valid``, ``tr_cmd_ready``, ``tr_cmd[2:0]``, ``tr_cmd_kind[1:0]``
     - in, out, in, in
     - a command, taken when both are high
   * - ``tr_fill[12:0]``
     - out
     - bytes in the log, 0 to 4,096
   * - ``pass_valid``, ``pass_ready``, ``pass_data[63:0]``, ``pass_bytes[2:0]``, ``pass_first``, ``pass_last``, ``pass_kind[1:0]``
     - in, out, in, in, in, in, in
     - a message forwarded unchanged to the SHA link
   * - ``dig_valid``, ``dig_data[383:0]``, ``dig_ack``
     - out, out, in
     - the last digest, held until ``dig_ack``
   * - ``chain_hash[383:0]``, ``chain_hash_valid``
     - out
     - the stored chain hash
   * - ``sha_msg_valid``, ``sha_msg_ready``, ``sha_msg_data[63:0]``, ``sha_msg_first``, ``sha_msg_last``, ``sha_msg_bytes[2:0]``, ``sha_msg_kind[1:0]``
     - out, in, out, out, out, out, out
     - SHA-384 message link
   * - ``sha_dig_valid``, ``sha_dig_ready``, ``sha_dig_data[63:0]``, ``sha_dig_last``
     - in, out, in, in
     - SHA-384 digest link

The log
~~~~~~~

The log is a byte string of up to 4,096 bytes in 512 words, words 0 to 255
in ``u_ram0`` and 256 to 511 in ``u_ram1``. It has two regions: the VCA part,
bytes 0 to ``vca_end`` - 1, and the tail, bytes ``vca_end`` to ``tr_fill`` -
1. The unit also keeps a checkpoint, a copy of ``tr_fill`` and ``vca_end``,
and the 48-byte chain hash in a register of its own, so the chain hash takes
no room in the log.

Appends
~~~~~~~

An append adds the first ``tr_bytes`` bytes of ``tr_data`` to the end of the
log, with no gap after the previous append. The bytes are merged into the
partial last word and written in the cycle in which they are taken, and
``tr_fill`` shows the new length in the next cycle. ``tr_ready`` stays high
while no command runs, so the unit takes one append in every cycle. A
``tr_bytes`` of 0 appends nothing, and values from 9 to 15 append eight
bytes.

For example, from an empty log, an append of three bytes ``A0 A1 A2`` and
then one of seven bytes ``B0`` to ``B6`` give word 0 = ``A0 A1 A2 B0 B1 B2
B3 B4`` and a length of 10. The two bytes ``B5 B6`` that cross into word 1
are kept in a register and written to word 1 by the next append, or in the
next cycle without an append.

Commands
~~~~~~~~

=====  =================  ============================================================
code   name               effect
=====  =================  ============================================================
0      CLEAR_ALL          empties the log: fill, VCA end and checkpoint become 0
1      VCA_END            the VCA end becomes the fill
2      CLEAR_TAIL         the fill becomes the VCA end
3      CHECKPOINT         the checkpoint becomes the fill and the VCA end
4      RESTORE            the fill and the VCA end become the checkpoint, a held or
                          partly collected digest is dropped and digest beats are
                          discarded as after reset
5      HASH_TAIL          sends the tail as one message of kind ``tr_cmd_kind``
6      HASH_SESSION       sends the VCA part, the chain hash and the tail as one
                          message of kind ``tr_cmd_kind``
7      LATCH_CHAIN_HASH   copies the last complete digest into the chain hash and sets
                          ``chain_hash_valid``
=====  =================  ============================================================

A command waits until every earlier append is stored, including one taken
in the same cycle as the command. From the cycle after a command is taken
``tr_ready`` and ``tr_cmd_ready`` are low, and they rise again when it is
done: three cycles after it was taken for most commands, four for
CLEAR_TAIL and RESTORE, one more when a partial word still had to be
written, and for the two hash commands when their last beat has entered the
message link's register slice.

CLEAR_TAIL and CLEAR_ALL also lower the checkpoint to the new fill when it
lies above it, and the VCA end of the checkpoint likewise. The checkpoint
therefore never points past bytes that a later append may have overwritten,
and a RESTORE always gives back a log whose bytes are unchanged since the
checkpoint. The protocol units take a checkpoint before a request touches
the log and restore it on abort.

LATCH_CHAIN_HASH does nothing when no complete digest has arrived since the
last reset or RESTORE, or when beats of a newer one have arrived since. The
chain hash itself is not cleared by reset. Only ``chain_hash_valid`` is.

Fill and overflow
~~~~~~~~~~~~~~~~~

The log never wraps. An append that would take it past 4,096 bytes stores
the bytes that still fit and drops the rest, and ``tr_fill`` stays at 4,096.
The append is still taken, so the protocol units never stall on a full log.
Nothing else marks the overflow, and the protocol units check the room for a
request before they accept it. For example with ``tr_fill`` at 4,093 an
8-byte append stores three bytes and every later append stores none.

Messages on the SHA link
~~~~~~~~~~~~~~~~~~~~~~~~

A hash command sends one message with ``sha_msg_first`` on its first beat,
``sha_msg_last`` on its last and ``tr_cmd_kind`` on every beat.
``sha_msg_bytes`` is the number of valid bytes in the last beat (0 for
eight) and 0 on the others, and the unused bytes of the last beat are 0.
The first beat is on the link in cycle c+6 after the command is taken, or
c+7 for a HASH_TAIL whose VCA end is not a multiple of eight, and the unit
sends a beat in every cycle that the link takes one.

HASH_TAIL sends the tail alone, bytes ``vca_end`` to ``tr_fill`` - 1, which
is the L1/L2 message of a signed MEASUREMENTS in version 1.1. When the tail
is empty it sends nothing and finishes like a command without a message.
The tail seldom starts on a word boundary, so every beat is joined from two
log words, and the unit reads the first word one cycle ahead for that. For
example with a VCA end of 13 and a fill of 30 the tail is 17 bytes in three
beats:

====  ============================================  =================
beat  log bytes                                     ``sha_msg_bytes``
====  ============================================  =================
0     13-15 (word 1), 16-20 (word 2)                0
1     21-23 (word 2), 24-28 (word 3)                0
2     29 (word 3), then seven zero bytes            1
====  ============================================  =================

HASH_SESSION sends ``tr_fill`` + 48 bytes: the VCA part, the 48 bytes of
the chain hash and the tail. Because 48 is a multiple of eight, every tail
word keeps its alignment, and only the beats that hold the first and the
last hash bytes mix two sources. For example with a VCA end of 13 and a
fill of 20 the message is 68 bytes in nine beats:

====  ============================================  =================
beat  bytes                                         ``sha_msg_bytes``
====  ============================================  =================
0     VCA 0-7                                       0
1     VCA 8-12, chain hash 0-2                      0
2-6   chain hash 3-42                               0
7     chain hash 43-47, tail (log bytes 13-15)      0
8     tail (log bytes 16-19), then four zero bytes  4
====  ============================================  =================

The unit also forwards the messages of the protocol units from ``pass_*``
unchanged. A forwarded beat is taken only while the unit sends no message
of its own, and a hash command waits until a forwarded message that has
begun has also ended. Messages are never interleaved on the link.

While ``sha_msg_valid`` is low, ``sha_msg_data``, ``sha_msg_first``,
``sha_msg_last``, ``sha_msg_bytes`` and ``sha_msg_kind`` are all 0, from
the second cycle of a reset on. The link's register slice is loaded with
zeros in every cycle in which no beat is taken, because the ``pass_*``
inputs are not reset and would otherwise leave the flags unknown after
reset.

Digests
~~~~~~~

Digest beats shift into ``dig_data``, the first beat ending in bits
383:320. When the sixth beat comes with ``sha_dig_last``, ``dig_valid``
rises in the next cycle and ``sha_dig_ready`` falls, and both stay so until
``dig_ack``. A seventh beat therefore waits on the link and never overwrites
a held digest. A frame whose ``sha_dig_last`` comes before the sixth beat is
dropped, and one whose sixth beat lacks it is dropped up to the next
``sha_dig_last``.

After reset, and after RESTORE, the unit discards digest beats until it has
sent a complete message that began after that point (``sha_msg_last`` taken
on the link). An owed digest for an older message can therefore never be
taken for a new one. The engine may answer at once, so a beat taken in the
cycle after that ``sha_msg_last`` is already the new digest's first. A
message's first beat, whether the unit's own or a forwarded one, also drops
a partly collected digest, since the engine drops any digest that it still
owed at that point. A beat taken in the cycle after a first beat starts a
new frame, which is the digest of a one-beat message.

Reset
~~~~~

Reset empties the log, clears the VCA end, the checkpoint, the held digest
and ``chain_hash_valid``, and opens the discard window. ``sha_msg_valid`` and
``sha_dig_ready`` are low while ``rst_n`` is low. A message that was being
sent is cut off, and the engine drops it at the next ``sha_msg_first``.


Certificate store
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - dir
     - meaning
   * - ``cs_wr_en``, ``cs_wr_addr[9:0]``, ``cs_wr_data[63:0]``
     - in
     - write one word
   * - ``cs_rd_en``, ``cs_rd_addr[9:0]``
     - in
     - read one word
   * - ``cs_rd_data[63:0]``
     - out
     - the word read, in the next cycle

The store has 768 words in three macros. Address bits 9:8 select the macro
(``u_ram0`` for words 0 to 255, ``u_ram1`` and ``u_ram2`` above) and bits
7:0 the word in it. A write and a read in the same cycle share the one port
of each macro, so the write is done and the read is not. A write to words
768 to 1,023 changes nothing, and a read of them returns 0. ``cs_rd_data`` is
defined only in the cycle after a read. It is 0 after reset until the first
read. The lock is kept by the responder control, which stops issuing writes
once the store is locked.


Register slice
--------------

``spdm_skid`` is the two-entry valid/ready slice that the units put on a
link whose consumer can stall, such as ``doe_rsp``, ``sha_msg``, and the key
and DRBG links in the responder control. Its ``in_ready`` is high while the
second entry is free and ``out_valid`` while the first holds a word, both
straight from flops and both low while ``rst_n`` is low, so neither side of
the slice sees a path from the other. It passes one word a cycle when the
consumer is always ready, keeps the order of the words, and ``flush``
empties it at the next edge (a word offered in that cycle is dropped too).


Verification
------------

The unit tests are in ``tests/unit/bufs`` and run with ``run.sh``, which
builds each testbench in Verilator into ``build/bufs`` (or ``BUFS_OUT``)
with 2 threads and exits non-zero on any failure. Registers start from
random values, so a missing reset shows.

========================  =============================================================
test                      what it checks
========================  =============================================================
lint                      each unit with ``verilator --lint-only -Wall``, no waiver
``tb_mbox``               reset and the first cycle after it, 59 requests of 1 to 256
                          DWORDs with gaps, the ten ways to drop an object, responses
                          of 0 to 48 bytes (every length modulo 8) and 20 longer ones
                          under back-pressure, 5,000- and 4,093-byte responses through
                          a full FIFO, both directions at once, abort in mid-request
                          (with a second pulse), in mid-response and with a held
                          request, ``rsp_start`` in every cycle from ``abort_req``
                          to the one before ``abort_done``, a release with nothing
                          held, ``engine_busy``, reset in mid-traffic
``tb_transcript``         replays ``tests/cases/bufs/transcript_ops.txt`` with random
                          gaps and back-pressure and logs the link, and
                          ``check_transcript.py`` compares every message byte for byte
                          with a Python model: HASH_TAIL of tails at every start
                          offset and of every length modulo 8 (the check fails unless
                          all 64 pairs are sent whole), empty tails, tails that end
                          on the log's last byte, HASH_SESSION with the VCA end at
                          every offset and tails of every length, zeros on the link
                          while it is idle, checkpoint and restore, overflow at exactly
                          4,096 bytes and one word more, byte counts outside 1 to 8,
                          forwarded messages and commands given while one is open,
                          digest discard after reset and after a restore (also with
                          the last beat of a message still waiting), stray and
                          misframed digest beats, back-to-back digests, reset in
                          mid-message
``tb_cert``               all 768 words, reads in every cycle, write against read,
                          addresses above 767
``tb_skid``               order and no loss under random stalls, full rate, flush,
                          reset in mid-traffic and in its first cycle
========================  =============================================================

Every testbench also moves all inputs of its unit inside each cycle and
checks that no output follows.

``gen_transcript.py`` in ``tests/cases/bufs`` writes the operation list from
a fixed seed, and ``run.sh`` checks that the committed list matches it. The
tests cover the units alone. Their work with the protocol units is left to
the block's testbench.
