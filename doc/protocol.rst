SPDM responder protocol
=======================

The block is an SPDM responder for version 1.1 of the Security Protocol and
Data Model (SPDM) Specification, and nothing else. It answers seven requests:
GET_VERSION, GET_CAPABILITIES, NEGOTIATE_ALGORITHMS, GET_DIGESTS,
GET_CERTIFICATE, GET_MEASUREMENTS and KEY_EXCHANGE. The only algorithms are
ECDSA over P-384 (TPM_ALG_ECDSA_ECC_NIST_P384) for signatures, SHA-384 for
hashes and secp384r1 for the ephemeral Diffie-Hellman exchange. Any other
request is answered with ERROR. The key schedule, FINISH and the secured
session itself live in the chip outside this block, which only produces the
DHE secret and the handshake fields of KEY_EXCHANGE_RSP.

Every signature is ECDSA over SHA-384 of a transcript, with no signing prefix
(version 1.1 has none). The digest of the transcript is computed by the
chip's SHA-384 engine, to which the block streams the transcript.

All multi-byte SPDM fields are little-endian, as the SPDM specification
requires, except hashes, signatures, curve coordinates and random data, which
are octet strings and keep their order. Scalars and coordinates are
big-endian octet strings of 48 bytes. A signature is r followed by s, 96
bytes in all.


Transport
---------

Requests and responses travel as PCIe Data Object Exchange (DOE) data
objects, as defined in the PCI Express Base Specification, section Data
Object Exchange. Each object starts with two header DWORDs.

=========  ===========  ====================================================
DWORD      bits         content
=========  ===========  ====================================================
0          15:0         vendor ID, 0x0001 (PCI-SIG)
0          23:16        data object type, 0x01 (SPDM)
0          31:24        reserved, 0, ignored
1          17:0         object length in DWORDs, header included
1          31:18        reserved, 0, ignored
=========  ===========  ====================================================

The SPDM message follows the header. On the 32-bit DOE ports the first byte
of each payload DWORD is in bits 7:0, the order that PCIe uses. For example
GET_VERSION is the bytes ``10 84 00 00`` and arrives as the single payload
word ``0x00008410`` after the header words ``0x00010001`` and
``0x00000003``. Responses use the same order. Inside the block, and on every
64-bit link, the first byte of a 64-bit word is in bits 63:56.

A message whose length is not a multiple of four is padded with zero bytes
up to the next DWORD. The block ignores the content of padding bytes in a
request, but the payload length must equal the message length rounded up to
a multiple of four, otherwise the request is answered with ERROR
InvalidRequest. The message length comes from the message itself (its fixed
size, and its length fields where it has them). Padding is never part of a
transcript or of a hash.

A request object may have up to 258 DWORDs, its two header DWORDs
included, so the SPDM message may be up to 1,024 bytes and fill the whole
receive buffer. An object is discarded without a response when one of these
holds:

* its vendor ID or its type is another,
* its length field is below 3 or above 258 (a field of 0 stands for 2^18
  DWORDs and is too long),
* ``doe_req_last`` does not fall on the DWORD that the length field gives.

Words of a discarded object are taken and dropped up to ``doe_req_last``.
``doe_error`` is set from the DWORD at which the fault is found. It is
cleared by ``doe_abort``, and when the first DWORD of the next object is
taken, unless that DWORD is itself bad. For example a 259-DWORD object sets
``doe_error`` at its length DWORD, and a GET_VERSION sent after it clears
the flag with its first DWORD and is answered as usual.

The mailbox holds ``doe_req_ready`` low from the last word of a request until
its response has left and the request is released, and while an abort is
being completed. A second request can therefore never arrive while the
block works on one, and the block has no busy answer for that case.


Connection states
-----------------

The responder follows the VCA order (GET_VERSION, GET_CAPABILITIES,
NEGOTIATE_ALGORITHMS) and then answers the other four requests in any order
and number.

==================  =========================================================
state               entered
==================  =========================================================
NOT_STARTED         after ``rst_n``, and after a GET_VERSION that got ERROR
AFTER_VERSION       after VERSION
AFTER_CAPABILITIES  after CAPABILITIES
NEGOTIATED          after ALGORITHMS
==================  =========================================================

