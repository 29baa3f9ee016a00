Himachal-SPDM interface
=======================

This document gives what is seen at the ports and registers of ``spdm_top``
fully enough to verify the block from. Message contents are in the protocol
chapter of the specification, and the ring's timing and resets in its ring
chapter.

Every port is registered inside the block, and no path runs from an input
port to an output port. Every ready but ``key_ready`` is driven from a
register through a skid buffer. Since release 2.1 ``key_ready`` is the key
slice's ready register ANDed with the inverted output of the debug-state
register, on a gate beside the pin. No port accepts a transfer while the
logic behind it is in reset. A transfer on a valid/ready link happens in a
cycle where both are high, and a source keeps valid and its data unchanged
until then.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     -
     - register-ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan chains 0 to 7; chain 7 holds the ``ring_clk`` flops
   * - ``doe_req_valid``, ``doe_req_ready``, ``doe_req_data[31:0]``, ``doe_req_last``
     - in, out, in, in
     - ``clk``
     - DOE request words; ``last`` marks the final word of a data object
   * - ``doe_rsp_valid``, ``doe_rsp_ready``, ``doe_rsp_data[31:0]``, ``doe_rsp_last``
     - out, in, out, out
     - ``clk``
     - DOE response words
   * - ``doe_abort``
     - in
     - ``clk``
     - one-cycle pulse from the DOE capability's abort bit
   * - ``doe_busy``
     - out
     - ``clk``
     - the mailbox cannot take a new data object
   * - ``doe_error``
     - out
     - ``clk``
     - the last request object was discarded at the DOE level
   * - ``sha_msg_valid``, ``sha_msg_ready``, ``sha_msg_data[63:0]``
     - out, in, out
     - ``clk``
     - message beats to the chip's SHA-384 engine, octets big-endian
   * - ``sha_msg_first``, ``sha_msg_last``, ``sha_msg_bytes[2:0]``, ``sha_msg_kind[1:0]``
     - out
     - ``clk``
     - first beat of a message, last beat, valid bytes of the last beat
       (0 means eight), message kind
   * - ``sha_dig_valid``, ``sha_dig_ready``, ``sha_dig_data[63:0]``, ``sha_dig_last``
     - in, out, in, in
     - ``clk``
     - six 64-bit beats of a 384-bit result, first beat most significant
   * - ``key_valid``, ``key_ready``, ``key_data[63:0]``, ``key_first``, ``key_last``
     - in, out, in, in, in
     - ``clk``
     - private key from the key vault, six beats, first beat most significant;
       ``key_ready`` is held low in the debug state
   * - ``rng_valid``, ``rng_ready``, ``rng_data[63:0]``
     - in, out, in
     - ``clk``
     - DRBG output; six beats make a 384-bit value, first beat most significant
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ``ring_clk``
     - register-ring flits in
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ``ring_clk``
     - register-ring flits out

Byte order
~~~~~~~~~~

On the DOE ports the first byte of each 32-bit word is in bits 7:0, as in
the PCIe DOE mailbox registers. A GET_VERSION request (bytes 10 84 00 00)
therefore arrives as the word 0x00008410. On the 64-bit links the first byte
is in bits 63:56. Inside the block, byte strings are held as 64-bit words in
the same order as on the 64-bit links.

Link framing after reset
~~~~~~~~~~~~~~~~~~~~~~~~

A value on the key-vault link starts with ``key_first``. After a core reset
the block drops key beats until it sees ``key_first``, so a value never
starts in mid-frame, and the first value after power-on is taken. A key
frame that a core reset meets is lost whole. The words it has already
written into the key register are erased with the rest of the register, the
beats in the key slice are dropped, and the vault must send the whole frame
again after the reset. ``key_ready`` is low while the synchronized reset is
low and high again in its first cycle after, since the slice is empty then.
Beats are taken during the CLEAR that follows the reset, so a new key can
be complete before STATUS stops reading busy.

DEBUG_ENTER shuts the key-vault link until the next core reset.
``key_ready`` is held low in the debug state and no beat of the vault is
taken there, so a frame in progress is dropped and no later frame is loaded.
The first DEBUG_ENTER after a core reset leaves the link open during its
CLEAR, up to and including its last cycle. A beat transferred in that last
cycle is dropped, and a frame completed during the CLEAR is erased with the
key register. DEBUG_ENTER is also taken in the debug state, and a repeat
finds the link already shut. Its CLEAR and its key clear erase S4 and the
key register, so a test key must be written into FIELD words 24 to 29 and
TEST_KEY set again after it. A ring reset alone does not reach the key link,
the key register or the key status.

After a core reset the block drops digest beats until it has sent a complete
message (``sha_msg_last`` accepted). A message beat with ``sha_msg_first``
also cancels any partly collected digest. The DRBG link has no framing and
nothing is dropped after a reset, since every beat is independent. Beats
that the block has taken stay consumed: an abort drops the (at most two)
beats it holds but has not used, and never reuses them.

