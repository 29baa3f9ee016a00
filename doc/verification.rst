Verification
============

Every check of the block's function goes back to the reference model in
``model/``, which follows the specification and is itself held to published
values. The units are tested against the model in testbenches of their own,
the whole block in the sign-off testbench, and the netlists by the sign-off
command's gate-level runs and by the equivalence proof. Two short scripts of
our own cover what none of these can see: unknown values after reset, and the
scan chains that only exist after placement.

The simulator commands are kept in ``tools/``. Verilator runs the unit
testbenches and the sign-off testbench. The four-state reset check, the
random-start reset runs and the scan shift run in the team's four-state
simulator, started through ``tools/simulate.sh``. SymbiYosys runs the formal
proofs of ``tests/formal``.

Reference model
---------------

``tests/model/run.sh`` (``make model``) runs the model's checks and closes
with a count line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - checks
     - what they cover
   * - ``test_published``
     - the P-384 public key and signatures of RFC 6979 and the ECDH values
       of RFC 5903, through the model's arithmetic and through its
       microprogram listing
   * - ``test_arithmetic``
     - the curve constants against the published ones, Montgomery products
       and their digit-by-digit accumulator, n', domain conversion,
       inversion, modular add and subtract, and that the constants in
       ``rtl/spdm_pkg.sv`` equal the model's
   * - ``test_curve``
     - the ladder against double-and-add, edge scalars, the review's
       requester points, a zero base x-coordinate, sign and verify, ECDH
   * - ``test_microprogram``
     - the listing's issue counts, erasure of secrets, the start step, and
       that a bad listing is refused
   * - ``test_responder``
     - DOE framing and discards, the state table of the specification,
       negotiation, store checks and layout, signed measurements, nonce
       redraw, transcript fill and overflow, abort, a full KEY_EXCHANGE
   * - ``test_vectors``
     - that the bench and unit vectors in ``tests/cases`` are what the
       model generates today

Before the real run, the script changes one digit in each of three published
values and requires the checks to fail. The protocol checks can only hold
the model to the specification's own tables, since no published SPDM
transcript is used.

Unit testbenches
----------------

Each script in ``tests/unit`` builds its testbench in Verilator and ends with
a count line. Registers start from random values (``--x-initial unique``),
so a missing reset shows as a wrong answer in some seeds, but never as an
unknown value.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - unit
     - script
     - what it checks
   * - DOE mailbox, transcript store, certificate store
     - ``tests/unit/bufs/run.sh``
     - lint of each unit, the mailbox testbench, the transcript store
       against a generated list of operations with its SHA link checked by
       a Python model, and the certificate store
   * - responder control and response assembler
     - ``tests/unit/proto/run.sh``
     - lint, and one run per scenario in ``tests/cases/proto``, in which
       every response byte and SHA message is compared with the model's.
       The datapath, SHA engine, key vault and DRBG are models with
       stand-in arithmetic. A scenario listed in ``known_misses.txt`` still
       runs and still fails the script
   * - point-multiply datapath
     - ``tests/unit/pmul/run.sh``
     - the microprogram ROM against the listing, lint, and every case of
       ``tests/cases/pmul/vectors.hex`` loaded through the access port, run
       and compared word by word with the model's memory and status. The
       listing is release 1.1's, as is the RTL of ``rtl/`` (``make
       unit-pmul``, a CI step). On release 1.0's RTL its ROM check fails at
       the six words of the erasure change, the ROM's length and the WIPE
       label
   * - Montgomery multiplier
     - ``tests/unit/mul/run.sh``
     - lint and the multiplications of ``tests/cases/mul/vectors.txt`` at
       1, 2 and 3 elements, with the cycles in which each field-memory port
       is used compared with ``schedule.txt``
   * - register ring node
     - ``tests/unit/ring/run.sh``
     - lint, traffic, pass-through, busy requests, each reset alone and
       both together, and random traffic, at several clock ratios and
       phases and five seeds

Sign-off testbench
------------------

The testbench in ``tb/`` (top ``spdm_tb``) is written from the specification
and checks every response against the reference model's. It drives the DOE
mailbox, a model of the SHA-384 engine, the key vault and DRBG links and a
register ring master. Port assertions check that sources hold valid data
until it is taken, that nothing is offered or taken during a core reset, and
that the control outputs are known while the block runs. Each run is chosen
by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - mailbox traffic beside a busy multiplier, and the figures
       ``FIGURE modmul_cycles`` to ``FIGURE key_exchange_cycles``
   * - ``modmul``
     - one multiplication mod p and one mod n, checked and timed
   * - ``doe``
     - back-pressure, discarded objects, errors and aborts, the log filled to
       its limit after an aborted GET_CERTIFICATE, and store writes after LOCK
       refused while a slow response reads the store
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle
       after it, and two ring reads back to back while ``rst_n`` is held,
       the first answered abandoned and the second busy
   * - ``transcript``
     - the log at exactly the 3,784-byte tail and one word more, and L1/L2 of every
       length modulo 8
   * - ``points``
     - the requester's point is checked before any response word leaves
   * - ``scalars``
     - range checks of vault keys and DRBG candidates
   * - ``ladder``
     - single ladder steps from the model's states, for scalar bits 0 and 1,
       bit-exact and of constant cycle count
   * - ``reset_min``
     - both resets at their minimum length, alone and together, in each
       phase of a ring read and write, and an access right after.
       ``+power_on=core`` or ``+power_on=ring`` holds the other reset 40 ns
       longer at power-on, so that one reset alone has its minimum length
   * - ``links``
     - framing of the key, digest and DRBG links across resets and aborts,
       the first values after power-on, and a stray digest beat
   * - ``debug``
     - a signed MEASUREMENTS from the debug state against the model, what
       the ring can read after it, debug entry and an abort in KEY_EXCHANGE
   * - ``exchange``
     - a whole KEY_EXCHANGE_RSP from the debug state, ResponderVerifyData
       included (in sign-off's list up to release 1.0; the erasure run
       contains it)
   * - ``erasure``
     - requests ended in eleven ways, each followed by its response checks
       (section "Erasure run")

