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
that every control output is known once the reset of its own domain has
ended. The core domain's outputs are sampled on ``clk`` after ``rst_n``,
and ``ring_out_valid`` and ``ring_out_data`` on ``ring_clk`` after
``ring_rst_n``. Each run is chosen by ``+test=NAME`` and ends with ``BENCH
PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it checks
   * - ``workload``
     - mailbox traffic beside a busy multiplier, the multiplication interval
       of the element count, and the figures ``FIGURE modmul_cycles`` to
       ``FIGURE key_exchange_cycles``
   * - ``modmul``
     - nine multiplications mod p and nine mod n on edge operands, and one
       with every slot loaded, each product checked and every count equal to
       MODMUL's; CLEAR after power-on and started over the ring
   * - ``doe``
     - back-pressure, discarded objects, errors and aborts, the log filled to
       its limit after an aborted GET_CERTIFICATE, and store writes after LOCK
       refused while a slow response reads the store; the end of each abort
       in a response at the ports
   * - ``resets``
     - each reset alone in mid-traffic, an access in the first cycle
       after it, and two ring reads back to back while ``rst_n`` is held,
       the first answered abandoned and the second busy (two parts). A
       signed MEASUREMENTS in the debug state after an aborted one, with its
       digest from the cycle after its message, matches the model bit for bit.
       LOCK takes a layout with no blocks and MEAS_WORD inside the chain, and
       refuses one whose blocks start in the chain's last word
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
       ``rst_n`` is low for nine periods of ``+period_ns`` and ``ring_rst_n``
       for three ``ring_clk`` periods. Every other core reset alone is moved
       to where the ring side samples it only once, by no more than its
       length less the sweep's step, so that the resets still cover the
       whole transfer. At 832 ps the run fails unless that case and the
       two-sample case both occur in writes and in reads (at 1.0 ns nine
       cycles always span at least two ``ring_clk`` edges).
       ``+power_on=core`` or ``+power_on=ring`` holds the other reset 40 ns
       longer at power-on, so that one reset alone has its minimum length
   * - ``links``
     - framing of the key, digest and DRBG links across resets and aborts,
       the first values after power-on, a stray digest beat, and two locks
       after a core reset whose digests come from the cycle after their
       message, one of them with blocks of eight bytes sent as one beat
   * - ``debug``
     - a signed MEASUREMENTS from the debug state against the model, what
       the ring can read after it, debug entry and an abort in KEY_EXCHANGE
   * - ``exchange``
     - a whole KEY_EXCHANGE_RSP from the debug state, ResponderVerifyData
       included (in sign-off's list up to release 1.0; the erasure run
       contains it)
   * - ``erasure``
     - requests ended in eleven ways, each followed by its response checks
       (five parts, section "Erasure run"), run by the project's erasure
       check and not in sign-off's list
   * - ``key_edges``
     - key frames that a core reset or DEBUG_ENTER meets in their last
       cycles, and DEBUG_ENTER again in the debug state (section "Key
       frames in their last cycles"), run by the erasure check and not in
       sign-off's list

The SHA-384 engine model offers a digest 12 cycles after its message's
last beat was taken. The documents give the engine no least latency, so the
digest cases of ``links`` and ``resets`` also set it to 1, where the first
beat comes in the cycle right after the message. The model records when
each digest's beats were taken, and these cases fail unless all six were
taken in the six cycles after the message. A message of one beat comes
only from a lock whose measurement blocks total eight bytes or less, which
the layout check accepts because it reads only sizes and indices. Every
other message that the block sends is longer than eight bytes.

The layout check at LOCK (protocol chapter, "Certificate store") shows at
the ports in the store's HASH messages and in the answers to the requests
that need the store. The scenario ``store_invalid`` (``transcript``) has
blocks that do not end at MEAS_BYTES. ``store_full``, which only the long
runs play (``make test-long``), has CHAIN_BYTES at 6,144 and one byte over.
``store_start`` (part 1 of ``resets``) tests the rule on where the blocks
start from both sides. A layout with no blocks and MEAS_WORD 0, inside the
chain, must be locked, hashed and served, since the rule holds only with
blocks. After a core reset, the three blocks of the model's test store from
word floor(C / 8), the word that holds the chain's last two bytes, must be
refused. Every other layout of the bench that meets the other rules puts
MEAS_WORD at word ceil(C / 8), with blocks or without, so a decoder that
applies the rule when MEAS_BYTES is 0 in place of when it is not behaves
the same in every other run. It fails part 1 of ``resets`` at its watchdog,
still waiting for the chain's HASH message, and the sign-off configuration
plants it as the fault ``tests/faults/layout_start_rule.patch``. Copies of
the decoder with the rule removed, and with it applied to every layout, also
fail that run (commit 4e0e1f5). The first answers GET_DIGESTS with DIGESTS where ERROR
Unspecified is due. No run of the bench sends a layout with CHAIN_BYTES under
53, MEAS_BYTES over 1,016, MEAS_COUNT over 254, only one of MEAS_BYTES and
MEAS_COUNT at 0, or blocks that end past word 767, and only the model's own
tests refuse such layouts.

The runs that sign-off executes are the ``bench`` entry of ``design.json``.
Twelve is the most that sign-off takes, so new checks go into the run whose
subject they share. Each run prints the cycle at which it ends (``run NAME
ends at cycle N``) just before its last line. Since release 1.1 the list
holds ``erasure`` in place of ``exchange``, and the erasure run plays the
exchange run's KEY_EXCHANGE, the GET_DIGESTS after it and the check that
only r and s remain in the field memory. In release 1.0's bench check all
twelve together simulated for 6.2 s in Verilator, and the longest,
``modmul``, took about 46,000 cycles (``doe`` 39,000).

From release 4.1 every run of the list stays within the specification's
50,000 cycles at 832 ps (section "Bench runs at the grade clock"). The
twelve runs of release 4.0 took 688,655 cycles together, more than twelve
runs of 50,000 hold, so the list can't keep every case. ``resets`` is cut
into two parts, which take its place and that of ``erasure``. The erasure
run, cut into five parts, and ``key_edges`` now run only in the project's
erasure check (``make erasure``, a step of ``make signoff``), which reads
their registers as well, and ``tb/run.sh`` runs them with the others of
``tb/plusargs.txt``. Without the erasure run, sign-off's bench check on the
twelve runs (``--only design,bench,coverage,mutants``) kept coverage at
2,985 of 3,044 lines and 1,582 of 1,643 branches and the mutant check at
26 of 30 and 19 of 20 in control logic, with the same survivors 0, 3, 13,
24 and 97, the same as with the erasure run in the list. What the list no
longer gives is sign-off's gate-level repeat of the erasure run on the
synthesized and final netlists. The scan dumps after a core reset and after
DEBUG_ENTER stand in for it on the final netlist.

Release 4.1's configuration ran the same list on copies of ``rtl/`` and
``tb/`` with its change applied, at commit 425437c (run 022). From release
4.2 on the change is in ``rtl/`` and ``tb/``.

A list of seventeen runs, with all seven parts, passed the bench and gave
the same coverage and mutant figures, but sign-off's design check fails it
(``fail bench/runs: 17 runs (at most 12)``, at commit 3c464ec).

Bench runs at the grade clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the 1.2 GHz grade every run of ``design.json`` carries
``+period_ns=0.832``. The bench draws each half period on its 1 ps grid, and
833 ps would give halves of 417 ps and a clock below 1.2 GHz. Sign-off adds the
configuration's 0.833 ns after the run's own plusargs, the bench takes the
first value it finds, and sign-off accepts 832 ps as within 1% of the stated
period. The project's own runs of the bench (erasure, random-start resets,
scan dumps, long runs) and the four-state reset check use the same clock.