GET_VERSION is accepted in every state. It first restarts the connection: the
state returns to NOT_STARTED and the VCA messages, the measurement log and
any KEY_EXCHANGE pair are cleared. Then it is checked and answered like any
other request. The certificate chain hash is kept.

The table gives the answer to each request in each state when the request
itself is well formed. The checks that follow in `Request checks`_ can still
turn an answer into ERROR.

====================  =============  =============  ==================  ================
request               NOT_STARTED    AFTER_VERSION  AFTER_CAPABILITIES  NEGOTIATED
====================  =============  =============  ==================  ================
GET_VERSION           VERSION        VERSION        VERSION             VERSION
GET_CAPABILITIES      Unexpected     CAPABILITIES   Unexpected          Unexpected
NEGOTIATE_ALGORITHMS  Unexpected     Unexpected     ALGORITHMS          Unexpected
GET_DIGESTS           Unexpected     Unexpected     Unexpected          DIGESTS
GET_CERTIFICATE       Unexpected     Unexpected     Unexpected          CERTIFICATE
GET_MEASUREMENTS      Unexpected     Unexpected     Unexpected          MEASUREMENTS
KEY_EXCHANGE          Unexpected     Unexpected     Unexpected          KEY_EXCHANGE_RSP
any other code        Unsupported    Unsupported    Unsupported         Unsupported
====================  =============  =============  ==================  ================

Unexpected stands for ERROR UnexpectedRequest and Unsupported for ERROR
UnsupportedRequest. In NEGOTIATED, GET_MEASUREMENTS and a KEY_EXCHANGE
with a nonzero Param1 (a summary hash) also get ERROR UnexpectedRequest
when the DMTF measurement specification was not selected, and KEY_EXCHANGE
gets it when secp384r1, AES-256-GCM or the SPDM key schedule was not
selected (see `NEGOTIATE_ALGORITHMS and ALGORITHMS`_).

An ERROR response adds nothing to the transcript and changes no connection
state. It does not undo what accepting the request has already done, though.
A GET_VERSION has restarted the connection before its ERROR, and every
request other than GET_MEASUREMENTS has emptied the measurement log (see
`Measurement log`_).


Request checks
--------------

Each request is checked in this order, and the first failing check gives
the answer. Every check, including the point check of KEY_EXCHANGE, is
complete before the first response word leaves the block, and no DRBG beat
is drawn for a request that is answered with ERROR.

=====  ================================================  ===================
step   check                                             ERROR code
=====  ================================================  ===================
1      request code is one of the seven                  UnsupportedRequest
2      SPDMVersion is 0x10 for GET_VERSION, 0x11 else    VersionMismatch
3      connection state and negotiated selections        UnexpectedRequest
4      lengths and parameters of the message             InvalidRequest
5      store layout valid, when locked                   Unspecified
6      certificate store locked and hashed               Busy
7      offset or index present in the store              InvalidRequest
8      signing key loaded (signing requests only)        Busy
9      signing key in [1, n-1] (signing requests only)   Unspecified
10     transcript space (GET_MEASUREMENTS only)          Unspecified
11     requester's public key (KEY_EXCHANGE only)        InvalidRequest
=====  ================================================  ===================

Steps 5 and 6 apply to GET_DIGESTS, GET_CERTIFICATE, GET_MEASUREMENTS and
KEY_EXCHANGE. Step 7 is the GET_CERTIFICATE offset against the chain length
and the GET_MEASUREMENTS index against the stored blocks. The signing requests are GET_MEASUREMENTS with a signature and
KEY_EXCHANGE. Reserved fields and requester capability flags are not
checked.

The ERROR response is four bytes: SPDMVersion, 0x7F, the error code in
Param1 and the error data in Param2. SPDMVersion is 0x10 when the request was
GET_VERSION and 0x11 otherwise. The error data is the request code for
UnsupportedRequest and 0 for every other code. There is no extended error
data.

