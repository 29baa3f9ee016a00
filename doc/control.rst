Responder control and response assembly
=======================================

Two units answer the requests. The responder control (``u_ctrl``,
``spdm_ctrl``) decides what happens: it takes each request from the
mailbox, runs its checks, sequences the transcript commands and the
microprograms, moves scalars, keys and digests into the field memory, and
owns the key-vault and DRBG links and the core registers. The response
assembler (``u_asm``, ``spdm_rsp_asm``) moves bytes: it decodes the request
in the receive buffer, builds each response from templates and sources,
and streams it to the mailbox, to the transcript and to the SHA pass
stream. The message layouts, the answer to every request in every state,
the transcript contents and the DRBG order are those of the protocol
chapter. This chapter gives how the two units implement them and what they
add.

Sequencer
---------

The control is a small sequencer that steps through a hand-written table
of about a hundred actions. Each request and the store lock have their own
run of actions, and the signing steps are a subroutine shared by
MEASUREMENTS and KEY_EXCHANGE_RSP. An action does one thing and waits for
it to finish.

=================  ==========================================================
action             what it does
=================  ==========================================================
assembler command  hands one command to ``u_asm``, and can wait until the
                   assembler is idle with every transcript and pass beat
                   taken
transcript         waits until the assembler is idle, then issues one
                   transcript command
program            starts a microprogram and waits for ``pm_done``
feed               hands DRBG beats or field-memory words to the assembler
load               writes the requester's point, the key or the digest into
                   field-memory slots
draw               writes six DRBG beats into slot S5 and draws again while
                   the value is outside [1, n-2]
digest             waits for ``dig_valid``, or acknowledges it
jump, call         branches on a flag, or enters the signing subroutine
dispatch           settles the checks and jumps to the request's run or to
                   ERROR
end                waits for the response to leave, commits the connection
                   state and releases the request
release, finish    as end, but the table goes on after the release, for a
                   transcript command that an abort must no longer undo,
                   and finish then returns to idle
=================  ==========================================================

A request runs in four phases. The assembler first decodes it. Then the
control does what accepting the request does. A GET_VERSION clears the
transcript and restarts the connection. In NEGOTIATED, every request other
than GET_MEASUREMENTS empties the measurement log with CLEAR_TAIL, whatever
its answer will be. Before NEGOTIATED there is no log, and the tail still
holds the VCA messages received so far, so nothing is cleared. Every request
then takes a transcript checkpoint. The dispatch step evaluates all checks
of the protocol chapter in their order and picks either the request's run
or the ERROR run, so that no response word exists before the answer is
known. The last phase builds and sends the response. The new connection
state is committed only when the mailbox reports ``rsp_done``, and the
request is released in the same cycle.

The room check of GET_MEASUREMENTS counts the log from the end of VCA. The
control knows the VCA length from the NEGOTIATE_ALGORITHMS length (88 bytes
plus that length), takes it from ``tr_fill``, and adds ``dec_kept_bytes``,
the new request and its response up to OpaqueData. A sum above 3,784 bytes
gives ERROR Unspecified. KEY_EXCHANGE has no room check, since its pair
always fits in an empty tail.

The requester's point of a KEY_EXCHANGE is checked after the dispatch,
because it needs the datapath. Its coordinates are loaded into S9 (x) and
S4 (y), POINT_CHECK runs, and a clear VALID flag turns the answer into
ERROR InvalidRequest. This still happens before the response starts.

Two checks depend on the certificate store. The block index of
GET_MEASUREMENTS and the Offset of GET_CERTIFICATE are only checked when
the store is locked, hashed and valid, since the store checks before them
answer every other case with ERROR.

Responses
---------

The assembler builds every response as a sequence of segments. A segment
takes bytes from one source and delivers them to any set of sinks: the
response words (through a byte packer), the transcript appends, the SHA
pass stream and the control itself. The control names the segments in
order, so the table of the sequencer is also the layout of each response.

