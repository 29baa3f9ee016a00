Himachal-SPDM interface
=======================

This document gives what is seen at the ports and registers of ``spdm_top``
fully enough to verify the block from. Message contents are in the protocol
chapter of the specification, and the ring's timing and resets in its ring
chapter.

Every port is registered inside the block, and every ready is driven from a
register through a skid buffer, so no path runs from an input port to an
output port. No port accepts a transfer while the logic behind it is in
reset. A transfer on a valid/ready link happens in a cycle where both are
high, and a source keeps valid and its data unchanged until then.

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
     - private key from the key vault, six beats, first beat most significant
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
starts in mid-frame, and the first value after power-on is taken. After a
core reset the block drops digest beats until it has sent a complete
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
       Bit 1 DEBUG_ENTER: only from idle; clears the field memory and blocks
       key-vault intake until the next ``rst_n``. Bit 2 TEST_KEY (debug only):
       the private-key slot holds a test key written over the ring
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
     - step at which every ladder and exponentiation loop starts
   * - 0x009
     - SEQ_START
     - write, debug only
     - bits 3:0 program number; starts that program when the engine is idle
   * - 0x00A
     - CYCLES
     - read
     - core cycles of the last program, from its start to its end
   * - 0x040 to 0x07F
     - FIELD
     - read/write, debug only
     - field-memory words 0 to 63
   * - 0x400 to 0x6FF
     - CERT
     - write until LOCK
     - certificate-store words 0 to 767

An access that is not allowed (a write after LOCK, a read of the CERT
window, a debug register outside the debug state, an unmapped address) is
refused. Nothing changes, a read
returns 0, and the response has its refused bit set.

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
       and KEY_EXCHANGE are answered with ERROR.
   * - DEBUG_ENTER while a request is in progress or a program runs
     - Refused.
   * - SEQ_START while the engine is busy
     - Refused.
   * - ``doe_abort`` while a request is being received
     - The partial request is dropped.
   * - ``doe_abort`` while a response is in flight or a program runs
     - Every unsent response word is dropped, the program stops and its
       secrets are erased. What accepting the request did stays done (an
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