==================  =====
error code          value
==================  =====
InvalidRequest      0x01
Busy                0x03
UnexpectedRequest   0x04
Unspecified         0x05
UnsupportedRequest  0x07
VersionMismatch     0x41
==================  =====


Messages
--------

Offsets are in bytes from the start of the SPDM message. Every message starts
with SPDMVersion, the request or response code, Param1 and Param2 at offsets
0 to 3.

GET_VERSION and VERSION
~~~~~~~~~~~~~~~~~~~~~~~

GET_VERSION is 4 bytes (``10 84 00 00``). VERSION is 8 bytes and lists
version 1.1 only.

======  ====  =====================================  ==========
offset  size  field                                  value
======  ====  =====================================  ==========
0       1     SPDMVersion                            0x10
1       1     RequestResponseCode                    0x04
2       2     Param1, Param2                         0
4       1     reserved                               0
5       1     VersionNumberEntryCount                1
6       2     VersionNumberEntry                     0x1100
======  ====  =====================================  ==========

The complete VERSION is ``10 04 00 00 00 01 00 11``.

GET_CAPABILITIES and CAPABILITIES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 request is 12 bytes: the header, one reserved byte, CTExponent, two
reserved bytes and a 4-byte Flags field. The requester's CTExponent and
flags go into the transcript and are otherwise ignored. The response has the
same layout.

======  ====  =====================================  ==============
offset  size  field                                  value
======  ====  =====================================  ==============
0       1     SPDMVersion                            0x11
1       1     RequestResponseCode                    0x61
2       2     Param1, Param2                         0
4       1     reserved                               0
5       1     CTExponent                             14
6       2     reserved                               0
8       4     Flags                                  0x000002D2
======  ====  =====================================  ==============

CTExponent 14 allows 2^14 us (16.4 ms) for a response. That is more than
twice the KEY_EXCHANGE time that the microprogram chapter derives for two
multiplier elements, so it also covers a build with one element. The flags
set are these.

===  ==========================  ===========================================
bit  flag                        reason
===  ==========================  ===========================================
1    CERT_CAP                    one certificate chain, slot 0
4:3  MEAS_CAP = 10b              measurements, signed on request
6    ENCRYPT_CAP                 session encryption is done by the chip
7    MAC_CAP                     session MAC is done by the chip
9    KEY_EX_CAP                  KEY_EXCHANGE is answered here
===  ==========================  ===========================================

Every other flag is clear. In particular CHAL_CAP is clear (no CHALLENGE),
MEAS_FRESH_CAP is clear, HBEAT_CAP and KEY_UPD_CAP are clear, PSK_CAP is 0,
MUT_AUTH_CAP is clear and HANDSHAKE_IN_THE_CLEAR_CAP is clear, so
KEY_EXCHANGE_RSP carries ResponderVerifyData.

NEGOTIATE_ALGORITHMS and ALGORITHMS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request has a 32-byte fixed part, then the extended algorithm entries,
then Param1 algorithm structures.

======  ====  =====================================
offset  size  field
======  ====  =====================================
0       4     header, Param1 = number of structures
4       2     Length of the whole request
6       1     MeasurementSpecification
7       1     reserved
8       4     BaseAsymAlgo
12      4     BaseHashAlgo
16      12    reserved
28      1     ExtAsymCount (A)
29      1     ExtHashCount (B)
30      2     reserved
32      4A    ExtAsym entries
32+4A   4B    ExtHash entries
...           algorithm structures
======  ====  =====================================

An algorithm structure is AlgType (1 byte), AlgCount (1 byte, bits 7:4 the
size of AlgSupported, bits 3:0 the number E of extended entries),
AlgSupported (2 bytes) and E extended entries of 4 bytes.

The request is answered with ERROR InvalidRequest when Length is below 32 or
above 128, when Length differs from the sum of the parts, when a structure
has an AlgType outside 2 to 5, when AlgTypes are not strictly ascending,
when bits 7:4 of an AlgCount are not 2, when BaseAsymAlgo lacks bit 7
(ECDSA P-384) or when BaseHashAlgo lacks bit 1 (SHA-384). Extended entries
are skipped.