The bench's default watchdog of 50,000 core cycles is the specification's
bound on a test, and every run of ``design.json`` keeps it. Up to release 4.0
``resets`` and ``erasure`` raised it to 100,000 and 400,000 cycles, since
they took 66,144 and 181,617 cycles at 832 ps. Both are now cut into parts,
which ``+part=N`` selects, and each part is a run of its own in
``design.json`` and ``tb/plusargs.txt``. The cuts fall between groups of
cases, and every case keeps its requests and checks.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - cases
   * - ``resets +part=1``
     - the scenarios ``chain_lengths``, ``store_start`` and ``abort``, with a signed
       MEASUREMENTS of the bench's own aborted before the last exchange of
       ``abort``
   * - ``resets +part=2``
     - each reset alone in traffic, from its own power-on, and the ring
       reset in the debug state's unsigned MEASUREMENTS
   * - ``erasure +part=1``
     - the endings in normal mode, then the signed MEASUREMENTS whole and
       aborted in its SIGN
   * - ``erasure +part=2``
     - the whole KEY_EXCHANGE and the GET_DIGESTS after it
   * - ``erasure +part=3``
     - the KEY_EXCHANGE aborted in KEYGEN, then in ECDH
   * - ``erasure +part=4``
     - the KEY_EXCHANGE aborted right after the DHE message
   * - ``erasure +part=5``
     - the KEY_EXCHANGE aborted in its SIGN

Up to release 4.0 the four aborts of the KEY_EXCHANGE followed the whole
exchange in one run. Each abort part now plays the scenario
``debug_key_exchange`` up to its KEY_EXCHANGE (the debug state, the test key
and start step 383, about 7,000 cycles) and sends the same requests from
there. Parts 2 to 5 of ``erasure`` also start with a power-on of their own,
after which the erasure check takes its reference of the multiplier's
registers (section "Erasure run"). Without ``+part`` either run still plays
every case in turn, in the order and under the limit that it had up to
release 4.0, for runs by hand. ``bash tb/run.sh erasure`` runs every listed
part.

Each multiplication of ``modmul`` loads two operands and reads the product
through the 250 MHz ring, and costs about 1,820 core cycles at 832 ps, of
which the program itself takes 169. Up to release 4.0 the run played twelve
lines of each vector file and took 51,952 cycles at 832 ps, so
``design.json`` ran it at 1.0 ns. It now plays nine lines of each, every
third line from the fifth of ``modmul_p.txt`` and from the seventh of
``modmul_n.txt``. The p cases then include a = p, and the n cases a =
2^384 - 1 with b = n - 1, and both include a random pair. It still compares
every product with the model's, requires every multiplication of both moduli
to take the same count, MODMUL's figure for the element count, and prints
``FIGURE modmul_p_cycles 166`` and ``FIGURE modmul_n_cycles 166``. Every
line of both files is played in the long run ``datapath`` (``make
test-long``), which also requires all 134 multiplications to take the same
count.

