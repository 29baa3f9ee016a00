Release 4.2
===========

Release 4.2 takes release 4.1's change into ``rtl/`` and ``tb/``, mends two
faults of release 4.1's RTL that a test at the ports found, and lays the RTL
out again with release 4.0's flow. This record gives the two faults with the
runs that show them, the reset runs at the clock's own minimum, the layouts
tried, the KEY_EXCHANGE time and the release run.

Digest right after its message
------------------------------

After a core reset of the minimum length and the CLEAR after it, a LOCK with
a valid layout whose chain digest was offered from the cycle after the chain
message's last beat never ended: STATUS stayed 0x85 for over 100,000 cycles.
A signed GET_MEASUREMENTS after an aborted one, in the debug state, with its
HASH_TAIL digest offered from the next cycle, was never answered. The
transcript store registers ``sha_msg_last`` taken on the link for a cycle,
and the digest intake closed its discard window only at the end of the cycle
in which the registered event was high, so the first beat was dropped and
the five after it made a short frame, which was dropped too. The registered
``sha_msg_first`` event had the same gap: a one-beat message's digest
starting in the next cycle was cancelled. A one-beat message can be sent:
the store's layout check reads only sizes and indices, so one measurement
block with a one-byte value (8 bytes) passes it.

The intake now judges a beat in the cycle of the registered event as the
event says: it is collected once the discard window closes on it, and after
a first beat it starts a new frame (commit b544b68). The bench's SHA-384
engine model could already answer in the next cycle (latency 1); it now
records where each digest started, and the cases check it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case, seed 1 at 832 ps
     - release 4.1's RTL (b200ce0)
     - release 4.2's RTL
   * - ``links``: LOCK after a core reset, digests from the next cycle
     - ``STATUS bit 3 not 1 after 4000 cycles (0000000000000085)``
     - passes
   * - ``links``: LOCK with a one-beat blocks message
     - ``STATUS bit 3 not 1 after 4000 cycles (0000000000000085)``
     - passes
   * - ``resets +part=1``: signed MEASUREMENTS after an abort, debug state
     - ``abort exchange 8: no response within 20000 cycles``
     - passes, bit-exact against the model

Seeds 2 to 8 split the same way. With the engine's latency at 2, release
4.1's RTL completes both locks and the signed response, and only the
cases' own start check fails, so the cases depend on the next-cycle start.
``links`` grew from 37,801 to 40,700 cycles at 832 ps and part 1 of
``resets`` from 33,067 to 33,690. The planted fault ``digest_release_4_1``
puts release 4.1's intake back and requires ``bash tb/run.sh links`` to end
with ``BENCH FAIL: links``, which it did by hand (``test=links  BENCH FAIL:
links, 6 problems``) and in the release run.

Add/subtract check at three elements
------------------------------------

Built with three multiplier elements, the RTL's check "no b operand word of
an addition is taken before its a word" stopped the simulator in KEYGEN and
in a signed GET_MEASUREMENTS. A constant b word is taken at once, while the
a word waits for a read port that the three-element multiplier holds in
more cycles of its frame. The unit adds only when both words are held and
cannot take the next b word before the held one is used, so its pairing was
right. The check is replaced by three: a held a word, and a held b word, is
used by its addition before the next one lands, and no word is held outside
READ (commit d2f086c). Synthesis gives the same netlist with either check
(md5 4520f2e4...).

``addsub_operands`` proves the checks on the unit with every input free,
read-port grants included, and ``addsub_operands_datapath`` in the
point-multiply datapath at one, two and three elements. Their broken
variants fail as required. ``make elements`` runs seven of the bench's runs
on builds with one and three elements, with the figures that follow from
the element count (310, 166 and 121 cycles a multiplication). With release
4.1's check it ended ``12 passed, 4 failed`` (workload, debug, points and
scalars at three elements, each ``spdm_top.sv:483: Assertion failed``), and
with the new checks 16 of 16 passed. At three elements the workload gives
KEY_EXCHANGE's issue-count figure as 2,612,577 cycles and a ladder step of
2,086. The planted fault ``addsub_check_release_4_1`` puts the old check
back and requires ``make elements`` to print ``FAIL 3 elements``.

Core resets at the clock's minimum
----------------------------------