ALGORITHMS is always 52 bytes with four algorithm structures.

======  ====  =====================================  ==========================
offset  size  field                                  value
======  ====  =====================================  ==========================
0       1     SPDMVersion                            0x11
1       1     RequestResponseCode                    0x63
2       1     Param1, number of structures           4
3       1     Param2                                 0
4       2     Length                                 52
6       1     MeasurementSpecificationSel            0x01 if offered, else 0
7       1     reserved                               0
8       4     MeasurementHashAlgo                    0x04 (SHA-384) if DMTF
                                                     selected, else 0
12      4     BaseAsymSel                            0x00000080
16      4     BaseHashSel                            0x00000002
20      12    reserved                               0
32      1     ExtAsymSelCount                        0
33      1     ExtHashSelCount                        0
34      2     reserved                               0
36      4     DHE structure                          02 20, 0x0010 if offered
40      4     AEAD structure                         03 20, 0x0002 if offered
44      4     ReqBaseAsymAlg structure               04 20, 0x0000
48      4     KeySchedule structure                  05 20, 0x0001 if offered
======  ====  =====================================  ==========================

"If offered" means that the matching bit is set in the request (bit 0 of
MeasurementSpecification, bit 4 secp384r1 in the DHE structure, bit 1
AES-256-GCM in the AEAD structure, bit 0 in the KeySchedule structure). A
selection that is not offered is 0, and the response is still ALGORITHMS.
ReqBaseAsymAlg is always 0 because mutual authentication is not supported.
MeasurementHashAlgo states that the measurement blocks hold SHA-384 digests.
The firmware that loads the certificate store must write them so.

GET_DIGESTS and DIGESTS
~~~~~~~~~~~~~~~~~~~~~~~

GET_DIGESTS is 4 bytes. DIGESTS is the header with Param2 = 0x01 (slot mask,
slot 0) followed by the 48-byte SHA-384 digest of the certificate chain, 52
bytes in all. The digest is the one taken when the store was locked.

GET_CERTIFICATE and CERTIFICATE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

GET_CERTIFICATE is 8 bytes: the header with the slot number in Param1 bits
3:0, Offset (2 bytes) and Length (2 bytes). A slot other than 0 or an Offset
at or beyond the chain length C gets ERROR InvalidRequest.

======  ====  =====================================
offset  size  field
======  ====  =====================================
0       4     header, Param1 = 0 (slot), Param2 = 0
4       2     PortionLength, min(Length, C - Offset, 1024)
6       2     RemainderLength, C - Offset - PortionLength
8       P     chain bytes from Offset
======  ====  =====================================

A requester reads a chain longer than 1,024 bytes in several requests. A
Length of 0 gives PortionLength 0.

GET_MEASUREMENTS and MEASUREMENTS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Param1 bit 0 of GET_MEASUREMENTS asks for a signature. Param2 is the
operation: 0 for the number of blocks, 0xFF for all blocks, any other value
for the block with that index. A request without a signature is 4 bytes. A
request with one adds a 32-byte Nonce and a SlotIDParam byte, 37 bytes in
all. SlotIDParam other than 0 gets ERROR InvalidRequest, and so does an
index that no stored block has.

==========  ====  =====================================================
offset      size  field
==========  ====  =====================================================
0           1     SPDMVersion, 0x11
1           1     RequestResponseCode, 0x60
2           1     Param1: number of blocks for operation 0, else 0
3           1     Param2: 0 (slot 0)
4           1     NumberOfBlocks in the record
5           3     MeasurementRecordLength (R)
8           R     measurement blocks, as stored
8+R         32    Nonce, from the DRBG
40+R        2     OpaqueDataLength, 0
42+R        96    Signature, only when requested
==========  ====  =====================================================

Operation 0 returns no block (NumberOfBlocks 0, R = 0). The Nonce is present
in every MEASUREMENTS, signed or not.

KEY_EXCHANGE and KEY_EXCHANGE_RSP
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ====  =====================================================
offset  size  field
======  ====  =====================================================
0       4     header, Param1 = MeasurementSummaryHashType,
              Param2 = SlotID