Every figure that the bench prints, the erasure check's included, is the
same at 832 ps as at 1.0 ns. Among them are the multiplication interval of
166 cycles for p and n, the ladder step of 2,847, step 383 of key generation
at 10,954 and the scalar multiplication at 1,162,941. The workload run's
``key_exchange_cycles`` adds up the issue counts of a KEY_EXCHANGE's four
programs for sign-off's throughput goal, and leaves out their other cycles.
A whole KEY_EXCHANGE_RSP, from the request's last DWORD to the response's
last DWORD, took 3,568,204 cycles in the long run ``long_key_exchange``
(``make test-long``), whose SHA-384 engine answers 12 cycles after each
message, timed by a monitor of the two ports added for run 023. The runs
themselves grow, because each one loads or reads
the block through the 250 MHz ring, and a ring transfer spans 20% more core
cycles at the faster clock. The lengths below are the smallest
``+watchdog`` under which each run of ``design.json`` still passes, less
one, from the RTL bench of commit f62f3e0 built by ``tb/run.sh``, and for
the parts of ``resets`` and ``erasure`` from that of commit e3b7164. The row
of ``modmul`` is from the bench of commit 9ee0386, which added its CLEAR
checks, measured in the same way on a build without C++ optimization.

.. list-table::
   :header-rows: 1

   * - run
     - cycles at 1.0 ns
     - cycles at 832 ps
     - room under 50,000 at 832 ps
     - watchdog in sign-off
   * - ``workload``
     - 43,332
     - 45,371
     - 4,629 (9.3%)
     - 50,000
   * - ``ladder``
     - 42,424
     - 45,770
     - 4,230 (8.5%)
     - 50,000
   * - ``modmul``
     - 37,588
     - 41,673
     - 8,327 (16.7%)
     - 50,000
   * - ``doe``
     - 40,068
     - 42,809
     - 7,191 (14.4%)
     - 50,000
   * - ``resets +part=1``
     - 39,455
     - 43,493
     - 6,507 (13.0%)
     - 50,000
   * - ``resets +part=2``
     - 30,419
     - 32,958
     - 17,042 (34.1%)
     - 50,000
   * - ``reset_min``
     - 40,284
     - 47,971
     - 2,029 (4.1%)
     - 50,000
   * - ``links``
     - 38,934
     - 40,700
     - 9,300 (18.6%)
     - 50,000
   * - ``transcript``
     - 44,903
     - 49,137
     - 863 (1.7%)
     - 50,000
   * - ``debug``
     - 46,243
     - 49,065
     - 935 (1.9%)
     - 50,000
   * - ``points``
     - 46,489
     - 47,403
     - 2,597 (5.2%)
     - 50,000
   * - ``scalars``
     - 33,571
     - 34,513
     - 15,487 (31.0%)
     - 50,000
   * - ``erasure +part=1``
     - 44,589
     - 46,176
     - 3,824 (7.6%)
     - 50,000, erasure check
   * - ``erasure +part=2``
     - 44,156
     - 45,544
     - 4,456 (8.9%)
     - 50,000, erasure check
   * - ``erasure +part=3``
     - 40,762
     - 41,685
     - 8,315 (16.6%)
     - 50,000, erasure check
   * - ``erasure +part=4``
     - 28,387
     - 29,310
     - 20,690 (41.4%)
     - 50,000, erasure check
   * - ``erasure +part=5``
     - 40,733
     - 41,656
     - 8,344 (16.7%)
     - 50,000, erasure check
   * - ``key_edges``
     - 8,074
     - 8,688
     - 41,312 (82.6%)
     - 50,000, erasure check

The row of ``key_edges`` was measured in the same way on release 4.0's RTL
with release 4.1's bench, the row of ``reset_min`` on the bench of commit
995a96e, whose core resets last nine periods of ``+period_ns``, and the
row of ``links`` on the RTL and bench of commit e57c3f7, and the row of
``resets +part=1`` on those of commit 4e0e1f5, which added ``store_start``.

Note that ``reset_min``, ``transcript`` and ``debug`` come within 4.1% of the
50,000-cycle bound at 832 ps, and part 1 of ``erasure`` within 8%, so a
change that lengthens a ring transfer would take them over it. The whole
runs without ``+part`` take 76,461 cycles (``resets``, commit 4e0e1f5) and
181,617 cycles. A run added to ``design.json`` gets its row here,
measured in the same way.

Other element counts
~~~~~~~~~~~~~~~~~~~~

The multiplier's element count (``MUL_ELEMENTS`` of ``spdm_top``, 1 to 3)
does not show at the ports, so the bench is told it with
``+mul_elements=N``. Without it the bench takes 2, the count that
``design.json`` builds. Five figures follow from the multiplication time of
the multiplier chapter. CLEAR is 100 cycles for the words and WIPE, which is
a multiplication and 16 cycles, and the two figures of the control chapter
("Erasure" and "Abort time") add 3 and 8 cycles to CLEAR.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - figure
     - 1
     - 2
     - 3
     - checked in
   * - multiplication interval
     - 310
     - 166
     - 121
     - ``workload``
   * - MODMUL_P in CYCLES
     - 313
     - 169
     - 124
     - ``modmul``
   * - CLEAR in CYCLES
     - 426
     - 282
     - 237
     - ``modmul``, after power-on and started over the ring
   * - STATUS idle after a core reset, cycles after ``rst_n`` rises
     - 429
     - 285
     - 240
     - every power-on
   * - ``doe_busy`` low after an abort with a request in hand and no
       program running
     - c+434
     - c+290
     - c+245
     - ``doe``, both aborts in a response

The STATUS figure can only be bounded, because a ring read is sampled at some
cycle between its request and its answer. A busy answer must have been asked
for before the figure, and an idle one answered after it. This sees a wrong
count only to within about one read: a one-element build told two elements
fails it (busy asked for 335 cycles after ``rst_n`` rose), and so does a
three-element build told one (idle answered after 335 cycles), but a
three-element build told two passes it. The other four checks failed in
every run that reached them with a wrong count. Waits that cover datapath
work are given for two elements and stretched by 310/166 at one element.