==========================  ==========================================  ============
response                    segments, in order                          kept
==========================  ==========================================  ============
ERROR                       template (4 bytes)                          no
VERSION                     request, template (8)                       yes
CAPABILITIES                request, template (12)                      yes
ALGORITHMS                  request, template (52), then VCA_END        yes
DIGESTS                     header (4), chain hash (48)                 no
CERTIFICATE                 header (8), chain bytes from Offset         no
MEASUREMENTS                request, header (8), record, Nonce (4       up to
                            DRBG beats), OpaqueDataLength (2),          OpaqueData
                            Signature (r, s) when signed
KEY_EXCHANGE_RSP            request, header (8), RandomData (4 DRBG     through the
                            beats), public key (S0, S1), summary hash   Signature
                            when asked, OpaqueDataLength, Signature,
                            ResponderVerifyData (digest)
==========================  ==========================================  ============

"Kept" is what goes to the transcript. A request is appended only once its
checks have passed, so an ERROR leaves the transcript unchanged except
where the protocol chapter says otherwise. Field-memory slots are read from
their most significant word down, which gives the big-endian octet string
directly.

The response length is known from the template and the decoded request
before the first segment, so ``rsp_start`` with ``rsp_bytes`` goes to the
mailbox as soon as ``rsp_idle`` allows. The first fields then leave while
the microprograms still run. The packer keeps up to seven bytes between
segments and flushes the last partial word when the announced length has
been delivered.

A segment moves one source word per pass of four cycles (read, take, shift
into place, deliver). A 1,024-byte CERTIFICATE portion therefore needs
about 520 cycles, against at least 260 for the mailbox to send it, so the
assembler is the slower side for long portions. The point multiplications
dominate every signed response by far.

KEY_EXCHANGE_RSP
~~~~~~~~~~~~~~~~

The exchange runs these steps once its checks and the point check have
passed. The tail is already empty, because accepting the request has
emptied the measurement log.

#. Request appended, response started, header sent.
#. RandomData from four DRBG beats.
#. k_e drawn into S5, KEYGEN, public key read from S0 and S1.
#. Summary hash when asked, OpaqueDataLength.
#. ECDH, the secret read from S0 and sent as a 48-byte DHE pass message,
   then CLEAR.
#. HASH_SESSION with kind HASH. The digest goes to S9, the key to S4, a
   nonce is drawn into S5 and SIGN runs, again with a new nonce while
   R_ZERO or S_ZERO is set.
#. Signature read from S0 and S1, appended and sent.
#. HASH_SESSION with kind VERIFY, the returned beats sent as
   ResponderVerifyData.
#. Release, then CLEAR_TAIL, which frees the pair.

A signed MEASUREMENTS uses the same signing subroutine after HASH_TAIL. Its
CLEAR_TAIL, and the one after an ERROR for room, also follow the release.
An abort that comes while such a response is still leaving therefore
restores the log as it was before the request. Each microprogram
erases its own secrets, and the control runs CLEAR after reading the DHE
secret, so at the end of any request only r and s can remain in S0 and S1.

Store lock
----------

LOCK starts a job that runs as soon as no request is in progress. The
assembler first checks the layout from the four layout registers.

* CHAIN_BYTES is from 53 to 6,144.
* MEAS_BYTES is at most 1,016, MEAS_COUNT at most 254, and MEAS_BYTES is 0
  exactly when MEAS_COUNT is 0.
* With blocks, the measurement blocks start at or after word ceil(C / 8),
  where C is CHAIN_BYTES, and end within the 768 words.
* Walking MEAS_COUNT blocks by their MeasurementSize stays inside
  MEAS_BYTES, meets indices that strictly ascend, from at least 1 to at most
  0xFE, and ends exactly at MEAS_BYTES.