Register ring
-------------

Frames
~~~~~~

The ring carries 16-bit flits. A request frame is a header flit and, for a
write, four data flits, most significant first, on consecutive
``ring_clk`` cycles with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - operation: 01 read, 10 write (00 and 11 are not requests)
   * - 13:12
     - node; this block answers node 0
   * - 11:0
     - register address

Frames for another node, and flits that are not part of a request frame,
pass to ``ring_out`` unchanged after a fixed delay. A frame for node 0 is
consumed and answered on ``ring_out`` by a response frame: a header
``{2'b11, 2'b00, status[11:0]}`` and, for a read, four data flits.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 0
     - done
   * - 1
     - refused: the access was not allowed and changed nothing (the done
       bit is set too, so a refused access answers 0x003)
   * - 2
     - abandoned: the core was in reset, or went into reset, during the transfer
   * - 3
     - busy: a transfer was still outstanding and this request was dropped

Registers
~~~~~~~~~

Registers are 64 bits wide and addressed by word. Reads of write-only
registers return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - read
     - 0x5350_444D_0001_0000
   * - 0x001
     - STATUS
     - read
     - bit 0 busy, 1 debug, 2 cert_locked, 3 chain_hash_valid, 4 key_valid,
       5 key_range_error, 6 test_key_valid, 7 pm_status valid, 15:8 the last
       program's status flags
   * - 0x002
     - CONTROL
     - write
     - bit 0 LOCK: lock the certificate store, check its layout and start
       the hashes of the chain and the measurement blocks.
       Bit 1 DEBUG_ENTER: only from idle; clears the field memory, the
       key register and the field-memory write register, and shuts the
       key-vault link until the next ``rst_n``.
       Bit 2 TEST_KEY (debug only): the key register takes the test key
       written into the private-key slot over the ring
   * - 0x003
     - CHAIN_BYTES
     - read/write until LOCK
     - length in bytes of the certificate chain, stored from word 0
   * - 0x004
     - MEAS_WORD
     - read/write until LOCK
     - first word of the measurement blocks
   * - 0x005
     - MEAS_BYTES
     - read/write until LOCK
     - length of the measurement blocks in bytes
   * - 0x006
     - MEAS_COUNT
     - read/write until LOCK
     - number of measurement blocks
   * - 0x008
     - START_STEP
     - read/write, debug only
     - bits 8:0: step at which every ladder and exponentiation loop starts;
       higher bits are ignored and read 0
   * - 0x009
     - SEQ_START
     - write, debug only
     - bits 3:0 program number; starts that program when the engine is idle
   * - 0x00A
     - CYCLES
     - read
     - core cycles of the last program, from its start to its end. The
       CLEAR after a core reset counts as a program, so once it ends CYCLES
       reads its length (282 at two elements) and STATUS bit 7 reads 1 with
       status 0
   * - 0x040 to 0x07F
     - FIELD
     - read/write, debug only
     - field-memory words 0 to 63
   * - 0x400 to 0x6FF
     - CERT
     - write until LOCK
     - certificate-store words 0 to 767

A core reset sets CHAIN_BYTES, MEAS_WORD, MEAS_BYTES, MEAS_COUNT and
START_STEP to 0. The certificate store keeps its words.

An access that is not allowed (a write after LOCK, a read of the CERT
window, a debug register outside the debug state, an unmapped address) is
refused. Nothing changes, a read
returns 0, and the response has its refused bit set.

STATUS bits 4 to 6 give the key status. While the core is in reset the
ring answers accesses abandoned, so STATUS cannot be read. From the
first cycle after a core reset the three bits read 0 until a vault frame
completes, and bit 0 (busy) reads 1 during the CLEAR that follows the
reset. After DEBUG_ENTER bit 1 reads 1 and bits 4 to 6 read 0 until
TEST_KEY. A test key enters the
key register from the field memory, not over the key-vault link, so it
loads in the debug state as in releases 1.0 to 2.0 and sets bit 6 when it
is in range or bit 5 when it is not. A ring reset alone changes none of
these bits.

Erasure
-------