The runs that sign-off executes are the ``bench`` entry of ``design.json``.
Twelve is the most that sign-off takes, so new checks go into the run whose
subject they share. Since release 1.1 the list holds ``erasure`` in place of
``exchange``, and the erasure run plays the exchange run's KEY_EXCHANGE, the
GET_DIGESTS after it and the check that only r and s remain in the field
memory. In release 1.0's bench check all twelve together simulated for 6.2 s
in Verilator, and the longest, ``modmul``, took about 46,000 cycles (``doe``
39,000).

Bench runs at the grade clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the 1.2 GHz grade every run of ``design.json`` but ``modmul`` carries
``+period_ns=0.832``. The bench draws each half period on its 1 ps grid, and
833 ps would give halves of 417 ps and a clock below 1.2 GHz. Sign-off adds the
configuration's 0.833 ns after the run's own plusargs, the bench takes the
first value it finds, and sign-off accepts 832 ps as within 1% of the stated
period. The project's own runs of the bench (erasure, random-start resets,
scan dumps, long runs) and the four-state reset check use the same clock.

The bench's default watchdog of 50,000 core cycles is the specification's
bound on a test, and every run at 832 ps keeps it, but for ``modmul``. That
run takes 51,952 cycles at 832 ps, so ``design.json`` runs it at 1.0 ns, as
release 3.0 did, where it takes 46,932. Its outcome does not depend on the
clock ratio. It checks products and counts in core cycles, and the ring only
loads the operands and reads the results. At 832 ps it passes among the long
runs (``make test-long``), whose watchdog is lengthened as the bench allows
outside sign-off. The ``resets`` and ``erasure`` runs keep the bench's own
limits of 100,000 and 400,000 cycles, which they already needed at 1.0 ns.

Every figure that the bench prints, the erasure check's included, is the
same at 832 ps as at 1.0 ns. Among them are the multiplication interval of
166 cycles for p and n, the ladder step of 2,847, step 383 of key generation
at 10,954, the scalar multiplication at 1,162,941 and KEY_EXCHANGE at
3,567,009 cycles. The runs themselves grow, because each one loads or reads
the block through the 250 MHz ring, and a ring transfer spans 20% more core
cycles at the faster clock. The lengths below are the smallest
``+watchdog`` under which each run still passes, less one, from the RTL
bench built by ``tb/run.sh``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 1.0 ns
     - cycles at 832 ps
     - limit in sign-off
   * - ``workload``
     - 43,332
     - 45,371
     - 50,000 at 832 ps
   * - ``ladder``
     - 42,424
     - 45,770
     - 50,000 at 832 ps
   * - ``modmul``
     - 46,932
     - 51,952
     - 50,000 at 1.0 ns
   * - ``doe``
     - 40,068
     - 42,809
     - 50,000 at 832 ps
   * - ``resets``
     - 60,883
     - 66,144
     - 100,000 at 832 ps
   * - ``reset_min``
     - 40,284
     - 48,005
     - 50,000 at 832 ps
   * - ``links``
     - 36,197
     - 37,801
     - 50,000 at 832 ps
   * - ``transcript``
     - 44,903
     - 49,137
     - 50,000 at 832 ps
   * - ``debug``
     - 46,243
     - 49,065
     - 50,000 at 832 ps
   * - ``points``
     - 46,489
     - 47,403
     - 50,000 at 832 ps
   * - ``scalars``
     - 33,571
     - 34,513
     - 50,000 at 832 ps
   * - ``erasure``
     - 178,653
     - 181,617
     - 400,000 at 832 ps

Note that ``reset_min``, ``transcript`` and ``debug`` come within 4% of the
50,000-cycle bound at 832 ps, so a change that lengthens a ring transfer
would take them over it.

Release 2.1's bench
~~~~~~~~~~~~~~~~~~~

Release 2.1's bench was ``tb/`` with ``eco/tb.patch`` on a copy, and
``eco/design.patch`` gave the ``reset_min`` run a random start state of every
register (a fixed seed of the simulator, 7). From release 3.0 on both are in
``tb/`` and ``design.json``, and ``tb/`` is locked: it must equal the locked
copy byte for byte (sign-off's ``lock`` check), so its gaps below stay. The new cases go into existing runs, so the list stays at
twelve:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - added for release 2.1
   * - ``links``
     - a core reset of the minimum length three beats into a key frame,
       after which STATUS shows no key and a signed MEASUREMENTS and a
       KEY_EXCHANGE are answered busy; a frame whose first beat is offered in
       the first cycle after the reset, taken and judged valid
   * - ``resets``
     - a ring reset alone during an unsigned MEASUREMENTS in the debug state,
       after which a signed MEASUREMENTS matches the model bit for bit; pairs
       of ring reads while a read is open, so that the open read meets each
       entry of the link's queue
   * - ``debug``
     - DEBUG_ENTER three beats into a key frame while the vault goes on
       offering it and three more frames; ``key_ready`` is watched from the
       answer to the DEBUG_ENTER write to the next core reset and must stay
       low, with no beat taken; then a test key over the ring and a signature
       that matches the model bit for bit
   * - ``reset_min``
     - from a random start state: no key after the shortest power-on reset;
       a core reset alone and both resets together forget a loaded key, a
       ring reset alone keeps it; a frame offered as ``rst_n`` rises is taken
   * - ``erasure``
     - the key register compared with zero after a core reset and after
       DEBUG_ENTER, and bit for bit with the frame after one taken in the
       first cycle after a reset; beats offered slowly through DEBUG_ENTER,
       so that some are in flight when it happens

The key register and the slice are not visible at the ports, so only the
erasure run, which reads registers of the RTL, and the scan dump see them.
On release 2.0's RTL the patched bench fails two runs: ``debug`` sees
``key_ready`` high for three cycles of the debug state and two beats taken,
and ``erasure`` fails 8 of 182 checks (the key register after a core reset
in KEYGEN and in a key frame and after DEBUG_ENTER, the slice after
DEBUG_ENTER and after two other endings, and the KEY_EXCHANGE group because a
beat was taken in the debug state). On the patched RTL all twelve runs pass
and the erasure run passes 182 of 182.

Not covered by sign-off's runs: a bit-exact signature with a vault key
loaded in the first cycle after a reset. It needs the full-length ladder,
about 1.25 million cycles and 30 s, beside the twelve runs' 13 s, and was
run once by hand (``+test=play +file=long_signed_measurements
+key_after_reset``, BENCH PASS at 1,249,144 cycles). The single-cycle cases
of the design review's finding F1 (a reset at a frame's last beat or in the
cycle its status is judged, the sixth beat taken one cycle before, at or
after the key clear) and a second DEBUG_ENTER (F4) are not run one by one.