A valid layout is hashed. The chain goes out as a HASH pass message, and
its digest is stored in the transcript with LATCH_CHAIN_HASH. The
measurement blocks follow as a second HASH message, and their digest is
held in the assembler as the measurement summary hash (48 zero bytes when
there are no blocks). An invalid layout sends nothing and makes the store's
requests answer ERROR Unspecified until ``rst_n``.

Key and nonce intake
--------------------

Both links enter through a two-entry register slice, so their ready comes
from a register.

Key-vault beats are written straight into the 384-bit key register as they
arrive, and each beat is compared with the same word of n, most
significant first. The comparison takes one step per beat whatever the
value, so the verdict ``key in [1, n-1]`` is ready one cycle after the
sixth beat. Beats are dropped after reset until ``key_first``, a
``key_first`` restarts the frame, and a wrong ``key_last`` ends it with the
key marked invalid. Because the register is written in place, a new frame
replaces the old key one word a beat. The status falls to none as soon as
the frame starts and the key counts as not loaded until it completes, but
the words that the frame has not yet reached still hold the old key. A
frame that breaks off leaves them there until a complete frame, a core
reset or DEBUG_ENTER. The verdict comes one cycle after the last beat, so a
``key_first`` taken in that cycle wins over it and the status stays none.
Key beats are not taken from the slice while a request is in progress, so
the slice fills and ``key_ready`` falls.

A core reset and DEBUG_ENTER erase the key. The register is written with
zero in every cycle of the synchronized reset and in the cycle of
``key_clear``, the last cycle of DEBUG_ENTER's CLEAR, in which ``debug`` is
set. Both also end the frame and set the status to none. ``key_clear``
flushes the slice, whose valid flags drop at once, and its data entries hold
zero one cycle later. A flushed beat never moves on, so what clears the data
is the slice's rule for it: an entry is written with zero whenever the slice
advances with no beat to take, and an empty slice advances in every cycle.
With the link shut no beat is taken, so the cycle after the flush writes
zero into both entries. The reset empties the slice in the same two cycles,
since the slice takes no beat while in reset. In the debug state the link is
shut: ``key_valid`` is masked in front of the slice and ``key_ready`` is
held low, so no vault beat enters until the next core reset. TEST_KEY writes
the register from the field memory and does not use the link, so a test key
loads as before. In releases 1.0 to 2.0 the register had no reset,
DEBUG_ENTER only set the status to none, and the slice filled with two beats
in the debug state.

DRBG beats are used in link order. Four beats make a 32-byte field, which
goes straight into the response. Six beats make a scalar, which is written
into S5 word by word while a second comparator checks it against n-1. A
value outside [1, n-2] is drawn again, with no beat skipped or reused.

Abort
-----

``abort_req`` with no request in hand is answered with ``abort_done`` in
the next cycle. A request that the mailbox has handed over (``req_valid``)
counts as accepted even if the control has not started it yet, for example
because a lock job runs. The mailbox drops ``req_valid`` at the abort but
keeps the receive buffer and ``req_bytes`` until ``abort_done``, so the
control still starts the request and aborts it after its accept phase.

Inside a request the control stops at the next action, with two
exceptions. The accept phase, from the decode to the checkpoint, always
runs to its end, so that what accepting the request does is never half
done. A DHE pass message is always finished, because the transcript
forwards no other message until it has seen the last beat of a started one.
The control then

#. stops the assembler, which drops its response words but lets a
   transcript or pass beat already offered be taken,
#. waits for a running program and a field-memory access to end,
#. acknowledges a digest still owed by the SHA engine,
#. runs CLEAR,
#. issues RESTORE, back to the request's checkpoint,
#. pulses ``abort_done``.

The connection state is only committed at ``rsp_done``, so an aborted
request leaves it as it was. What the accept phase did comes before the
checkpoint and stays. A GET_VERSION has restarted the connection, and any
other request but GET_MEASUREMENTS has emptied the measurement log. DRBG
beats taken before the abort stay consumed. The mailbox drops the request
itself, so the control does not release it.