``make elements`` (``tests/elements/run.sh``, a step of CI) builds the bench
on copies of the RTL whose ``spdm_top`` has ``MUL_ELEMENTS`` at 1 and at 3,
since the bench may not override a parameter. It plays ``workload``,
``ladder``, ``modmul``, ``doe``, ``debug``, ``points`` and ``scalars`` on
each build, with ``+mul_elements`` and a watchdog of 200,000 cycles, three
runs at a time, and fails on any run that does not end cleanly with ``BENCH
PASS``. The bench is built without C++ optimization, which takes about a
minute a build where ``tb/run.sh`` takes four, while the runs take about ten
times longer. ``ELEMENTS`` chooses other counts, and run names on the
script's command line other runs. ``resets``, ``reset_min``, ``links`` and
``transcript`` are left out to keep CI short. They exercise resets, links
and the log, where the element count changes only how long each CLEAR and
the one signature of ``transcript`` take, and at two elements all four pass
with the figure checks. The erasure run's parts and ``key_edges`` serve
their purpose only with the register checks of ``make erasure``.

The table gives the cycle at which each run ended (``run NAME ends at cycle
N``) at 832 ps, at commit dcdde5a. The column for two elements is from the
same script with ``ELEMENTS=2``. At one element five runs go past the
specification's 50,000 cycles of a test, which is why the script raises the
watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - 1 element
     - 2 elements
     - 3 elements
   * - ``workload``
     - 70,179
     - 45,372
     - 37,506
   * - ``ladder``
     - 60,771
     - 45,771
     - 41,040
   * - ``modmul``
     - 44,847
     - 41,674
     - 40,189
   * - ``doe``
     - 45,977
     - 42,809
     - 41,983
   * - ``debug``
     - 70,228
     - 49,065
     - 42,512
   * - ``points``
     - 80,235
     - 47,403
     - 37,206
   * - ``scalars``
     - 55,968
     - 34,513
     - 27,912

At three elements the workload run gives a multiplication interval of 121
cycles, a ladder step of 2,086, step 383 of key generation at 8,033 and
KEY_EXCHANGE at 2,612,577 cycles, and at one element 310, 5,295, 20,314 and
6,635,937. At both counts the products of ``modmul``, the ladder steps of
``ladder``, the signed MEASUREMENTS of ``debug`` and the whole KEY_EXCHANGE
of ``points`` (KEYGEN, ECDH and SIGN from start step 383) match the model
bit for bit.

On the RTL of b544b68 the add/subtract unit's check in ``spdm_top``
required each b word to come after its a word. ``make elements`` then failed
``workload``, ``debug``, ``points`` and ``scalars`` at three elements, each
stopped by that check, and passed the other twelve runs.

Release 2.1's bench
~~~~~~~~~~~~~~~~~~~

Release 2.1's bench was ``tb/`` with ``eco/tb.patch`` on a copy, and
``eco/design.patch`` gave the ``reset_min`` run a random start state of every
register (a fixed seed of the simulator, 7). From release 3.0 on both are in
``tb/`` and ``design.json``. The new cases went into existing runs, so the
list stayed at twelve:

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

Release 4.1 closes the two gaps that release 2.1's bench left. The
bit-exact signature with a vault key taken in the first cycle after a core
reset needs the full-length ladder, so it is an entry of the long runs
(``make test-long``). It plays ``long_signed_measurements`` with
``+key_after_reset``, which first cuts a key frame with a core reset and then
offers the scenario's key from the first cycle after a second one. Run once
at 832 ps with the long runs' plusargs, it passed, the scenario ending at
cycle 1,249,830 after 22.4 s of simulation. The single-cycle cases of the
design review's finding F1 and the second DEBUG_ENTER of finding F4 are run
one by one in ``key_edges`` (below).