The reset runs held the core reset low for 9.0 ns, which at 832 ps is 10.8
cycles, so the ring side always sampled it twice. They now take nine periods
of the run's ``period_ns`` (7.488 ns at 832 ps), and every other core reset
of the phase sweep is moved to just after a ``clk`` edge from which the ring
side samples it once (commit 995a96e). No run failed, so the RTL is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - run at 832 ps
     - before
     - after
   * - ``reset_min +power_on=both``
     - 48,005 cycles
     - 47,971 cycles, 12 of 35 core resets alone sampled once
   * - ``reset_min +power_on=core``
     - 48,005
     - 47,971
   * - ``reset_min +power_on=ring``
     - 48,048
     - 48,020
   * - ``make reset-random``
     - 82 passed, 0 failed
     - 82 passed, 0 failed
   * - ring unit test
     - 85 of 85
     - 95 of 95

With a four-cycle reset, a bad input for the new checks, some resets were
not sampled at all and the block took a write from before the reset after
it, which is the hazard that the minimum guards against.

Layouts
-------

Every layout ran the whole flow from synthesis (about 3 minutes at 8
threads). Release 4.0's final DEF was first rebuilt at 425437c on this
machine and gave 41d7a304..., the released file.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 4.0 (425437c)
     - l1 (b544b68, kept)
     - l2 (not kept)
   * - synthesized cells
     - 39,118
     - 39,372
     - 39,097
   * - setup after the tree's repair, flow
     - -11.3 ps
     - -36.0 ps
     - -8.7 ps
   * - buffers added by that repair
     - 21
     - 21
     - 6,943 (980 removed)
   * - setup before and after the ECO, flow
     - -2.2, +13.8 ps
     - -7.5, +5.5 ps
     - +10.8, +20.8 ps
   * - hold at FF, flow
     - +12.2 ps
     - +11.6 ps
     - +12.2 ps
   * - placed cells, cell area
     - 50,518, 7,790.5 µm²
     - 51,184, 7,836.2 µm²
     - 53,919, 7,806.3 µm²

l2 wrote the digest's enable as ``sha_dig_valid & rst_n & beat_wanted``,
with the registered terms in ``beat_wanted``, which is the same logic as
l1's. Its repair after the tree took another course and added 6,943
buffers, as trial e9 of release 4.0 did, and it ended over the goal of
52,500 placed cells. l1's worst path is the one of release 4.0:

::

   sha_dig_valid (in)                              764.6 ^
   input38402/Y (BUFx12f_ASAP7_75t_SL)     19.8    784.4 ^
   load_slew70844/Y (BUFx12f_ASAP7_75t_SL) 23.3    807.8 ^
   remap61429/Y (AND2x4_ASAP7_75t_SL)      24.4    832.1 ^
   u_transcript.u_digest.clockgate$_2/ENA   1.6    833.8 ^
   library setup time                     -85.2    839.3
   slack (MET)                                       5.5

Release 4.0's path had no second buffer and ended at +16.1 ps in the flow.
Sign-off's own extraction gave l1 +5.6 ps at SS (trial sign-off of l1's
final DEF, daa9cd35..., which passed every check with SIGNOFF PASS).

KEY_EXCHANGE time
-----------------

The workload run's ``key_exchange_cycles`` (3,567,009) adds up the issue
counts of a KEY_EXCHANGE's four programs, and leaves out their other
cycles. A monitor of ``doe_req_last`` and ``doe_rsp_last``, added to a copy
of the bench for this run only, timed the long run ``long_key_exchange`` at
832 ps with the SHA-384 engine answering 12 cycles after each message: the
request's last DWORD at cycle 5,912 and the response's last DWORD at
3,574,116, so 3,568,204 cycles (2.97 ms at 1.2 GHz). ``make test-long``
passed 27 of 27 on the release's RTL in 556 s.

Release run
-----------

The release run was made in a clean clone with an empty HOME, in two
steps, because the first ``make signoff`` failed on time-outs and on one
fault's expected line.

``make signoff SIGNOFF_FLAGS=--record`` at 066d89d rebuilt the final DEF
byte for byte (daa9cd35...) and passed 12 of its 14 steps in 6,952 s. The
sign-off command passed every check but ``faults`` (5 of 8):

::

   erasure_release_1_0: bash had not finished after 60 minutes
   erasure_release_4_0: bash had not finished after 60 minutes
   addsub_check_release_4_1: the command exited with 2 and did not print 'FAIL 3 elements'