Every ``abort_req`` also empties the two-entry DRBG slice, whether a request
is in hand or not. The slice takes beats ahead of the draw, so without this
a beat taken on the link for the aborted request would come back in the
next Nonce or scalar. After an abort a response therefore draws only beats
taken on the link after the cycle of ``abort_req``.

Abort time
~~~~~~~~~~

An abort ends when ``doe_busy`` falls, and most of it is CLEAR, which takes
282 cycles (100 for the words and 182 for WIPE). The point-multiply datapath has no abort input, so a program
that is running always runs to its end, and the control starts CLEAR only
after its ``pm_done``. With ``doe_abort`` high in cycle c, ``doe_busy`` is
low again from the cycle in the table.

============================================  =============================================
the abort finds                               ``doe_busy`` low from
============================================  =============================================
no request in hand                            c+3
a request and no running program              c+290 or c+291
a request still in its accept phase           up to 15 cycles later than c+290
a running POINT_CHECK, KEYGEN, ECDH or CLEAR  288 cycles after that program's ``pm_done``
a running SIGN                                289 cycles after its ``pm_done``, because the
                                              digest it signs is acknowledged first
a request handed over during the CLEAR        up to 282 cycles later than the rows above,
after a core reset                            since the request starts only after that CLEAR
============================================  =============================================

The longest abort is one that meets a SIGN started in cycle c+1, the last
cycle in which the control still starts a program. SIGN takes 1,242,380
cycles with two processing elements (microprogram chapter, "Cycle counts"),
so that abort ends at c+1,242,670, about 1.24 ms at 1 GHz. With another
element count the figure follows SIGN's cycle count.

The figures above hold at two elements. At one and three elements a
multiplication takes 310 and 121 cycles, and each figure that holds one
multiplication moves by the difference: MODMUL 313 and 124, CLEAR 426 and
237, the CLEAR after a core reset 429 and 240, an abort with a request and
no program c+434 and c+245.

A request that the mailbox has handed over but the control has not yet
started also waits for what delays its start, a lock job or, in the debug
state, a program started over the ring. Three more waits depend on the SHA
engine and have no bound in the block. A transcript or pass beat already
offered must be taken, a DHE message once started is sent whole, and a
digest that the engine still owes (from HASH_TAIL or HASH_SESSION up to its
use) is awaited and acknowledged. Each adds the engine's own latency to the
figures above.


Erasure
-------

Since release 1.1 no register keeps a word of d, k, k⁻¹, k_e or the shared
secret once a request has ended. The interface document lists the
registers that such a word can reach and what each holds after every way
in which a request can end. This section gives the mechanism.

The datapath's registers are erased by running zeros through them. CLEAR,
POINT_CHECK and SIGN end with the microprogram WIPE, a multiplication and
an addition of the constant ZERO, which leaves every operand, pipeline and
accumulator register of both units at zero or at a fixed value of the
datapath (microprogram chapter, "Programs"). The control reaches those
registers only through programs, so it erases them by running one of these
programs last, which it already did at the end of every request and every
abort.

The control's own copies are cleared where they are written.

- ``fm_wdata`` returns to zero when the datapath acknowledges the write, so
  a key, nonce or digest word stays in it for two cycles. From release 4.1
  a core reset and ``key_clear`` also write zero into it, like the key
  register, whatever cycle of a write they meet.
- ``fm_rdata`` in the datapath holds a read word only in the cycle of its
  acknowledge.
- ``feed_data`` returns to zero when the assembler takes it, or when an
  abort drops it.
- The assembler's ``raw`` and ``piece`` return to zero at the end of every
  segment and at an abort, and ``pass_data`` when the transcript store
  takes it. The transcript store's message slice to the SHA link clears
  its entries once their beat has moved on. Without this the last eight
  bytes of the shared secret stayed in ``pass_data`` after every
  KEY_EXCHANGE, since no pass message follows the DHE message.