The mutants drawn on the patched RTL (sign-off's default seed) gave 26 of 30
caught, and 19 of 20 in control logic. The survivors are 0, 3, 13, 24 and 97,
the same units as release 2.0's; 13 is the match of word 2 in the key
register's write, which the proof ``keyin_words`` settles (table below).
``make formal`` runs the four proofs and their broken variants on this RTL
(at release 2.1's commit ``make eco-formal`` ran them on the patched copy), where ``keyin_words`` meets the erasure and the shut link, and
all ten results are as required. Mutant 98 (an entry of the ring link's
queue) survived the first draws of the patched bench and is caught by the
pairs of reads added to ``resets``.

Key frames in their last cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``key_edges`` puts the last cycles of a key frame against a core
reset and against DEBUG_ENTER's key clear, one case at a time, each with its
own label and checks. The bench numbers the ``clk`` edges and records at the
port on which edge the sixth beat was taken, so a case that misses its cycle
fails instead of passing as another case.

A core reset reaches the key logic at the third ``clk`` edge after ``rst_n``
falls at the port (interface document, "Erasure"). The key slice passes a
beat on one cycle after taking it, and the verdict on the key comes one cycle
after the sixth beat (control chapter, "Key and nonce intake"). The four
reset cases first load a valid key, let the vault's next frame send five
beats, and then offer the sixth for a chosen edge:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - case
     - the reset reaches the key logic
     - the sixth beat
   * - ``rst_n at the sixth key beat``
     - at the edge that would take it
     - not taken, since ``key_ready`` is low while the synchronized reset
       is low, and dropped after the reset
   * - ``rst_n at the sixth key beat's write``
     - one edge later, as it is written into the key register
     - taken at its edge
   * - ``rst_n in the key's verdict cycle``
     - two edges later, as the status is judged
     - taken at its edge
   * - ``rst_n one cycle after the key's verdict``
     - three edges later, with the key valid for one cycle
     - taken at its edge

In every case the frame is lost whole (interface document, "Link framing
after reset"). ``key_ready`` must be low at the second edge after ``rst_n``
rises and high at the third, the first cycle after the synchronized reset.
Once the CLEAR after the reset has ended, STATUS bits 4 to 6 must read 0,
and a whole frame sent again must be taken and judged valid.

The three DEBUG_ENTER cases start from a core reset, let a frame send five
beats and offer the sixth for an edge near the key clear. The first
DEBUG_ENTER after a core reset leaves the link open up to and including the
clear's cycle, and the clear erases the key register and flushes the slice:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - the sixth beat
   * - ``sixth beat one cycle before the key clear``
     - taken at its edge. The frame completes in the CLEAR and is erased
   * - ``sixth beat in the cycle of the key clear``
     - taken at its edge, in the link's last open cycle, and dropped
   * - ``sixth beat one cycle after the key clear``
     - never taken, since ``key_ready`` is low in the debug state

After each, STATUS must show the debug state and no key, and from the key
clear to the next core reset ``key_ready`` must stay low and no beat may be
taken. The key clear is the last edge at which ``key_ready`` is high. Its
delay from DEBUG_ENTER's ring write depends on where the ring edge that
sends the write falls in the ``clk`` cycle, because the write crosses a
synchronizer. The bench therefore measures the delay on a first DEBUG_ENTER,
sends every later write from a ring edge at the same place in the cycle (at
832 ps such an edge comes every 26 ring cycles) and offers the sixth beat
for the edge that the delay gives. If the clear then falls on another edge,
the case is tried again after a core reset, four times at most. In this
revision each case was placed at its first try after the measurement, at
832 ps and at 1.0 ns, for seeds 1 to 8.

The last case, ``DEBUG_ENTER in the debug state``, follows the third. A test
key is written into S4 and loaded with TEST_KEY while the vault offers a
frame, and then DEBUG_ENTER is written again. The write must be taken, and
STATUS must show the debug state with no key. S4 must read zero, TEST_KEY
alone must then load zero and set bit 5 (out of range), and S4 written and
TEST_KEY set again must set bit 6. ``key_ready`` must stay low through the
second CLEAR, and no beat may be taken.

The key register and the slice are not visible at the ports. ``make
erasure`` runs ``key_edges`` with ``ERASURE_CHECKS`` as well, and after each
case every register of the trace must read zero (the key register, after a
frame sent again, that frame's key), as in the erasure run. In this
revision ``make erasure`` passed all 327 of its checks, 145 of them from
``key_edges``.

Every check of the run was seen to fail on a bad input, a copy of release
4.0's RTL or of the bench in the build folder with one change, run at
832 ps. The register checks were run through ``tests/erasure/run.sh`` with
the copy's file list, the others in the plain bench build. The copies are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - bad input
     - what failed
   * - key register not cleared by the core reset
     - the register check of ``u_ctrl.u_keyin`` after each reset case,
       with nothing seen at the ports
   * - key register not cleared by the key clear
     - the same check after the three DEBUG_ENTER cases and the second
       DEBUG_ENTER
   * - low word of the key register never written
     - the same check after a frame sent again
   * - key status not cleared by the key clear
     - STATUS after the sixth beat one cycle before the key clear and after
       the second DEBUG_ENTER (0xc2, with bit 6 set)
   * - frame position not cleared by the core reset
     - STATUS after ``rst_n at the sixth key beat`` (0x90), since the beat
       offered again after the reset completed the frame
   * - ``key_ready`` not held low in the debug state
     - ``key_ready`` high once DEBUG_ENTER is answered, the sixth beat
       taken one cycle after the key clear, and the watch of the debug state
       (``key_ready`` high, 7 beats taken)
   * - ``key_ready`` high in the cycle before the synchronized reset ends
     - ``key_ready`` at the second edge after ``rst_n`` rises, in all four
       reset cases
   * - the slice released one cycle after the synchronized reset
     - ``key_ready`` at the third edge after ``rst_n`` rises, in all four
       reset cases
   * - ``key_ready`` high throughout the core reset
     - the port check that nothing is taken in reset, which stops the run
   * - key beats always held in the slice
     - ``key_ready`` after five beats, and STATUS after a whole frame
   * - TEST_KEY ignored
     - STATUS with the test key, after TEST_KEY without S4 and after S4
       and TEST_KEY again
   * - DEBUG_ENTER in the debug state answered without its CLEAR
     - STATUS after the second DEBUG_ENTER (0xc2), S4, and TEST_KEY without
       S4 (bit 6 set again)
   * - bench: the sixth beat offered one cycle early
     - the edge of the sixth beat in all seven cases (taken in reset, taken
       one edge early, taken one cycle after the key clear)
   * - bench: the sixth beat offered one cycle late
     - the check that it is offered in time, in all seven cases
   * - bench: frames sent without ``key_first``
     - STATUS after a whole frame, first and sent again
   * - bench: DEBUG_ENTER written at any place in the ``clk`` cycle
     - the first DEBUG_ENTER case, not placed in four tries

The run is not in sign-off's list, so it is not run on the netlists, does
not count towards coverage and catches no mutant there. Only ``make
erasure`` sees the key register and the slice. The cases start from an empty
slice, since DEBUG_ENTER is taken only from idle, and the reset cases meet
the sixth beat alone, not a reset in the middle of a frame, which ``links``
covers. The key clear's delay is measured at one place of the ring edge in
the ``clk`` cycle, and other places are left to the other runs'
DEBUG_ENTERs.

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
     - its read data select follows the last read. The proof
       ``cert_select`` below shows, for any inputs, that the select is the
       same as if it moved on every read
   * - a held a or b operand word of the add/subtract unit is used by its
       addition before the next one lands, and no word is held outside READ
     - the unit pairs its operand words by arrival, and either word may come
       first. The proofs ``addsub_operands`` and
       ``addsub_operands_datapath`` below show these checks for any grants
       of the read ports and in the datapath at 1, 2 and 3 elements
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
"Checks seen to fail"). The add/subtract unit's three checks were seen to
fail in the bench, each on a copy of ``spdm_mod_addsub`` with one change: the
a check in ``workload`` when the unit reads its a word again while the b
word waits, the b check in ``debug`` and ``workload`` at three elements when
it reads its b word again while the a word waits, and the check outside
READ in ``modmul`` and ``workload`` when the a word stays held after its
addition. The b check needs three elements, because at two the b word of
these runs never comes first.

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
caught by the bench. The other five are shown to have no effect by proofs.
Three are proofs on their unit, with their assumptions about the
neighbouring units held by checks in the RTL. The other two take in the
units that decide whether the case the mutant changes can occur at all,
and need no such check. The draw and the RTL's logic were left unchanged.
Release 1.0's mutant check (sign-off's ``--only mutants`` on release 1.0's
configuration, default seed, the same 50 mutants) then caught 26 of 30, and
19 of 20 in control logic, against 26 and 18 before.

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
     - the proof ``cert_select``. Store writes are refused from LOCK on,
       and the store is read only from LOCK on, by the lock job and by
       requests once the store is ready, so no cycle both writes and reads
       it. The proof takes the control, the assembler with its decoder and
       the store together, with any inputs at their other ports, and shows
       that the read select is the same with and without the mutant's
       update.
   * - 98
     - ``a_need`` of the add/subtract unit without ``state == READ``
     - the proofs ``addsub_ports`` and ``addsub_pairing``. The mutant also
       reads the a operand during CLR and FETCH, which leaves ``a_valid``
       set into the next operation. That changes a result only if the next
       operation's first b word arrives before its a word, which needs b to
       be a constant and both read ports to be busy in the first READ cycle.
       With two elements the multiplier holds both ports only at counts 1
       and 2 of a multiplication, two and three cycles after the sequencer
       issues it,
       and the first READ cycle comes two cycles after the sequencer issues
       the addition. The sequencer never issues in two consecutive cycles,
       so the two never meet. The proof ``addsub_ports`` shows this on the
       whole point-multiply datapath, with any program, start step and
       field-memory access, together with the other two places the extra
       reads could show: the ladder's scalar word is unchanged, and no read
       of the access port is displaced. It assumes that a core reset lasts
       at least two cycles, where the port's minimum is nine. The proof
       ``addsub_pairing`` then shows on the unit alone that, with a port
       free in the first READ cycle, the mutant pairs the same words and
       puts the same a word into each sum. The RTL's check that no operand
       word is held outside READ stops the bench on this mutant in the CLEAR
       after power-on, but the mutant check reads the RTL without its
       assertions, so there it survives.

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
98, settled by the proof as above.

Run again at this revision (``signoff run signoff/spdm_top_1200mhz.toml
--only design,bench,mutants``, default seed), the checks again caught 26 of
30 and 19 of 20, with the survivors 0, 3, 13, 24 and 97. The sign-off
command's own proof takes the mutated unit with free inputs, where mutant
97's extra reads show at once and 24 is left undecided. It reads none of
our proofs, so it still lists both as survivors.

The proofs of mutants 0 and 13 assume things that only the checks in the
RTL hold, and those are checked in the bench's traffic, not proved. The
proofs of 24 and 97 need no such check, and assume only, for 97, the core
reset's minimum length. Where a mutant's effect was worked
out, a copy of the RTL with the same change was simulated; the reproduction
command of each survivor is in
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
and of small groups of units with SymbiYosys, reading the RTL through
Yosys's SystemVerilog frontend. The engine is ABC's PDR, which gives an
unbounded proof, and never Yices, which can pass a false property on wide
sums. Each proof starts from a reset in the first cycle and then takes any
inputs, except where its assumptions say otherwise. Beside each proof runs a
broken variant that must fail, so that a proof which has become vacuous
shows. The tasks of a proof are those of its ``[tasks]`` section, and a task
whose name starts with ``broken`` must fail. The script closes with a count
line. At commit 9040097 it took 11 min 38 s on a shared machine, 8 min 33 s
of it in ``addsub_operands_datapath``, whose three proof tasks took 59, 196
and 199 s. In a run of commit 98dddd5 under less load they took 40, 59 and
103 s. A missing tool, an error, a time-out or an undecided engine fails it.

Kit cells and memory macros are read as empty modules
(``tests/formal/kit_cells.sv``), so their outputs are free in every cycle.
The proofs that use them hold for any data those outputs carry.
``addsub_ports`` and ``addsub_operands_datapath`` also free every register
and memory that runs on a gated clock, which is the multiplier's datapath,
and drop the RTL's checks of that datapath's partial sums. Their broken
variants run ABC's bounded check to 40 cycles. For ``addsub_ports`` it finds
the 18-cycle counterexample in a few seconds, where PDR takes about a minute
and a half.

``addsub_ports`` and ``addsub_pairing`` are stated for the default of two
multiplier elements, the count that sign-off builds and draws its mutants
from. Their first property does not hold at three elements: the multiplier
then holds both read ports at counts 1 to 3 of a multiplication, and a
monitor in the ``debug`` and ``workload`` runs of a three-element build saw
50 operations whose first READ cycle found no port free (3 of them with a
constant b operand). A copy of ``addsub_ports`` with ``MUL_ELEMENTS`` at 1,
run by hand, passed in 23 s, and at 3 PDR gave no answer in 20 minutes.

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
   * - ``cert_select``
     - ``spdm_ctrl``, ``spdm_rsp_asm`` with its decoder, and
       ``spdm_cert_store``. The store's read select equals a follower that
       moves on every read, also in a cycle that writes. No assumptions
     - a copy of the control that takes store writes after the lock
   * - ``addsub_ports``
     - ``spdm_pmul``. In the first READ cycle of every add/subtract
       operation a read port is free. Beside followers of the extra a reads
       that ``a_need`` true outside READ would make, the ladder's scalar
       word is the same at each step, and no extra read falls in a cycle
       where the access port reads. Assumed: a core reset lasts at least
       two cycles
     - copies whose multiplier reads b word 3 at count 3, beside word 4,
       and whose ladder step subtracts a constant right after its first
       multiplication
   * - ``addsub_pairing``
     - ``spdm_mod_addsub`` beside followers of the registers that a unit
       with ``a_need`` true outside READ would hold apart from this one.
       Such a unit pairs the same words and puts the same a word into each
       sum. Assumed: a port free in the first READ cycle, as
       ``addsub_ports`` shows
     - the same, without the free port
   * - ``addsub_operands``
     - ``spdm_mod_addsub`` with every input free, the grants of both read
       ports included, so for any multiplier schedule. No held a or b word
       is overwritten before its addition, none is held outside READ, and
       the k-th addition of an operation takes a word k and b word k. No
       assumptions
     - a copy that reads its a word again while the b word waits
   * - ``addsub_operands_datapath``
     - the same properties in ``spdm_pmul`` with any program, start step and
       field-memory access, in the tasks ``proof_elements1`` to
       ``proof_elements3`` at 1, 2 and 3 multiplier elements. No
       assumptions
     - ``broken_elements1`` to ``broken_elements3``: a copy of the unit that
       keeps its a word held after the addition

.. code-block:: sh

   bash tests/formal/run.sh                  # all nine, with their broken variants
   bash tests/formal/run.sh mbox_hold        # one of them

Random-start reset runs
-----------------------

``tests/reset_random/run.sh`` (``make reset-random``) runs the bench's
reset runs in the four-state simulator from two kinds of start. In a random
start every register and memory word of ``spdm_top`` holds a random
two-state value (``tools/simulate.sh --random-start``). In an unknown start
they are all unknown, the simulator's default. The runs are both parts of
``resets``, ``reset_min``, and ``reset_min`` with ``+power_on=core`` and
``+power_on=ring``, so that each reset is applied at its minimum length alone
and together, from the start state and in each phase of a ring transfer. The
seeds are 1 to 8 by default (``RESET_RANDOM_SEEDS``). A seed draws the random
start and is also the bench's ``+seed``, which sets the phase of
``ring_clk`` and the traffic. A run passes only on a clean exit, which a
failed assertion prevents, with ``BENCH PASS`` as its last line and no
``BENCH FAIL``.

Two control runs follow, each of which must fail from at least one start.
The first runs ``reset_min`` from the random starts on a copy of
``spdm_top`` whose checks are gated on the synchronized reset alone, which
shows that the starts are not all zeros, from which the synchronized reset
would hide nothing. The second runs ``reset_min`` from the unknown starts on
a copy of the bench whose check of ``ring_out_valid`` is gated on the core
reset, and counts a start only when that check fires. It shows that the
unknown starts do reach the ports.
``RESET_RANDOM_FILE_LIST`` runs the reset runs on a copy of the RTL instead.

The run of commit 995a96e passed all 80 runs and both controls (82 of 82)
in 181 s. The first control fired from 5 of 8 starts and the second from
all 8. On the RTL as it stood before the checks moved to ``spdm_top``, 24
of the 32 random-start runs failed, from 6 of the 8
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

.. code-block:: sh

   bash tests/reset_random/run.sh            # seeds 1 to 8
   bash tests/reset_random/run.sh 11 12      # other seeds

Unknown starts
~~~~~~~~~~~~~~

Up to release 4.0 the bench's check that control outputs are known was
sampled on ``clk`` and gated on the core reset alone, ``ring_out_valid``
included. That holds in two-state runs only. From an unknown start the check
fired in ``reset_min`` at 9,568 ps, the first ``clk`` edge after the core
reset's end. Both resets start together, and the ring's minimum of 12 ns
outlasts the core's nine cycles, so ``ring_rst_n`` is still low there.
``ring_out_valid`` belongs to the ring domain and turns 0 at the third
``ring_clk`` edge of its reset, before the ring reset ends, as the ring
chapter's minimum lengths say. The design is not at fault. The check now
samples ``ring_out_valid``, and ``ring_out_data`` while it is valid, on
``ring_clk`` from the first edge after ``ring_rst_n`` has risen, and the
core domain's outputs as before.

The table compares the bench before and after the change from unknown
starts, in runs made by hand in the four-state simulator at 832 ps with the
seed given to the simulator and as ``+seed``. The bench before the change
is that of commit 69e2bcc, after it that of commit f62f3e0, both on the RTL
of ``rtl/``. The script repeats the runs after the change on every call.

.. list-table::
   :header-rows: 1
   :widths: 28 12 36 24

   * - run
     - seeds
     - bench before the change
     - bench after it
   * - ``reset_min``
     - 1 to 8
     - fails from seeds 2, 3, 4, 6, 7 and 8, at 9,568 ps
     - passes from all eight
   * - ``reset_min +power_on=core``
     - 1 to 8
     - fails from seeds 2, 3, 4, 6, 7 and 8, at 9,568 ps
     - passes from all eight
   * - ``reset_min +power_on=ring``
     - 1 to 8
     - passes from all eight
     - passes from all eight
   * - ``resets``
     - 1 to 8
     - passes from all eight
     - passes from all eight

With ``+power_on=ring`` the core reset is held 40 ns longer, so the ring
reset has ended before the core checks start, and ``resets`` holds both
resets well past their minimum at power-on. The new checks were seen to fail
on three broken copies of the bench, from seeds 1 to 3 of ``reset_min``:
with ``ring_out_valid`` forced unknown for one ``ring_clk`` cycle at about
2 µs, the ring check fired at the next edge. With ``ring_out_data`` forced
unknown during a valid flit, the data check fired and the run failed its
transfer check. With the ring check gated on the core reset again, it fired
from seeds 2 and 3, as the old check did. The last of these is the script's
second control. Sign-off runs the bench in two states only, where these
checks cannot fire.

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
secret-list`` checks against the interface document's table, and then runs
``key_edges`` in the same build. It is a step of
``make signoff``, and until release 2.1 it was one of CI too; it takes 7 to
24 minutes, most of them building the bench with its register checks, and
left CI for its time.

The check runs every part of ``erasure`` that the bench's ``plusargs.txt``
lists. Each part prints which parts it ran and how many the run has, and
the check fails a part that is missing from the list, runs twice or does not
end with ``BENCH PASS``. It counts the same 181 checks of endings and
register groups as the single run did, and one ``BENCH PASS`` for each part,
so 186 in all where the single run had 182. The run of commit 3c464ec passed
186 of 186, and every figure came out as before.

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
applied, the erasure run passed 51 of the 144 checks and failed 93. With
the run in five parts, ``make erasure`` on a copy of commit 3c464ec with the
patch applied failed 121 of 186 checks, every part's ``BENCH PASS`` among
them, and printed that line.

Resets while fm_wdata holds a secret
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 erases the control's field-memory write register ``fm_wdata``
at a core reset and at DEBUG_ENTER's key clear (interface document,
"Erasure"). The register holds each word of a field-memory write for two
cycles, from the request to the datapath's acknowledge. A reset in one of
those cycles is the only case in which the change shows, so the bench places
a core reset of the minimum length (9 cycles) in each such cycle in turn.
The runs are in ``tb/spdm_tb_fm_wdata.svh``.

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
fm_wdata_signing_run_cycles`` and so on) in ``make erasure``, so each
run fits the specification's 50,000 cycles of a test. Sign-off's list is
full (section "Sign-off testbench"), so the three runs stand outside it,
like the erasure run's parts and ``key_edges``: ``tb/erasure_runs.txt``
lists them, and ``make erasure`` runs them with the register checks. Without those checks the runs see only the ports: no
response to a request cut by a reset, the erasure after each reset, the
point check that passes, and the test key's FIELD words and STATUS after
DEBUG_ENTER.