The mutants drawn on the patched RTL (sign-off's default seed) gave 26 of 30
caught, and 19 of 20 in control logic. The survivors are 0, 3, 13, 24 and 97,
the same units as release 2.0's; 13 is the match of word 2 in the key
register's write, which the proof ``keyin_words`` settles (table below).
``make formal`` runs the four proofs and their broken variants on this RTL
(at release 2.1's commit ``make eco-formal`` ran them on the patched copy), where ``keyin_words`` meets the erasure and the shut link, and
all ten results are as required. Mutant 98 (an entry of the ring link's
queue) survived the first draws of the patched bench and is caught by the
pairs of reads added to ``resets``.

Checks in the RTL
~~~~~~~~~~~~~~~~~

The end of ``spdm_top`` holds assertions on the units of the core domain.
The testbench exercises them in every run, and so do the four-state reset
check and the random-start runs below. Each is gated on both the port reset
and the synchronized one. The synchronizer's two flops have no reset of
their own, so from a random start the synchronized reset can read high at
the first two ``clk`` edges, while every unit still holds its start state.
The port reset is low from power-on, and at the port a reset lasts at least
nine cycles, so the gate covers those edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - why
   * - a multiplication starts only when none runs, the three field-memory
       writers never meet, and the multiplier's write address and data are
       zero outside its writes
     - the field memory merges its writers with an OR
   * - nothing leaves the accumulator's top, and at most one row of a placed
       product has bit 64 set
     - the accumulator is exact (multiplier chapter)
   * - the receive buffer is read only while a request is held or being
       aborted, no request word is taken then, and every read but the
       decoder's lies within the request
     - with the mailbox and decoder proofs below, no word of a dropped
       object reaches a response
   * - the certificate store is never written and read in one cycle
     - its read data select follows the last read
   * - no b operand word of an addition is taken before its a word
     - the add/subtract unit pairs the two by arrival
   * - test keys load only while the vault link is held, and a key goes into
       S4 only while it is good
     - with the key-register proof below

The multiplier's checks sat in ``spdm_pmul``, ``spdm_mont_mul`` and
``spdm_mul_pe`` before, gated on the synchronized reset or on nothing, and
from random starts they fired at the first edge. The unit testbenches of
the multiplier and the point-multiply unit carry the same checks on their
own reset. The unit lint there waives two signals that only these checks
read (``lint.vlt``). Synthesis of the RTL before and after the move gave the
same netlist, byte for byte.

Every check was seen to fail on a broken copy of the RTL (run record
"Checks seen to fail").

Sign-off checks
---------------

The sign-off command (``signoff help function``) runs the testbench in
Verilator and judges each run by its last line. Its gate-level check repeats
every run on the synthesized netlist and on the final netlist, from three
random starts and from all ones, with cells taken from Liberty without
delays. Coverage requires 90% of the RTL's lines and branches over all runs.
The mutant check draws single-bit faults and lost resets from the RTL and
requires the runs to catch 26 of 30, and 14 of 20 more in control logic. The equivalence proof
of the placed netlist against the RTL runs in CI beside it.

None of these runs in four states. A register that is never reset but feeds
a control output shows up there only as a random difference between starts,
if at all, which is what the reset check below is for.

Surviving mutants
~~~~~~~~~~~~~~~~~

Round 8's draw, with the default seed, left six survivors. One is now
caught by the bench. Three are shown to have no effect by a proof on their
unit, with the proof's assumptions about the neighbouring units held by
checks in the RTL. For the last two, a check in the RTL shows that the case
the mutant changes never occurs in any bench run, which is weaker than a
proof. The draw and the RTL's logic were left unchanged. Release 1.0's
mutant check (sign-off's ``--only mutants`` on release 1.0's configuration,
default seed, the same 50 mutants) then caught 26 of 30, and 19 of 20 in
control logic, against 26 and 18 before.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - settled by
   * - 90
     - ``tr_cmd_ready`` of the transcript store always high out of reset
     - the ``doe`` run, which catches it. A command is then taken while the
       one before still runs. In the accept phase of a request that empties
       the log, CHECKPOINT follows CLEAR_TAIL two cycles later and is lost,
       so an abort restores an older checkpoint, cuts the VCA messages from
       the log, and leaves the room check with the NEGOTIATE_ALGORITHMS pair's
       bytes more than the tail has (100 in the bench). After an aborted GET_CERTIFICATE the run fills the log to its
       limit, and the mutant answers the count request that must be refused.
   * - 3
     - ``write_now`` of the add/subtract unit without ``state == WRITE``
     - the proof ``addsub_write``: from reset, ``out_valid`` is high only in
       WRITE, whatever the inputs, and only there does the mutant differ
   * - 0
     - ``ram_write_en`` of the mailbox with ``word_last`` taken as 1, which
       also writes the last DWORD of an object that is dropped because its
       last flag comes later
     - the proofs ``mbox_hold`` and ``decode_reads`` and the receive buffer
       checks in the RTL. While a request is held, every buffer word within
       its length is the same with and without the extra write, and the
       decoder takes a word from beyond the request only when the request's
       lengths already refuse it. The checks show that the buffer is read
       only while a request is held, that no word enters then, and that only
       the decoder reads beyond the request.
   * - 13
     - the match of word 2 stuck at 0 in the logic of ``key_value``
     - the proof ``keyin_words`` and the key checks in the RTL. The key
       register is built as six 64-bit slices, each with its own compare of
       the step index, and this is the compare in the low word's slice: the
       beat of word 2 is also written there, and the beat of word 5 writes
       over it. While the key is good the low word is the same. (A copy of
       the RTL with the compare of the word-2 slice stuck fails the
       ``debug`` and ``exchange`` runs, while a copy with the extra write
       passes all twelve, as the survivor did.) The proof assumes the
       control's test-key job: words 0 to 5 in order, in the debug state,
       where the vault link stays held until a reset. The checks show that
       test keys load only while the link is held and that a key goes into
       S4 only while it is good.
   * - 24
     - the read select of the certificate store updated in a cycle that
       also writes
     - the check that the store is never written and read in one cycle, in
       every run. ``doe`` comes closest, with refused store writes during a
       slow certificate read. The reason it holds is that store writes are
       refused from LOCK on, and the store is read only from LOCK on, by the
       lock job and by requests once the store is ready. That reason was
       read in the control and the assembler, not proved.
   * - 98
     - ``a_need`` of the add/subtract unit without ``state == READ``
     - the check that no b operand word of an addition is taken before its
       a word, in every run. The mutant also reads the a operand during CLR
       and FETCH, which leaves ``a_valid`` set into the next operation. That
       changes a result only if the next operation's b word arrives before
       its a word, which the unit allows when b is a constant and a waits
       for a port. The programs never branch on data, so the timing of their
       operations depends only on the program and the start step. The bench
       runs the looping programs at start steps 382 and 383. The three long
       scenarios of ``make test-long`` run KEYGEN, ECDH, SIGN and
       POINT_CHECK at start step 0, and passed with the check on in the
       four-state simulator in this revision (12.8 s, 5.6 s and 12.3 s).
       Other start steps are not checked.

The RTL of ``rtl/`` is release 1.1's, and its draw, with the same seed, is
the one that release 1.1's mutant check made (run record "Erasure ECO").
Over all it leaves the same four survivors, 0, 3, 13 and 24, settled as
above. In control logic release 1.1 caught 18 of 20. One survivor is mutant
98 above, numbered 97 in this draw. The other, 110, was new to the draw:
``transfer_open`` of the ring link stuck at 0 in the branch that abandons a
request accepted while the core is in reset. The ring link is the same in
both releases, and release 1.0's draw did not pick this mutant. Release 1.1
went out with it as a survivor (run record "Release 1.1").

The run ``resets`` catches mutant 110. While ``rst_n`` is held, the ring
master sends two reads back to back. The link abandons the first and answers
it abandoned, and the second arrives before that answer has left. A transfer
stays open until its answer is sent, abandoned or not, so the second must be
answered busy. The mutant closes the transfer when it abandons the first
read, and the second read is never answered, which fails the run. The bench
and mutant checks on the RTL of ``rtl/`` caught 26 of 30 over all and 19 of
20 in control logic, with release 3.0's configuration and again with the
grade's runs at 832 ps (``signoff run signoff/spdm_top_1200mhz.toml --only
lock,design,bench,coverage,mutants``, default seed), with the same five
survivors. The one control survivor left is 97 of this draw, release 1.0's
98, settled by the check in the RTL as above.

The proofs assume things that only the checks in the RTL hold, and those
are checked in the bench's traffic, not proved. Where a mutant's effect
was worked out, a copy of the RTL with the same change was simulated; the
reproduction command of each survivor is in
``build/signoff/<out>/mutants/runs/NUMBER.log.cmd``.

Four-state reset check
----------------------

``tests/xprop/run.sh`` simulates ``spdm_top`` from a state in which every
register and memory word is unknown. Both resets are asserted together with
both clocks running, and each is released after exactly its minimum length
at the port (register ring node chapter, Minimum lengths). Every other input idles
at 0. From the first falling edge after each reset ends, every control output
of that reset's domain is sampled on every falling edge of its clock until
the end of the run, and any unknown or floating bit fails the run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - outputs
     - checked
   * - ``doe_req_ready``, ``doe_rsp_valid``, ``doe_rsp_last``, ``doe_busy``,
       ``doe_error``, ``sha_msg_valid``, ``sha_msg_first``, ``sha_msg_last``,
       ``sha_msg_bytes``, ``sha_msg_kind``, ``sha_dig_ready``,
       ``key_ready``, ``rng_ready``
     - every ``clk`` cycle
   * - ``ring_out_valid``
     - every ``ring_clk`` cycle
   * - ``doe_rsp_data``, ``ring_out_data``
     - while their valid is high
   * - ``sha_msg_data``, ``scan_out``
     - never, since their value carries no meaning outside a transfer or
       outside shift mode

After 100 idle cycles the testbench sends light traffic on every port:
GET_VERSION, an object of another DOE data object type, a short
GET_CAPABILITIES, a key from the vault, DRBG words, a small certificate
store loaded over the ring and locked, so that its two hash messages go out
and two digests come back, and ring reads for this node and for another
one. In the middle of it, ``rst_n`` is pulsed
alone during a DOE request and ``ring_rst_n`` alone during a ring write, each
at its minimum length, and the checks go on through both. A DOE abort and
another round of traffic follow, then idle time. The seed (1 to 3 by
default, ``XPROP_SEEDS``) sets the phase of ``ring_clk`` and the random
choices of the traffic.

The script runs the RTL of ``rtl/files.f`` with the project's models of the
clock gate and the macros, and then each netlist given on its command line,
by default the synthesized ``build/synth/spdm_top.v``. A placed or routed
netlist runs in the same way, with ``scan_en`` at 0. Netlists use the kit's
cell models, renamed from RVT to the LVT and SLVT cells, with their timing
off. We give every flop output 20 ps, because without delays a clock that
passes through a clock gate or a buffer tree arrives a few zero-time steps
after the flops that feed its data, and those flops would otherwise change
first. A run passes only on a clean exit with its own closing line. It
also fails when no output was unknown before reset (the simulator was not in
four states) and when fewer cycles were checked than planned.

.. code-block:: sh

   bash tests/xprop/run.sh                        # RTL and build/synth/spdm_top.v
   bash tests/xprop/run.sh --rtl-only
   bash tests/xprop/run.sh build/flow/6_place.v   # RTL and the placed netlist

Copies of the RTL with one reset removed fail as they must. Without the reset
of the mailbox's error flag, ``doe_error`` is reported unknown from the end
of reset. Without the reset of the skid buffers' occupancy, ``doe_rsp_valid``,
``sha_msg_valid`` and the message fields are reported.

What this check does not cover:

* RTL simulation is optimistic, because an ``if`` or ``case`` on an unknown
  value takes one branch. The netlist runs do not hide unknowns this way,
  but gate models are pessimistic where an unknown reaches a gate by two
  paths, so a netlist failure must be traced before it is called a fault.
* The traffic is light. No point multiplication, signature or KEY_EXCHANGE
  runs, so the multiplier's pipeline is only seen idle after reset.
* Only one unknown start is simulated, with the clocks at their nominal
  ratio.

Formal proofs
-------------

``tests/formal/run.sh`` (``make formal``) proves properties of single units
with SymbiYosys, reading the RTL through Yosys's SystemVerilog frontend. The
engine is ABC's PDR, which gives an unbounded proof, and never Yices, which
can pass a false property on wide sums. Each proof
starts from a reset in the first cycle and then takes any inputs, except
where its assumptions say otherwise. Beside each proof runs a broken
variant that must fail, so that a proof which has become vacuous shows.
The whole script takes about 20 s and closes with a count line. A missing
tool, an error, a time-out or an undecided engine fails it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - proof
     - property, and assumptions
     - broken variant that must fail
   * - ``addsub_write``
     - in ``spdm_mod_addsub``, ``out_valid`` is high only in the WRITE state
     - a copy without the reset of ``out_valid``
   * - ``mbox_hold``
     - ``spdm_mbox_rx`` beside a follower of one buffer word at any address.
       From the completion of a request until the next word is taken, every
       word within its length is the same whether or not the writes that
       take ``word_last`` as 1 are made, and the request is 4 to 1,024 bytes,
       a multiple of four
     - the same, without the condition that a request is held
   * - ``decode_reads``
     - in ``spdm_asm_decode``, a word read from beyond the request is taken
       only if the request is already refused, or, for NEGOTIATE_ALGORITHMS,
       if its length checks refuse it without that word. Assumed: the
       request length as the mailbox proof gives it, unchanged while the
       decoder is busy
     - a copy that does not check the length of a signed GET_MEASUREMENTS
   * - ``keyin_words``
     - in ``spdm_ctrl_keyin``, while the key is good its low word equals the
       low word as written when the beat of word 2 also lands there.
       Assumed: test-key loads of words 0 to 5 in order, and the vault link
       held from the first test-key load until a reset
     - the same, with test-key loads in any order

.. code-block:: sh

   bash tests/formal/run.sh                  # all four, with their broken variants
   bash tests/formal/run.sh mbox_hold        # one of them

Random-start reset runs
-----------------------

``tests/reset_random/run.sh`` (``make reset-random``) runs the bench's
reset runs in the four-state simulator with every register and memory word
of ``spdm_top`` started at a random two-state value (``tools/simulate.sh
--random-start``). The runs are ``resets``, ``reset_min``, and
``reset_min`` with ``+power_on=core`` and ``+power_on=ring``, so that each
reset is applied at its minimum length alone and together, from the start
state and in each phase of a ring transfer. The seeds are 1 to 8 by default
(``RESET_RANDOM_SEEDS``). A seed draws the start state and is also the
bench's ``+seed``, which sets the phase of ``ring_clk`` and the traffic. A
run passes only on a clean exit, which a failed assertion prevents, with
``BENCH PASS`` as its last line and no ``BENCH FAIL``.

As a control, the script then runs ``reset_min`` from the same starts on a
copy of ``spdm_top`` whose checks are gated on the synchronized reset alone.
That copy must fail from at least one start, which shows that the starts
are not all zeros, from which the synchronized reset would hide nothing.
``RESET_RANDOM_FILE_LIST`` runs the reset runs on a copy of the RTL instead.

The run of this revision passed all 32 runs and the control (its checks
fired from 5 of 8 starts), in about 20 s. On the RTL as it stood before the
checks moved to ``spdm_top``, 24 of the 32 runs failed, from 6 of the 8
starts, each at the first ``clk`` edge. Over 40 starts of ``reset_min`` on
that RTL, four checks fired: in ``spdm_pmul`` the check that a
multiplication starts only when none runs and the check that the
multiplier's write is zero outside its writes, both gated on the
synchronized reset, and the checks of the accumulator's top and of the
product rows in ``spdm_mont_mul`` and ``spdm_mul_pe``, which were not gated
and run on the accumulator's gated clock, whose enable latch also starts at
random. None of them is a fault of the design: as the ring chapter says, a
domain keeps its start state until its reset has passed the synchronizer,
two edges later.

The runs use two-state values only, so unknowns are left to the four-state
reset check, and each seed gives one start state. The bench is not meant
for a start from unknowns: run that way in the four-state simulator, its
check that the control outputs are known failed in ``reset_min`` from two of
three seeds at 9.5 ns, the first ``clk`` edge after the core reset's end.
Traced with the seed-2 run: the unknown output is ``ring_out_valid``, which
belongs to the ring domain, while ``ring_rst_n`` is still low (both resets
start together, and the ring's minimum of 12 ns outlasts the core's 9 ns).
It turns 0 at the third ``ring_clk`` edge of its reset, before the ring
reset ends, as the ring chapter's minimum lengths say. The bench's check
gates every control output on the core reset alone, which holds in
two-state runs only; the design is not at fault, and the check was left as
it is.

.. code-block:: sh

   bash tests/reset_random/run.sh            # seeds 1 to 8
   bash tests/reset_random/run.sh 11 12      # other seeds

Scan shift check
----------------

``tests/scan/run.sh`` takes the stitched netlist, by default the placed
``build/flow/6_place.v``, and first traces every chain with
``tests/scan/chains.py``. From ``scan_out[i]`` it follows buffers, inverters
and scan flops back to ``scan_in[i]``, and counts the flops and the
inversions on the way. The ASAP7 scan flop (SDFH) has only a QN output, so a
chain with an odd number of flops inverts. The trace fails on any other cell
or a constant in the path, on a chain without flops, and when a flop of the
netlist is on no chain. The lengths and inversions go into a generated
package in ``build/scan``.

The testbench then holds ``scan_en`` at 1 and shifts all eight chains at
once at 100 MHz on both clocks. It shifts in zeros until every chain is
flushed, a single one, zeros until the one has left the longest chain, and
then random bits. Each chain passes when the one appears on its
``scan_out`` after exactly as many shifts as it has flops, and when every bit
after the flush equals the bit shifted in that many shifts earlier, inverted
for an inverting chain. The whole walk is done twice, once with the ``clk``
edge first and once with the ``ring_clk`` edge first. A chain that mixes the
two clocks then hands a bit on within one shift in one of the two passes
and comes out short.

.. code-block:: sh

   bash tests/scan/run.sh                          # build/flow/6_place.v
   bash tests/scan/run.sh NETLIST

Broken copies of a placed netlist fail as they must: one flop's scan enable
tied low, the last flop of chain 7 moved to ``clk``, a scan output tied to a
constant, a chain shorted from its input to its output, and a missing file.

The scan shift does not cover capture, so it gives no fault coverage, and it
runs without delays, so shift timing and the ``scan_en`` tree are left to
sign-off timing in the shift mode. The order of the flops along a chain is
the flow's choice and is not checked here.

Erasure run
-----------

Since release 1.1 the block erases every register that a secret can reach
once a request has ended (control chapter, "Erasure"). The bench's run
``erasure`` ends requests in eleven ways and checks each response. In normal
mode it answers an ERROR without a program, an ERROR after a failed
POINT_CHECK, an abort during a CERTIFICATE response and a core reset in the
middle of a KEYGEN ladder (with the ephemeral key n-2, so that the ladder
bit left behind is 1). From the debug state at start step 383, and checked
against the model, it completes a signed MEASUREMENTS and a KEY_EXCHANGE,
and aborts the signed MEASUREMENTS in its SIGN and the KEY_EXCHANGE in
KEYGEN, in ECDH, right after the DHE message and in its SIGN. The key and
DRBG sources leave their last beat on the link between beats in this run, as
a real vault or DRBG may, so that a slice which took an idle bus would show
it.

Built with ``ERASURE_CHECKS``, the run also reads, after every ending, each
register of the trace (``scripts/secret_registers.py``), through checks that
``tests/erasure/checks.py`` writes from the trace. Every register must read
zero, the key register the key loaded, and the registers of the multiplier
and the add/subtract unit what they read after the erasure that follows
power-on, before any key, nonce or request entered the block: the wipe's
zero operands leave the multiplier's sign and quotient constants and the
adder's comparison flag in a few of them. A monitor of the programs also
confirms which program each abort met, and prints the abort and erasure
figures. ``make erasure`` builds and runs it on the RTL of ``rtl/`` with the
bench of ``tb/`` (``tests/erasure/run.sh``), with the trace that ``make
secret-list`` checks against the interface document's table. It is a step of
``make signoff``, and until release 2.1 it was one of CI too; it takes 7 to
24 minutes, most of them building the bench with its register checks, and
left CI for its time.

Without ``ERASURE_CHECKS`` the run refers to nothing inside the design, so
sign-off runs it on the RTL and the netlists like every other run.

The run was seen to fail on release 1.0's RTL, which keeps the words in
every group of the trace, and it passed all 144 checks on release 1.1
(run record "Erasure ECO").

Every sign-off run shows that failure again. The ``[[fault]]`` of the
sign-off configuration plants ``tests/faults/erasure_release_1_0.patch`` in
a copy of the project. The patch reverses the erasure change, so that
``rtl/`` of the copy is release 1.0's RTL byte for byte. ``make erasure``
must pass on a clean copy, and on the planted one it must fail and print
``FAIL  rst_n in KEYGEN / u_pmul.u_seq``. Run by hand with the patch
applied, the erasure run passed 51 of the 144 checks and failed 93.

Resets while fm_wdata holds a secret
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 erases the control's field-memory write register ``fm_wdata``
at a core reset and at DEBUG_ENTER's key clear (interface document,
"Erasure"). The register holds each word of a field-memory write for two
cycles, from the request to the datapath's acknowledge. A reset in one of
those cycles is the only case in which the change shows, so the bench places
a core reset of the minimum length (9 cycles) in each such cycle in turn.
The runs are in ``eco/tb.patch``, which creates ``tb/spdm_tb_fm_wdata.svh``
in the copy's bench.

