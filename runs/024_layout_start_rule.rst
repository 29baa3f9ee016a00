Layout start rule at the ports
==============================

The store's layout check at LOCK refuses measurement blocks that start
before word ceil(C / 8), where C is CHAIN_BYTES, and applies that rule only
when there are blocks (protocol chapter, "Certificate store"). Before this
record, every layout of the bench that met the other rules had MEAS_WORD at
word ceil(C / 8), with blocks or without. A decoder that applied the rule
when MEAS_BYTES is 0 in place of when it is not, a change to one line of
``rtl/spdm_asm_decode.sv``, therefore behaved the same in every run. This
record gives the runs that show the rule at the ports now. The RTL is not
changed.

The test
--------

The model's scenario ``store_start`` (commit 4e0e1f5) uses the model's test
store, a chain of 322 bytes (ceil(C / 8) = 41) and three blocks of 55 bytes.

#. MEAS_WORD 0, MEAS_BYTES 0 and MEAS_COUNT 0: the layout is valid, so LOCK
   sends the chain's HASH message, and VCA, GET_DIGESTS, the chain's last 16
   bytes and a count GET_MEASUREMENTS are answered.
#. After a core reset, the blocks from word 40, the word that holds the
   chain's last two bytes: the layout is refused, nothing is hashed, and
   GET_DIGESTS, GET_CERTIFICATE, GET_MEASUREMENTS and KEY_EXCHANGE are
   answered ERROR Unspecified.

Sign-off takes twelve bench runs at most and has twelve, so the scenario is
played in part 1 of ``resets``, after ``chain_lengths``, which also locks
stores across core resets. A model test (``test_blocks_start_after_the_chain``)
checks the two layouts and the blocks from word 41. It failed on a copy of
the model with the same change to its rule.

Runs
----

Each decoder copy is ``rtl/`` with line 150 of ``spdm_asm_decode.sv``
changed; the bench is that of commit 4e0e1f5, built by ``tb/run.sh``, seed 1.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - decoder
     - ``resets +part=1`` at 832 ps
     - the scenario alone at 1.0 ns (a scratch run of its own)
   * - as in ``rtl/``
     - BENCH PASS, ends at cycle 43,493
     - BENCH PASS, 8,397 cycles
   * - rule when MEAS_BYTES is 0 (``tests/faults/layout_start_rule.patch``)
     - BENCH FAIL at the watchdog, waiting for the chain's HASH message
     - BENCH FAIL: "SHA message 0 (kind 0, 322 bytes) never sent"
   * - rule removed
     - BENCH FAIL: GET_DIGESTS answered with DIGESTS (15 words), ERROR
       expected
     - BENCH FAIL, the same
   * - rule for every layout
     - BENCH FAIL at the watchdog
     - BENCH FAIL: "SHA message 0 (kind 0, 322 bytes) never sent"

``bash tb/run.sh resets`` on a copy with the patch applied printed
``BENCH FAIL: resets, 1 problems`` for part 1 and passed part 2, which is what
the sign-off configuration's new ``[[fault]]`` expects.

Part 1 of ``resets`` now takes 39,455 cycles at 1.0 ns and 43,493 at 832
ps, the smallest passing ``+watchdog`` less one (43,494 passed, 43,493
failed), against 33,690 before, which leaves 6,507 cycles (13.0%) under the
specification's 50,000. The whole run without ``+part`` takes 76,461 cycles
at 832 ps, under its own watchdog of 100,000.

CI (``.ci/run`` with an empty HOME, on a clean clone of 981ac27) passed 20
of 20 in 411 s. Its function step gave coverage of 98.07% of lines and
96.30% of branches and the mutant check 26 of 30 and 19 of 20, as before.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 981ac27, with an
empty HOME, took 26 min 30 s and ended with exit 0. It rebuilt the final
DEF with the same SHA-256 as release 4.2's (daa9cd35...), passed every own
check of both lanes, and the sign-off command printed::

    PASS  bench        16 of 16 items passed, 465 s
    PASS  gatesim      24 of 24 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  faults       9 of 9 items passed, 561 s
    SIGNOFF PASS spdm_top_1200mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The fault's item reads "the command exited with 1 and printed 'BENCH FAIL:
resets'". The record wrote its 24 figures, and ``runs/signoff.csv`` came out
the same file. The lock check has nothing to compare in a clone outside the
project's folder, as in CI.