Built with ``ERASURE_CHECKS`` the runs also watch ``fm_wdata``. In each
reference request they record the cycles in which it holds a word of the
value, which must be exactly the planned ones. After each reset they
require that the reset met a word of the value, and then read every
register of the trace as the erasure run does, ``fm_wdata`` among them, and
again after the DEBUG_ENTER. ``tests/erasure/run.sh`` runs every part of
the erasure run that the bench's ``plusargs.txt`` lists and every run of its
``erasure_runs.txt``, which lists ``key_edges`` and the three runs.

``make erasure`` passes all 814 checks: those of the erasure run's five
parts and of ``key_edges`` (331), 300 in ``fm_wdata_signing`` (25 endings
of 12 register groups), 156 in ``fm_wdata_ephemeral``, 24 in
``fm_wdata_exchange`` and the three runs' ends. The same bench on release
4.0's RTL passed 773 and failed 41 (run 022): the group ``u_ctrl`` after 37 of the 38 resets in the planned cycles
and after the DEBUG_ENTER that follows the last reset of k_e, whose
registers are read only after it (38 groups, in each of which ``fm_wdata``
was the only register not at zero), and the ends of the three runs. Every
check of the erasure run's parts and of ``key_edges`` passed there, as did
the reference resets in SIGN and in KEYGEN, which meet ``fm_wdata`` after
its words have left.