The resets are placed from events at the ports, so that the same runs work
on the RTL and on netlists. For d and k the event is the last beat of the
digest that SIGN loads, and for k_e the last beat of RandomData taken from
the DRBG link. ``rst_n`` falls a set number of edges after the event, and
the control takes the reset at the third edge after that. The words of one
value follow each other three cycles apart, so the twelve cycles of d lie
at 20, 21, 23, 24 and so on up to 36 edges after the digest, those of k at
38 to 54, and those of k_e at 4 to 20 edges after RandomData.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - run
     - what it does
     - cycles at 832 ps
   * - ``fm_wdata_signing``
     - a signed MEASUREMENTS in normal mode, with a vault key, cut by a
       reset in SIGN as the reference and then in each of the 12 cycles that
       hold a word of d and the 12 that hold a word of k. After each reset
       the vault sends the key again, and the store is locked and the
       connection made again.
     - 34,697
   * - ``fm_wdata_ephemeral``
     - a KEY_EXCHANGE with the generator as the requester's point, cut in
       KEYGEN and then in each of the 12 cycles of k_e. Each request after a
       reset passes its point check, which needs the 12 words of the point
       written whole. DEBUG_ENTER then follows the last reset as the first
       ring job after its erasure, and a test key written through FIELD
       words 24 to 29 reads back and loads with TEST_KEY.
     - 35,872
   * - ``fm_wdata_exchange``
     - two KEY_EXCHANGEs from the debug state at start step 384, where
       KEYGEN and ECDH run no loop iteration. The first is cut in the first
       cycle of d in its SIGN. The second is the first request after that
       reset, and it is cut in the last cycle of k.
     - 38,774

