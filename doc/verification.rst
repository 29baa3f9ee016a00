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
testbenches and the sign-off testbench. The four-state reset check and the
scan shift run in the team's four-state simulator, started through
``tools/simulate.sh``.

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
       and compared word by word with the model's memory and status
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
     - back-pressure, discarded objects, errors and aborts
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle
       after it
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
       phase of a ring read and write, and an access right after
   * - ``links``
     - framing of the key, digest and DRBG links across resets and aborts,
       the first values after power-on, and a stray digest beat
   * - ``debug``
     - a signed MEASUREMENTS from the debug state against the model, what
       the ring can read after it, debug entry and an abort in KEY_EXCHANGE
   * - ``exchange``
     - a whole KEY_EXCHANGE_RSP from the debug state, ResponderVerifyData
       included

The runs that sign-off executes are the ``bench`` entry of ``design.json``.
All twelve together simulate for about 5 s, and the longest takes about
46,000 cycles.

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