4       2     ReqSessionID
6       2     reserved
8       32    RandomData
40      96    ExchangeData, requester's public key X then Y
136     2     OpaqueDataLength (L)
138     L     OpaqueData
======  ====  =====================================================

The request length is 138 + L. SlotID must be 0 and
MeasurementSummaryHashType must be 0 (none), 1 (TCB) or 0xFF (all),
otherwise the answer is ERROR InvalidRequest. Every measurement block is
treated as a TCB component, so types 1 and 0xFF give the same hash. The
OpaqueData is kept in the transcript and otherwise ignored.

The requester's public key (X, Y) must satisfy X < p, Y < p and
Y^2 = X^3 - 3X + b mod p, otherwise the answer is ERROR InvalidRequest. The
points (0, 0), (1, y) on the quadratic twist and (x_G, y_G + 1) all fail
this check. The point (0, sqrt(b)) is on the curve and passes.

======  ====  =====================================================
offset  size  field
======  ====  =====================================================
0       1     SPDMVersion, 0x11
1       1     RequestResponseCode, 0x64
2       1     Param1, HeartbeatPeriod: 0
3       1     Param2: 0
4       2     RspSessionID: 0x0001
6       1     MutAuthRequested: 0
7       1     SlotIDParam: 0
8       32    RandomData, from the DRBG
40      96    ExchangeData, ephemeral public key X then Y
136     H     MeasurementSummaryHash, H = 48 if requested, else 0
136+H   2     OpaqueDataLength, 0
138+H   96    Signature
234+H   48    ResponderVerifyData
======  ====  =====================================================

KEY_EXCHANGE_RSP is 282 bytes, or 330 with a summary hash. The summary hash
is SHA-384 over the concatenated measurement blocks exactly as stored (all
blocks, headers included), taken when the store is locked. With no stored
block it is 48 zero bytes. The RspSessionID is the same for every exchange,
since the requester's ReqSessionID already makes the session ID unique.


Transcript store
----------------

The transcript store holds 4,096 bytes in two 256x64 single-port macros,
addressed as 512 words of 8 bytes with the first byte in bits 63:56. It
keeps only what a signature or a digest covers, packed with no gap: the VCA
messages (GET_VERSION to ALGORITHMS) first, then a tail that holds either
the measurement log or the KEY_EXCHANGE pair, never both. The SHA-384 of the
certificate chain and the measurement summary hash are held in registers
beside the store and take none of its room.

The KEY_EXCHANGE pair is the request and the response through its
Signature. It is written once the checks and the point check have passed,
and freed when the response is complete, since no later signature covers
it. CERTIFICATE and DIGESTS messages, ERROR responses and the requests they
answer are never kept. The VCA messages stay until the next GET_VERSION, and
the two hashes until the certificate store is loaded and locked again, which
needs an ``rst_n``.

Measurement log
~~~~~~~~~~~~~~~

The measurement log holds the GET_MEASUREMENTS requests and MEASUREMENTS
responses since it was last emptied, each response without its signature.
It is emptied

* when a signed MEASUREMENTS has been sent,
* when the block accepts any request other than GET_MEASUREMENTS, whatever
  the answer, ERROR included,
* when a GET_MEASUREMENTS is refused because its messages would not fit.

A request is accepted once its whole data object has arrived and passed the
DOE checks of `Transport`_. A discarded object, or one cut by ``doe_abort``
while it arrives, is never accepted and leaves the log alone. A
GET_MEASUREMENTS answered with ERROR for any other reason leaves the log as
it was. This follows version 1.1 of the SPDM specification (section
GET_MEASUREMENTS request and MEASUREMENTS response), in which L1/L2 is a run
of measurement messages that any other request ends. The rule also keeps a
KEY_EXCHANGE pair and a measurement log from ever standing in the store
together.

For example, after VCA a requester sends GET_MEASUREMENTS for block 1,
GET_CERTIFICATE, GET_MEASUREMENTS for block 2 and then a signed
GET_MEASUREMENTS for all blocks. GET_CERTIFICATE has emptied the log, so the
signature covers the block 2 pair and the signed request with its response,
but not the block 1 pair.