The cycle counts are the ones that each run prints at its end (``FIGURE
fm_wdata_signing_run_cycles`` and so on) in ``make eco-erasure``, so each
run fits the specification's 50,000 cycles of a test. Sign-off takes
no more than twelve runs, and ``design.json`` already has twelve, so in the
copy's description (``eco/design.patch``) the erasure run carries
``+fm_wdata`` and plays all three after its own endings. It then takes
about 291,000 cycles (242 µs at 832 ps) against its limit of 400,000.
Without the register checks the runs see only the ports: no response to a
request cut by a reset, the erasure after each reset, the point check that
passes, and the test key's FIELD words and STATUS after DEBUG_ENTER.

Built with ``ERASURE_CHECKS`` the runs also watch ``fm_wdata``. In each
reference request they record the cycles in which it holds a word of the
value, which must be exactly the planned ones. After each reset they
require that the reset met a word of the value, and then read every
register of the trace as the erasure run does, ``fm_wdata`` among them, and
again after the DEBUG_ENTER. ``tests/erasure/run.sh`` runs every run that
the bench lists in ``erasure_runs.txt``. The copy's bench lists ``erasure``
and the three runs, and ``tb/`` has no such list, so ``make erasure`` runs
the erasure run alone.

``make eco-erasure`` passed all 665 checks: 181 in ``erasure``, 300 in
``fm_wdata_signing`` (25 endings of 12 register groups), 156 in
``fm_wdata_ephemeral`` and 24 in ``fm_wdata_exchange``, and the four ends
of run. The same bench on release 4.0's RTL of ``rtl/``
(``tests/erasure/run.sh rtl/files.f build/eco/tb``) passed 624 and failed
41: the group ``u_ctrl`` after 37 of the 38 resets in the planned cycles
and after the DEBUG_ENTER that follows the last reset of k_e, whose
registers are read only after it (38 groups, in each of which ``fm_wdata``
was the only register not at zero), and the ends of the three runs. Every
check of the ``erasure`` run itself passed there, as did the reference
resets in SIGN and in KEYGEN, which meet ``fm_wdata`` after its words have
left.