The private key d, a nonce k, its inverse, the ephemeral key k_e and the
shared secret pass through the field memory and the registers listed below.
Since release 1.1, every way in which a request can end leaves each of them
at zero, with the exceptions that the table gives. r and s are public and
stay in field-memory slots S0 and S1 after a signed response. The key
register is written in place, one word a beat. Each word of d stays in it
until a later frame writes the same word or, since release 2.1, a core reset
or DEBUG_ENTER comes. Only the key status falls as soon as a new frame
starts. The control and microprogram chapters of the specification give the
mechanism and its cycle counts.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - a request ends with, or the block meets
     - what is erased, and when
   * - a signed response (MEASUREMENTS, KEY_EXCHANGE_RSP)
     - Before ``doe_busy`` falls. SIGN has cleared S2 to S9 and run WIPE, so
       the datapath's registers hold zero or WIPE's fixed values. Only r and
       s remain, in S0 and S1.
       For KEY_EXCHANGE the control ran CLEAR after reading the shared
       secret, before the SIGN, and the assembler's and the transcript
       store's word registers returned to zero after the DHE message.
   * - any other response, ERROR included
     - Nothing to erase: no program that handles a secret has run, or the
       rows above and below apply to it.
   * - an abort of a request that has started
     - Before ``doe_busy`` falls. A running program finishes, then CLEAR
       runs (every word of the field memory, then WIPE), so S0 and S1 are
       cleared as well. This also holds between programs, for example with
       d and k loaded before SIGN or k_e in S5 between KEYGEN and ECDH.
   * - a core reset (``rst_n``), during a program or not
     - The program is cut short. The key register and the control's
       field-memory write register ``fm_wdata`` are written with zero in
       every cycle of the synchronized reset, so they hold zero from the
       third ``clk`` edge after ``rst_n`` falls at the port. The key slice
       drops its beats at that edge and holds zero from the next. The
       specification's minimum core reset, nine cycles at the port and
       eight at the logic, covers these two edges with six cycles to
       spare. A field-memory write that the control requested before the
       reset reached it (``fm_req`` high) can still be taken by the
       datapath in the first cycle of the synchronized reset, with its
       word, as before release 4.1. From the next cycle ``fm_req`` is low
       and ``fm_wdata`` zero, so the datapath sees no request and the field
       memory no write, and the CLEAR after the reset erases the word that
       was written. Other registers without a reset keep their words while
       ``rst_n`` is low. In the first cycle with ``rst_n`` high the
       control starts CLEAR, and it is idle again 285 cycles after ``rst_n``
       rises at two elements. At one and three elements a multiplication
       takes 310 and 121 cycles, and each figure that holds one
       multiplication moves by the difference: MODMUL 313 and 124, CLEAR 426
       and 237, the CLEAR after a core reset 429 and 240, an abort with a
       request and no program c+434 and c+245. Until
       then STATUS bit 0 (busy) reads 1 and ring jobs are refused. A DOE
       request can be received into the buffer in that time, but it starts
       only after CLEAR, and ``doe_busy`` then stays high until its response
       has been sent.
   * - DEBUG_ENTER (from idle only, so no request is in hand)
     - CLEAR runs over the field memory and the datapath. In the cycle in
       which it ends and the debug state is set, the key register and
       ``fm_wdata`` are written with zero and the key slice drops its
       beats, so both registers hold zero from the next cycle and the slice
       from the one after. No field-memory access is in progress in that
       cycle, so the datapath and the field memory see nothing of it. The
       link stays shut until the next core reset. A FIELD write of the
       debug state, like the first request after a core reset, loads
       ``fm_wdata`` as before and writes its word. (A TEST_KEY job only
       reads S4, and FIELD jobs are refused until the debug state.)
   * - a ring reset (``ring_rst_n``) alone
     - Nothing in the core. The key register, the key status and the key
       link stay as they were.

The registers that a secret can reach were found by tracing the RTL
(``scripts/secret_registers.py``): data is followed from ``key_data``,
``rng_data`` and the field memory's read ports through moves, the data
inputs of multiplexers, arithmetic and bitwise logic, register inputs and
the field memory itself. It is not followed through one-bit decisions
(comparisons, reductions) or the selects and enables they drive. It
follows the assembler's path to the SHA link, which carries the shared
secret as the DHE message, but not its transcript appends, its response
words to the mailbox, the transcript log, the mailbox or the register
ring. Those carry only r, s, the public key and the messages, which are
public, and the ring reads the field memory only in the debug state.

.. include:: secret_registers.rst

What the erasure does not cover:

- The key register holds each word of a vault key from the beat that
  writes it until a later beat writes the same word, a core reset or
  DEBUG_ENTER. A frame that breaks off leaves the old key's words that it
  did not reach, and the first words of a frame are in the register before
  the frame ends, both while the key status reads none. The key slice can
  hold up to two beats of a frame that the vault offers while a request is
  in progress. The scan chains reach both, so the parent must keep scan
  access from a block that has taken a key beat since the last core reset
  or DEBUG_ENTER. The key is erased by the clock, so a core reset clears it
  only with ``clk`` running and ``scan_en`` low.
- While ``rst_n`` is low, and until the CLEAR after it ends, the field
  memory and the datapath keep what the program that the reset cut short
  left in them, d among them when the reset cut a signing request short.
  Scan shift must not start in that window.