Room
~~~~

The tail may hold at most 3,784 bytes (473 words), whatever the VCA length.
VCA is at most 4 + 8 + 12 + 12 + 128 + 52 = 216 bytes, so the store never
fills, and with the longest VCA 96 bytes are left unused.

===============================  ========
content                          bytes
===============================  ========
VCA, longest                     216
tail, at most                    3,784
unused                           96
total                            4,096
===============================  ========

A KEY_EXCHANGE pair is at most the longest request payload (1,024 bytes) and
282 bytes of response, 1,306 bytes in all. It always fits, so KEY_EXCHANGE
is never refused for room. A measurement pair is 46 + R bytes without a
signature and 79 + R up to the signature with one, where R is the
MeasurementRecordLength and at most 1,016 (the MEAS_BYTES limit of the
certificate store). With the largest measurement area the log takes two
unsigned all-block pairs and a signed one (1,062 + 1,062 + 1,095 = 3,219
bytes). With 55-byte blocks it takes 37 unsigned single-block pairs of 101
bytes.

A GET_MEASUREMENTS fits when the log, with the new request and its response
up to the signature added, is at most 3,784 bytes. One that does not fit is
answered with ERROR Unspecified, which empties the log as listed above, while
the VCA messages and the hashes stay.

Signed transcripts
~~~~~~~~~~~~~~~~~~

=====================  ======================================================
signature              message hashed, in order
=====================  ======================================================
MEASUREMENTS (L1/L2)   the measurement log: the unsigned pairs since it was
                       last emptied, then the signed request and its
                       response up to OpaqueData
KEY_EXCHANGE_RSP (TH)  VCA, SHA-384 of the chain, the KEY_EXCHANGE request,
                       KEY_EXCHANGE_RSP up to OpaqueData
=====================  ======================================================

L1/L2 holds no VCA messages, which joined it only in version 1.2 of the
specification. The store keeps VCA for TH.


Signing and key exchange
------------------------

Every signature uses the same steps. A nonce k is drawn from the DRBG and
must lie in [1, n-2], or the value is dropped and six new beats are drawn.
Then r = x(k G) mod n and s = k^-1 (e + r d) mod n, where e is the 48-byte
digest as an integer and d the signing key. If r or s is 0, a new nonce is
drawn and both are computed again. The key d is the key-vault key, or the
test key in the debug state.

A signed MEASUREMENTS runs in this order:

#. all checks of `Request checks`_
#. Nonce field: four DRBG beats
#. L1/L2 sent over the SHA link with kind HASH, digest e returned
#. signing nonces from the DRBG until r and s are nonzero
#. Signature written, measurement log emptied

An unsigned MEASUREMENTS takes its Nonce field the same way and sends nothing
over the SHA link.

KEY_EXCHANGE runs in this order:

#. all checks, the point check last
#. RandomData: four DRBG beats
#. ephemeral key k_e: six DRBG beats, redrawn while outside [1, n-2]
#. ephemeral public key k_e G, with y-recovery, written as ExchangeData
#. DHE secret x(k_e Q), Q the requester's key, sent with kind DHE
#. TH sent with kind HASH, digest e returned
#. signing nonces from the DRBG until r and s are nonzero
#. TH through the Signature sent with kind VERIFY, ResponderVerifyData
   returned as six digest beats

The DHE secret is the 48-byte big-endian x-coordinate. It leaves the block
only as a DHE message.

DRBG order
~~~~~~~~~~

The DRBG link has no framing. Six beats make one 384-bit value, the first
beat the most significant, and four beats make a 32-byte field, the first
beat bytes 0 to 7. The bench supplies the stream, so the order is fixed:

==================  ======================================================
response            beats drawn, in order
==================  ======================================================
MEASUREMENTS        4 (Nonce), then for a signed one 6 per nonce candidate
KEY_EXCHANGE_RSP    4 (RandomData), 6 per k_e candidate, 6 per nonce
                    candidate
any other           none
==================  ======================================================