The sign-off configuration of release 4.1 shows the failure again with the
``[[fault]]`` ``erasure_release_4_0``. It copies ``rtl/spdm_ctrl.sv`` over
the copy's patched one, and ``make eco-erasure`` must then print ``FAIL  rst_n
with d word 0 in fm_wdata, cycle 1 / u_ctrl``.

Not run one by one: the other 22 cycles of d and k in a KEY_EXCHANGE's
SIGN, which are the cycles of the signed MEASUREMENTS' SIGN, since both
requests call the same steps. Each would cost a KEY_EXCHANGE of about
17,000 cycles at start step 384. A reset in the cycles that hold a word of
a digest or a point is not run either, because these are public.
DEBUG_ENTER's own clear of ``fm_wdata`` cannot be told apart from the
reset's. DEBUG_ENTER is taken only from idle, when the register of release
4.1 already reads zero, so on release 4.0's RTL the check after DEBUG_ENTER
fails only because of the reset before it.

Scan dump after a request
-------------------------

``tests/scan_dump/run.sh`` reads the scan chains of a netlist the way an
attacker with the scan ports would. The testbench run ``scan_dump`` plays a
KEY_EXCHANGE and a signed MEASUREMENTS to their end, stops both clocks low,
raises ``scan_en`` and shifts every chain out at the shift mode's 100 MHz,
64 shifts past the longest chain. It writes the bits seen on ``scan_out``
and the run's private key d, the ephemeral key k_e, the nonce k of each
signature and the shared secret. A second run of the same netlist shifts
the chains out right after the erasure that follows power-on, as the
reference. Neither run is in ``design.json``, because the RTL has no chains.