- The key and DRBG slices clear an entry once its beat has moved on, so a
  beat leaves the slice when it is used. Beats taken ahead of their use stay
  until then (interface document, "Erasure").
- Since release 2.1 the key register and the key slice are cleared by a
  core reset and by DEBUG_ENTER ("Key and nonce intake" above). The key
  register is not written by any program, so like the control's other
  copies it is cleared at its input.
- A core reset can cut a program short. The control therefore starts CLEAR
  in the first cycle after ``rst_n`` and becomes idle only at its
  ``pm_done``, 285 cycles after ``rst_n`` rises. In that time it takes no request and no
  ring job, and STATUS bit 0 reads 1.

Clearing every listed register at its data input would have touched about
4,200 flip-flops, most of them in the multiplier's pipeline, for a change
that had to go into a routed layout. Running zeros through the existing
datapath costs only the three ROM words of WIPE and three changed ROM words.
Only the copies in the control, the assembler and the transcript store's
slice, about 790 flip-flops, got a clear at their inputs, because no
program passes through them.

The erasure adds cycles to every request that runs a program. A signed
MEASUREMENTS takes 180 cycles more (SIGN's WIPE), a KEY_EXCHANGE 547 more
(the WIPEs of POINT_CHECK and SIGN, 185 and 180, and the 182 that WIPE adds
to the CLEAR after ECDH), and an abort 182 more. Scalar multiplication is unchanged: KEYGEN and ECDH take
exactly the cycles they took before, and SIGN adds WIPE after its ladder
and inversion. Every program still takes the same count for every scalar,
key and point, as the unit test of the point-multiply datapath measured
(microprogram chapter, "Cycle counts"). A KEY_EXCHANGE's programs take
3,567,539 cycles in all, 3.57 ms at 1 GHz, against the 5 ms allowed.

Registers
---------

The ring node hands each access to the control with ``reg_req`` and holds
address and data until ``reg_ack``. A plain register answers three cycles
after ``reg_req``. FIELD, SEQ_START, DEBUG_ENTER and TEST_KEY run as jobs of
the sequencer. FIELD, DEBUG_ENTER and TEST_KEY answer when the job ends.
SEQ_START answers once its program has started, and STATUS bit 0 reads 1
until the program ends.

=========  ===============  ===================================================
address    register         rules in addition to the interface document
=========  ===============  ===================================================
0x000      ID               a write is refused
0x001      STATUS           a write is refused
0x002      CONTROL          LOCK when locked, DEBUG_ENTER when not idle,
                            TEST_KEY outside the debug state or when not idle,
                            and DEBUG_ENTER with TEST_KEY are refused. A write
                            with LOCK and DEBUG_ENTER does both, DEBUG_ENTER's
                            CLEAR first and then the lock job
0x003-006  layout           bits 15:0 are kept, a write after LOCK is refused
0x008      START_STEP       refused outside the debug state, a write also when
                            not idle
0x009      SEQ_START        refused outside the debug state, a write also when
                            not idle
0x00A      CYCLES           a write is refused
0x040-07F  FIELD            refused outside the debug state or when not idle
0x400-6FF  CERT             a read, and a write after LOCK, are refused
=========  ===============  ===================================================

"Idle" means no request in progress, no lock job pending and no program
running. Every other address is refused.

=====  ======================================================================
bit    STATUS
=====  ======================================================================
0      busy: a request, a lock job or a program is in progress
1      debug state
2      store locked
3      chain hash valid: both digests of the lock job have been taken
4      vault key loaded and in range
5      key loaded and out of range, or its frame was broken
6      test key loaded and in range
7      the last program has ended, and bits 15:8 hold its ``pm_status``
=====  ======================================================================

The CLEAR after a core reset counts as a program. Once it ends, bit 7 reads
1 with status 0, and CYCLES reads its length (282 at two elements).

Debug state
-----------

DEBUG_ENTER runs CLEAR. In the cycle in which CLEAR ends it sets the debug
state and erases the key register and the key slice, and from the next
cycle the key-vault link is shut until ``rst_n``. The vault key must not be
usable there, because a shortened ladder would otherwise sign with it, and
such signatures can reveal it. It is erased rather than only marked as not
loaded, so that no copy of d stays in the block through the debug state.
In the debug state the ring can read and write FIELD, set START_STEP
(``pm_start_step``) and start any program with SEQ_START, whose
``pm_cycles`` then reads as CYCLES. TEST_KEY reads S4 into the key register
through the same range check as a vault key, so a test key is loaded by
writing it into FIELD words 24 to 29 and then setting TEST_KEY. Requests
run as usual and sign with the test key. DEBUG_ENTER is also taken in the
debug state. It finds the link already shut, and its CLEAR and key clear
erase S4 and the test key, so the test key must be written and TEST_KEY set
again after it.

Interface between the units
---------------------------

================================  ====  ===========================================
signal                            from  meaning
================================  ====  ===========================================
``asm_cmd_valid``, ``_ready``     ctrl  one command, taken when both are high;
                                        ready only while the assembler is idle
``asm_cmd[4:0]``                  ctrl  the command (table below)
``asm_cmd_sink[3:0]``             ctrl  bit 0 response, 1 transcript, 2 pass
                                        stream, 3 control
``asm_cmd_kind[1:0]``             ctrl  ``pass_kind`` of a pass segment
``asm_busy``                      asm   a command runs or a beat waits in a sink
``asm_rsp_active``                asm   from ``rsp_start`` to ``rsp_done``
``asm_abort``                     ctrl  pulse: drop everything
``asm_error[7:0]``                ctrl  ERROR code of the response, 0 if none
``feed_valid``, ``_ready``,       ctrl  words for a feed segment
``feed_data[63:0]``
``word_valid``, ``_ready``,       asm   words of a segment sent to the control
``word_data[63:0]``
``cfg_chain_bytes[15:0]``,        ctrl  the layout registers
``cfg_meas_word[15:0]``,
``cfg_meas_bytes[15:0]``,
``cfg_meas_count[15:0]``
``store_ready``                   ctrl  locked, hashed and valid
``dec_kind[2:0]``                 asm   request kind: 0 GET_VERSION, 1
                                        GET_CAPABILITIES, 2 NEGOTIATE_ALGORITHMS,
                                        3 GET_DIGESTS, 4 GET_CERTIFICATE, 5
                                        GET_MEASUREMENTS, 6 KEY_EXCHANGE, 7 other
``dec_version_ok``                asm   SPDMVersion as required
``dec_early_invalid``             asm   length or parameter fault
``dec_late_invalid``              asm   Offset or block index fault
``dec_signed``, ``dec_summary``   asm   signature asked, summary hash asked
``dec_algorithms_bytes[7:0]``     asm   length of NEGOTIATE_ALGORITHMS
``dec_kept_bytes[11:0]``          asm   bytes a measurement pair adds to the log
``dec_meas_offered``,             asm   offers of NEGOTIATE_ALGORITHMS
``dec_exchange_offered``
``layout_valid``                  asm   result of the last layout check
================================  ====  ===========================================

=====  ========================  ================================================
code   command                   source and length
=====  ========================  ================================================
0      DECODE                    the request in the receive buffer
1      VALIDATE                  the layout registers and the store
2, 3   SUMMARY_LATCH, _ZERO      the summary hash from ``dig_data``, or zero
4      START                     ``rsp_start`` with the response length
5      REQUEST                   the request, its message length
6      POINT                     request bytes 40 to 135
7      CERT_PORTION              chain bytes from Offset, PortionLength
8      MEAS_RECORD               the chosen blocks
9      CHAIN                     the whole chain
10     MEAS_ALL                  all blocks
11-13  FEED32, FEED48, FEED96    feed words
14-16  CHAIN_HASH, SUMMARY,      48 bytes of ``chain_hash``, the summary hash,
       DIGEST                    ``dig_data``
17-25  templates                 ERROR, VERSION, CAPABILITIES, ALGORITHMS,
                                 DIGESTS header, CERTIFICATE header,
                                 MEASUREMENTS header, OpaqueDataLength,
                                 KEY_EXCHANGE_RSP header
=====  ========================  ================================================

Toward the datapath the control holds ``fm_req`` from the cycle it
starts an access until ``fm_ack``, and accesses the field memory only
while no program runs. ``dig_ack`` is given once per digest, after the
digest has been used. ``engine_busy`` is high from taking a request to
``abort_done`` or to its release.

Verification
------------

The unit test in ``tests/unit/proto`` runs both units with the project's
mailbox, transcript and certificate store. The bench models the
point-multiply datapath with stand-in arithmetic (the public key is k_e
XOR a constant, r is e XOR k, s is d XOR k), so that a bad point, r = 0 and
s = 0 can be forced, and it models the SHA engine, the key vault, the DRBG
and the register port. The vectors come from the reference model with the
same stand-in arithmetic, written by ``tests/cases/proto/gen_cases.py``.
Every response word, every SHA message beat and every register answer is
compared, and the field memory is checked for secrets after each exchange.

=================  ============================================================
scenario           covers
=================  ============================================================
states             every request in every connection state
errors             malformed lengths and parameters, selections not made, bad
                   points
store              requests before the lock, certificate portions at odd
                   offsets, every measurement operation
store_invalid      a lock with a bad layout
chain_only         a store without measurement blocks
signing            key none, 0 and n, DRBG values 0, n-1, n and 2^384-1, r = 0
                   and s = 0
overflow           measurement pairs up to the transcript limit and past it
keys               key-vault framing
abort              abort while receiving, in KEYGEN, in SIGN and while the
                   response leaves
abort_draw         abort in every cycle of an unsigned MEASUREMENTS from its
                   last request word to past its last response word, with
                   the DRBG at full rate, slow, and stalled after 0 to 3 beats
debug              debug entry rules, test key, START_STEP, SEQ_START, CYCLES
kex_log            a measurement log, then a KEY_EXCHANGE that empties it
log_rules          which requests empty the log and which keep it, aborted
                   ones included, seen through the room check alone
key_frames         key framing through a KEY_EXCHANGE probe, a frame cut by a
                   core reset, debug entry without and with a test key
store_full         a chain that fills the store, then one byte too long
=================  ============================================================

Every scenario also checks the register refusals before and after the lock,
and that the chain-hash bit of STATUS rises only as the lock job ends. The
log_rules scenario fills the log until not even a count pair fits, sends
one request, and then a count GET_MEASUREMENTS, which is answered only if
the log was emptied. It also fills the tail to exactly 3,784 bytes and to
one byte over, and aborts requests from one to 13 cycles after their last
word, while they are being accepted.

In abort_draw every aborted request is followed by a MEASUREMENTS and a
GET_DIGESTS, which must both be answered. From the second cycle after
``doe_abort`` until the next request word no response word may be offered,
in any scenario. Where the DRBG keeps offering beats, the beats that an
abort consumes depend on its cycle, so the Nonce of the next MEASUREMENTS is
compared with the link instead of the model. It must be four consecutive
beats, all taken after the abort. In the stalled sweep the bench withdraws
the beats not yet taken when it aborts, and the next Nonce must be exactly
the next four beats. The scenario fails unless its aborts reached the
control while it fed each of the four Nonce beats, and came after every
count of response words from 0 to 12.

The arithmetic itself is covered by the datapath's own unit test and the
top-level bench, not here.