Sign-off shows the failure again with the ``[[fault]]``
``erasure_release_4_0``, which takes the change out of ``rtl/spdm_ctrl.sv``
again, and ``make erasure-signing`` must then print ``FAIL  rst_n with d
word 0 in fm_wdata, cycle 1 / u_ctrl``.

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
4.0 the register keeps the word. ``make final-scan-dump`` (both endings,
as ``final-scan-dump-reset`` and ``final-scan-dump-debug``) and ``make
final-scan-dump-vault`` pass the option through
``SCAN_DUMP_FM_WDATA_ERASED=1``.

On release 4.1's final netlist both endings passed 117 of 117 checks, and so
did the full-length run (about 50 s of simulation for each ending, run 022).
With the option on release 4.0's final netlist each ending failed 2: ``fm_wdata``
holds d's word 0 (``0deb060011112222`` of the test key, and
``2b1d5eed0f0f0f0f`` of the vault's key at full length), and the word search
finds its two halves. Without the option, ``make final-scan-dump`` on
release 4.0's netlist passes 115 of 115 in each ending and notes that
``fm_wdata`` holds a word of d. Release 4.1's sign-off configuration had a
``[[fault]]`` that copied release 4.0's final netlist over the change's and
required the reset ending to fail with ``FAIL  u_ctrl.fm_wdata``. From
release 4.2 on release 4.0's netlist is no longer built at the head, and the
planted fault ``scan_dump_release_2_0`` (release 2.0's key register) is the
one that shows the scan dump failing.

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