By default the requests are those of the scenario ``debug_log_reset_b`` up
to its first signed MEASUREMENTS, from the debug state with start step 383
and the test key, which takes seconds. With ``SCAN_DUMP_VAULT=1`` they run
at full length with the vault's key, which takes minutes.

``tests/scan_dump/check_dump.py`` traces every chain of the netlist as the
scan shift check does, keeping the inversion from each flop to ``scan_out``,
and maps the bits back to registers by the synthesized flop names. It fails
on a chain whose bits do not come through after exactly its flop count, on
a register of the trace that does not read zero (the multiplier's and the
adder's: what they read in the reference), and on any aligned 32-bit word
of a register outside the key register that equals a 32-bit piece of d,
k_e, either k or the shared secret. The key register is reported: it holds
d by design (interface document, "Erasure"). Every register starts at zero
in these runs, so only what a run left behind shows. ``make
final-scan-dump`` runs it on the final netlist ``build/flow/final.v`` with
the RTL of ``rtl/`` and the bench of ``tb/``, as a step of ``make signoff``.
``make final-scan-dump-vault`` is the full-length run with the vault's key,
and ``make release`` calls it after the release bars.

On release 1.0's final netlist, with release 1.1's bench, it fails: data of
the last operations is found in 62 registers of the trace, the low 64 bits
of the signed MEASUREMENTS' nonce in the DRBG slice, and the low 64 bits of
the shared secret in the assembler's ``pass_data``. On the ECO's netlist it
passed, and so did the full-length run, which was run by hand (run record
"Erasure ECO"). On release 2.0's final netlist, with its chains stitched by
clock leaf, ``make final-scan-dump`` passed all 106 checks in the sign-off
of run 016, and ``make final-scan-dump-vault`` passed them too in its
release run, which took about 5.5 minutes.

Release 2.1 adds two endings, chosen by ``SCAN_DUMP_AFTER``. With
``reset`` the bench pulses the core reset for the specification's minimum of
9 cycles after the requests and waits for the erasure that follows it; with
``debug_enter`` it enters the debug state while the vault offers d again, and
waits 40 cycles so that a link left open would have taken beats. The bench
change for these endings is ``tests/scan_dump/bench.patch``, which the run
applies to its copy of the bench. With ``--key-erased`` the checker then
also requires every flop of the key register (384) and of the key slice
(66 data bits in each of two entries and both valid flags) to read zero,
runs the 32-bit word search over the key register too, and searches every
chain for a 64-bit run of each secret in any alignment, both directions and
straight or complemented, once on the flops' own values and once on the
bits as they leave ``scan_out``. ``make final-scan-dump`` runs both
endings on the final netlist with the RTL and bench of the head, and ``make
final-scan-dump-vault`` runs them at full length (at release 2.1's commit
these were ``make eco-final-scan-dump`` and ``eco-final-scan-dump-vault`` on
the patched copies).

On release 2.1's netlist both endings passed 116 of 116 checks, at full
length too; on release 2.0's netlist the reset ending failed 2 (the key
register holds d, and 12 words of it are found) and the DEBUG_ENTER ending
8 (the key register, and the slice holding d's first two beats with both
flags set). The sign-off configuration of release 2.1 runs the reset ending
on release 2.0's netlist as a planted fault, which must fail. The 64-bit run
search was first seen failing only on an input planted by hand (d's top 64
bits written into one chain's flop values, and a complemented piece into
another chain's output bits). It now has a committed planted dump,
``tests/cases/scan_dump_run`` with its generator: a small netlist whose
chain 1 holds 64 bits of a secret in a row and nothing else wrong. ``make
scan-dump-planted`` (CI and ``make signoff``) passes only if the checker fails
on exactly that run, and the same dump with the run cut to 63 bits passes
every check. On the real layouts no register lies more than 24 flops
in a row on a chain, so the search passes on release 2.0 although its key
register holds d, and the zero rule is what fails there. The longest run of
d found on any chain was 32 bits, which is what chance gives over the
windows searched.

For release 4.1 the reset no longer comes after the requests have ended.
After them the bench sends one more signed MEASUREMENTS, and ``rst_n``
falls 17 edges after the last beat of its digest, so that the control takes
the reset in the first cycle in which ``fm_wdata`` holds d's word 0 (the
placement that the erasure run's ``fm_wdata_signing`` measures). The
DEBUG_ENTER ending enters the debug state after such a reset. Both the
debug-state and the full-length runs do this. With ``--fm-wdata-erased``
the checker requires the 64 flops of ``fm_wdata`` on the chains and at zero,
and runs the word search over it. Without the option it reports what
``fm_wdata`` holds and leaves it out of the word search, since up to release
4.0 the register keeps the word. ``make eco-final-scan-dump`` (both
endings, as ``eco-final-scan-dump-reset`` and ``eco-final-scan-dump-debug``)
and ``make eco-final-scan-dump-vault`` pass the option through
``SCAN_DUMP_FM_WDATA_ERASED=1``, and ``make final-scan-dump`` does not.

On release 4.1's final netlist both endings passed 117 of 117 checks, and so
did the full-length run (about 50 s of simulation for each ending). With the
option on release 4.0's final netlist each ending failed 2: ``fm_wdata``
holds d's word 0 (``0deb060011112222`` of the test key, and
``2b1d5eed0f0f0f0f`` of the vault's key at full length), and the word search
finds its two halves. Without the option, ``make final-scan-dump`` on
release 4.0's netlist passes 115 of 115 in each ending and notes that
``fm_wdata`` holds a word of d. The ``[[fault]]`` ``scan_dump_release_4_0``
of release 4.1's sign-off configuration copies release 4.0's final netlist
over the change's and requires ``make eco-final-scan-dump-reset`` to fail
with ``FAIL  u_ctrl.fm_wdata``.

What it does not cover:

* Only flops on the chains are read. The field memory and the other macros
  are not scanned, and their erasure is checked by the testbench.
* The word search finds a value only where a register holds it as plain
  aligned 32-bit pieces. Values in Montgomery form, shifted, split between
  registers or in carry-save form are caught only by the register rule, and
  only in registers of the trace.
* Its link models drive 0 on ``key_data`` and ``rng_data`` between beats,
  which the erasure run does not.
* The chains are read once, after the requests have ended. A scan entered
  during a request sees whatever is in flight, which is out of the erasure's
  scope.
* The default run skips all ladder steps but one, so its scalars and secret
  are not valid ones, although the registers it leaves behind are those of
  the same final operations. The full-length run with the vault's key is a
  step of ``make release`` only, not of ``make signoff``.