The erasure check's bench took most of an hour to compile (its own step
took 4,062 s): Verilator makes the bench's main process one function of
about 70,000 lines, which ``-Os`` compiles slowly, so both faults that run
the erasure check ran out of time. The element-count check prints ``FAIL
3 elements`` with two spaces. The own check ``formal`` failed too:
``addsub_ports`` had no answer after its 1,200 s limit, PDR at frame 20
with 579 s of processor time, on a machine that also ran CI. The same
proof took 64 s in CI and 74 s when ``make formal`` was run again in the
same clone (29 passed, 0 failed, 585 s). Every other own check passed:
the erasure check 814 of 814, both scan dumps 117 of 117, ``elements``
16 of 16, clock slew at most 41.9 ps against 50 ps, fanout 22, stage spread
55.2 ps, SLVT 1.5%, starting utilization 53.3%, the scan shift and the
spares.

The erasure bench is now built without C++ optimization (638a7c8: the whole
check in 257 s, the same 814 passed), and the fault's line has its two
spaces (c86f151). In the same clone, moved to c86f151, ``make release``
ran ``signoff run --release``: SIGNOFF PASS, 30 checks passed, with
``faults`` 8 of 8 in 1,156 s and ``record`` 26 of 26; ``lock`` had nothing
to compare in the clone, and passes in the checkout. It then ran
the full-length scan dumps with the vault's key (117 of 117 after the core
reset that meets d in fm_wdata, 117 of 117 after DEBUG_ENTER), the hand-off
set (the Liberty read-back, the pin table equal to ``doc/pins.rst``, the
GDS notch check on 43 layers and the manifest), release 2.0's views beside
it, whose abstract LEF is the same file, and the GDS written a second time
with the same SHA-256 (a865c8a7...), all in 4,617 s.

A whole ``make signoff`` without ``--record``, in a fresh clone of c86f151,
then rebuilt the same final DEF and passed 13 of its 14 steps in 4,111 s:
every own check (``erasure`` in 378 s, ``formal`` 29 of 29 in 421 s,
``elements`` 16 of 16) and every check of the sign-off command with
``faults`` 8 of 8, but ``record``, which found the new figure
``bench_clear_cycles`` missing from that commit's ``runs/signoff.csv``
(``fail listed: 1 figures are not in runs/signoff.csv``). The file that the
first run renewed, with that figure, is committed with this record, and
the release bars passed ``record`` against it.

CI (``.ci/run``, empty HOME) passed 20 of 20 steps on a clean clone of
638a7c8 in 1,568 s, the function group in 519 s, the erasure group in 879
s and the short group with ``make formal`` in 947 s.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 4.2, run 023
     - release 4.1, run 022
   * - setup, func: SS, TT, FF
     - +5.6, +77.6, +114.1 ps
     - +19.8, +86.3, +118.0 ps
   * - hold, func: SS, TT, FF
     - +32.7, +18.5, +11.5 ps
     - +32.2, +19.2, +11.8 ps
   * - setup, shift: SS
     - +546.0 ps
     - +514.9 ps
   * - placed cells, cell area
     - 51,184, 7,836.2 µm²
     - 50,518, 7,790.5 µm²
   * - power on the workload
     - 33.31 mW
     - 33.20 mW
   * - IR drop, VDD and VSS
     - 1.00%, 0.95%
     - 1.00%, 0.95%
   * - mean ``clk`` arrival at SS, port registers from it
     - 192.2 ps, 8.4 ps
     - 187.3 ps, 6.5 ps
   * - coverage, lines and branches
     - 98.07%, 96.30%
     - 98.06%, 96.29%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20


Not run or not checked
----------------------

* The digest cases check that the lock ends and that the signed response is
  bit-exact, but not the value of a one-beat message's digest, which only a
  KEY_EXCHANGE_RSP would show. No top-level run sends a misframed digest.
* ``addsub_ports`` and ``addsub_pairing``, behind mutant 97, stay stated at
  two elements; a copy of ``addsub_ports`` at three elements gave no answer
  in 20 minutes.
* The top-level bench models no metastability, so no run gives the node the
  8-cycle core reset that the minimum allows for.
* The design was not reviewed again: neither fault changes the plan.