A candidate is dropped when it is outside [1, n-2], and a nonce is also
dropped when it gives r = 0 or s = 0.

SHA message kinds
~~~~~~~~~~~~~~~~~

``sha_msg_kind`` holds its value on every beat of a message.

====  ======  ==============================================================
code  name    engine's answer
====  ======  ==============================================================
0     HASH    SHA-384 of the message as six digest beats, the first beat
              holding digest bytes 0 to 7
1     DHE     none, the 48-byte secret goes to the chip's key schedule
2     VERIFY  ResponderVerifyData as six digest beats
3             reserved, never sent
====  ======  ==============================================================

The key schedule is outside the block. The testbench stands in for it with
this exact rule, which the reference model also follows::

    K   = SHA-384(S)
    RVD = HMAC-SHA-384(K, SHA-384(V))

S is the 48-byte secret of the most recent DHE message (48 zero bytes if
none has been sent since reset) and V is the VERIFY message.

The block sends these messages, each with ``sha_msg_first`` on its first
beat and ``sha_msg_last`` on its last:

===========================  ======  =====================================
message                      kind    sent
===========================  ======  =====================================
certificate chain            HASH    when the store is locked
measurement blocks           HASH    when the store is locked, if any
L1/L2                        HASH    signed MEASUREMENTS
DHE secret (48 bytes)        DHE     KEY_EXCHANGE
TH up to OpaqueData          HASH    KEY_EXCHANGE
TH through Signature         VERIFY  KEY_EXCHANGE
===========================  ======  =====================================


Links
-----

The SHA message, SHA digest, key-vault and DRBG links are 64-bit valid/ready
links with the first octet in bits 63:56.

On the SHA message link ``sha_msg_bytes`` is the number of valid bytes in
the last beat, 0 meaning all eight, and is 0 on every other beat. Unused
bytes of the last beat are 0. A message of one to eight bytes is one beat
with both ``sha_msg_first`` and ``sha_msg_last``. For example a 14-byte
message is two beats, the second with ``sha_msg_bytes`` = 6.

The digest link returns six beats, ``sha_dig_last`` on the sixth. After
``rst_n`` the block discards digest beats until it has sent a complete
message (``sha_msg_last`` accepted). When it sends ``sha_msg_first`` it drops
any digest beats it has collected, and the engine drops any partial message
and any digest it still owed.

A key-vault key is six beats, ``key_first`` on the first and ``key_last`` on
the sixth, the first beat most significant. The key register is written in
place as the beats arrive, so the key status becomes none at ``key_first``,
and each beat replaces one word of the stored key. The status becomes valid
or invalid only when the frame ends with ``key_last`` on its sixth beat and
the value has been range-checked. A ``key_first`` in the middle of a key
starts a new key. A ``key_last`` on another beat than the sixth, or a sixth
beat without it, ends the frame with the status invalid, and the block waits
for the next ``key_first``. After ``rst_n`` there is no key, and the block
discards key beats until ``key_first``, so a frame cut by a reset is lost
whole.

================  ==============================================
key status        answer to a signing request
================  ==============================================
none              ERROR Busy (no key since reset or debug entry,
                  or a frame in progress)
valid             signs with the key
invalid           ERROR Unspecified (key 0, or n or above,
                  or a broken frame)
================  ==============================================

Key beats are not taken while a request is in progress, so a request uses
one key from its checks to its signature. A vault that sends the first
three beats of a new key and then pauses therefore leaves the block with no
key, and a signing request in that pause gets ERROR Busy, even though a
valid key was stored before the frame began.


Certificate store
-----------------

The certificate store is three 256x64 single-port macros, 768 words or
6,144 bytes, word w in macro w / 256, each word with its first byte in bits
63:56. Boot firmware writes the certificate chain from word 0 and the
measurement blocks from a word of its choice, sets the layout registers
(CHAIN_BYTES, MEAS_WORD, MEAS_BYTES and MEAS_COUNT in the interface
document) and then sets LOCK.