- The control's feed register ``feed_data`` and the assembler's
  ``pass_data`` have no reset. A KEY_EXCHANGE passes the six words of the
  shared secret through both on their way to the SHA link as the DHE
  message, and each word waits there for the next unit. A core reset in
  those cycles leaves the word in the register after the CLEAR, until a
  later request's feed or pass replaces it and returns the register to
  zero. Scan must therefore stay locked after a core reset that met a
  KEY_EXCHANGE, until a later KEY_EXCHANGE has ended. This was found by reading the RTL in the review of release 4.1
  (design review, "Review of the fm_wdata erasure"), and no test covers it.
- ``fm_wdata`` is erased by the clock, like the key register, so a core
  reset clears it only with ``clk`` running and ``scan_en`` low.
- The DRBG slice takes up to two beats ahead of the next draw. They are not
  a secret of any request that has ended, but they become words of the next
  nonce or random field.
- A scan shift during a request reads whatever the request is using at
  that moment.

Release 2.1 closes finding E2 of the design review (section "Review of
the erasure change") and the key register's part of E3. In releases 1.0 to
2.0 the key register had no reset and DEBUG_ENTER only marked the key as
not loaded, so d stayed in the register through ``rst_n`` and in the debug
state until a test key overwrote it. The key link also stayed open in the
debug state until the key slice had filled with two beats of the vault's
frame. The field memory and the datapath during a core reset, the other
part of E3, are unchanged and stay in the list above.

Release 4.1 adds ``fm_wdata`` to what a core reset and DEBUG_ENTER's key
clear erase. In releases 1.0 to 4.0 it had no reset, so a core reset in the
two cycles in which it held a word of d or of a drawn scalar (a nonce or an
ephemeral key) on its way into the field memory left that word in it after
the CLEAR, within reach of the scan chains, until the control's next
field-memory access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ring access to FIELD while a program runs
     - Refused. FIELD is only open in the debug state, and there only while
       no program runs.
   * - ring write to CERT or to a layout register after LOCK
     - Refused, and the store is unchanged.
   * - LOCK while a DOE request is in progress
     - Taken. The hashes of the chain and of the measurement blocks start
       after the request ends. Until both digests are stored
       (``chain_hash_valid``), GET_DIGESTS, GET_CERTIFICATE, GET_MEASUREMENTS
       and KEY_EXCHANGE are answered with ERROR. A request handed over after
       the LOCK waits until both digests are stored and is then served.
   * - DEBUG_ENTER while a request is in progress or a program runs
     - Refused.
   * - a ring job, or the last beat of a key frame, within a few cycles of
       a request's last DWORD
     - The order is free. A job taken before the request starts runs to its
       end and the request waits for it, and one that finds the request
       started is answered as the rows above say. A key frame completed
       before the request starts is the key that it uses.
   * - SEQ_START while the engine is busy
     - Refused.
   * - a ring job (FIELD, SEQ_START, DEBUG_ENTER, TEST_KEY) in the erasure
       after a core reset
     - Refused, as while the engine is busy.
   * - a DOE request during the erasure after a core reset
     - Held in the receive buffer and started once CLEAR has ended.
   * - ``doe_abort`` or ``rst_n`` during CLEAR
     - An abort waits for CLEAR to end, like any running program. A core
       reset cuts CLEAR short, and CLEAR starts again from its first word
       after the reset.
   * - ``doe_abort`` during the CLEAR after a core reset, with no request in
       hand
     - Answered at once (``doe_busy`` low from c+3). CLEAR goes on.
   * - ``doe_abort`` while an abort is in progress
     - Merged into it: one ``abort_done``, at the end of the first abort.
   * - ``doe_abort`` while a request is being received
     - The partial request is dropped.
   * - ``doe_abort`` while a response is in flight or a program runs
     - Every unsent response word is dropped, the running program finishes
       and then every secret is erased. What accepting the request did stays done (an
       emptied measurement log, a restarted connection), and the aborted
       request leaves no messages in the transcript. ``doe_busy`` stays high and ``doe_req_ready`` low until
       this is done. The next response word on ``doe_rsp`` begins a new
       data object.
   * - a new DOE request while the engine is busy
     - It is not taken: ``doe_req_ready`` stays low until the response has
       left and the receive buffer is free.
   * - back-pressure on ``doe_rsp``, ``sha_msg``
     - The block waits as long as needed; the cycle counts of the programs
       do not change, only the response's completion time.
   * - no ``sha_dig``, ``key`` or ``rng`` beats offered
     - The block waits as long as needed with ``doe_busy`` high.
   * - a ring transfer when either side is reset
     - The other side drops to idle, abandons the transfer and reports it
       in the abandoned bit. A ring write may or may not have taken effect
       in the core. A read still returns its four data flits, all zero, so
       that a response's length depends only on its request.