The chain has the SPDM layout: Length (2 bytes, the whole chain with this
header), 2 reserved bytes, the 48-byte SHA-384 hash of the root certificate,
then the DER certificates from the root down. CHAIN_BYTES is its length C.
The block serves exactly C bytes and does not read the Length field.

The measurement blocks are packed one after another. Each block is Index
(1 byte), MeasurementSpecification (1 byte, 0x01), MeasurementSize (2 bytes)
and the DMTF measurement (value type, value size and value, 51 bytes for a
SHA-384 digest).

At LOCK the block checks the layout:

* C is from 53 to 6,144
* MEAS_BYTES is at most 1,016, and 0 exactly when MEAS_COUNT is 0
* the measurement blocks start at or after word ceil(C / 8) and end within
  word 767
* walking MEAS_COUNT blocks by their MeasurementSize ends exactly at
  MEAS_BYTES, and the indices strictly ascend, from at least 1 to at most
  0xFE

A valid layout starts the two HASH messages of the store (the chain, then
the measurement blocks if MEAS_COUNT is not 0). When both digests have been
taken the store is ready and ``chain_hash_valid`` is set.
With an invalid layout nothing is sent, ``chain_hash_valid`` stays clear,
and the requests that need the store get ERROR Unspecified until the next
``rst_n``. A LOCK during a DOE request takes effect, and the hashing starts
when that request is complete.

The chain may fill the whole store. A chain of 6,144 bytes leaves no room
for measurement blocks, so MEAS_COUNT and MEAS_BYTES must then be 0. No
header or measurement data sits at a fixed word, and the layout registers
alone say where each part lies.

The ring's CERT window is write-only. A ring read of it is refused and
returns 0. A ring write to the store or to a layout register after LOCK is
refused as the interface document describes: it changes nothing and its
ring response has the refused bit set. A refused access is reported only in
its own ring response, and no status bit records it. The lock and the two
hashes clear only with ``rst_n``.


Abort
-----

``doe_abort`` drops the partial request and every response word not yet
sent, stops the operation in progress and zeroes its secrets in the field
memory. A response DWORD already offered on ``doe_rsp`` is dropped too, so
``doe_rsp_valid`` can fall without a transfer, and the next DWORD on the
port is the header of a new object. The connection state, the VCA region and
the measurement log return to what they were when the request was accepted,
so what accepting it did stays. An aborted GET_VERSION leaves the connection
restarted, and an aborted request other than GET_MEASUREMENTS leaves the
measurement log empty. An aborted GET_MEASUREMENTS leaves the log as it was
before it, and an aborted KEY_EXCHANGE leaves no pair behind. A request cut
while it arrives was never accepted and changes nothing. ``doe_error`` is
cleared. ``doe_busy`` stays high, and ``doe_req_ready`` low, until all of
this is done.

DRBG beats already taken stay consumed, so a test that checks the next
response must count the beats the aborted request drew. A SHA message cut
short is dropped by the engine at the next ``sha_msg_first``, and after an
abort the block discards digest beats until it has sent its next complete
message, as after ``rst_n``. Key intake is not affected.


Debug state
-----------

The debug state is entered over the register ring from idle only. Entry
clears the field memory and, since release 2.1, writes zero into the key
register (STATUS bit 4 falls), so that a shortened ladder can never run on
the real key and no word of it stays in the block. Up to release 2.0 entry
only marked the key as not loaded. The key-vault link stays shut until the
next ``rst_n``, and a key frame in progress is dropped. DOE requests run as
usual, and signing uses a test key written over the ring (its range check is
the same as for the vault key, and its status replaces the vault key
status). Until a test key is loaded the key status is none, and signing
requests get ERROR Busy.

In this state the ring can set a start step (START_STEP) for the ladder and
exponentiation loops of the microprograms. A loop with start step s begins
its iteration s from the state that the loop has on entry, so the first s
iterations are skipped. A signed MEASUREMENTS and a complete
KEY_EXCHANGE_RSP then finish within a short simulation. With late start
steps the outputs are no longer valid signatures or keys, but they are
still bit-exact against the reference model run with the same steps. The
DRBG order, the SHA messages and the redraw rules do not change.
