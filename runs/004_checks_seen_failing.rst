Checks seen to fail
===================

Each of the project's own checks, and each check that ends a flow stage, was seen to
fail once on a bad input before it was trusted. The inputs were then restored, or the
cause was mended as described. Stage messages are in ``tools/excerpts/stage_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - floorplan and scan (``make check-floorplan``)
     - flow settings left at 30% starting utilization from bring-up
     - the setting and the measured 30.0% over the L, both against 54%
     - restored to 54%, passes at 53.9%
   * - floorplan and scan
     - core equal to the die
     - VDD and VSS pins on M1, M2, M5, M6 and M8 as well as M9
     - core inset by 1.08 µm, pins on M9 only
   * - multiplier fanout and spread (``make check-multiplier``)
     - the real netlist at placement
     - 55 registers over 24 loads, no ``st6_`` registers, 222 ps spread
     - open, listed in ``signoff/pending``
   * - SLVT share (``make check-slvt``)
     - bring-up netlist after timing-driven placement
     - 36.9% SLVT, against 32%
     - layout repairs use LVT only, 0.4% on the real netlist
   * - own checks against ``signoff/pending``
     - a planted row for the SLVT check, which passes
     - the stale row, with a failing status
     - row removed
   * - stage checks, detailed placement
     - reset pins bounded by a maximum delay with no arrival
     - two unconstrained endpoints at the reset synchronizers
     - zero arrival on the reset pins in their own domains, passes
   * - stage checks, global placement
     - all endpoints asked for before stitching
     - 2,932 unconstrained SI pins, grid not whole before legalization
     - those stages check clocks only
   * - stage checks, floorplan
     - a false path from a port that does not exist, in a scratch copy of the SDC
     - the stage stopped at the constraint that matches nothing
     - scratch copy removed
   * - stage checks, detailed placement
     - a certificate macro moved 9 µm west onto the taps beside it, in a scratch copy of the stage
     - 312 overlaps, and the stage failed its placement check
     - scratch copy removed
   * - equivalence (``make equivalence``)
     - the RTL's x values (cases without a default) taken as fixed
     - a difference at ``sha_dig_ready`` from a power-up state
     - x values free where the reference's findings name them, then proved
   * - equivalence
     - a netlist synthesized from an older RTL than the reference
     - not equivalent after 2 minutes, or no answer after 12 to 21 minutes
     - both from one RTL, proved in 15 s

The last case matters in a working checkout, where the RTL can change while a build
runs. CI starts from a clean clone, so its netlist and reference always come from the
same sources.

The checks that ``make signoff`` adds on the final layout were seen to fail
the same way (run 007).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - floorplan and scan, on the routed DEF
     - the receive buffer moved 24 nm east, into the notch, by a first rule
       for the macros' M5 alignment
     - one instance in the notch
     - the rule moves a macro toward its pin side; passes
   * - floorplan and scan, on the routed DEF
     - hold buffers and inverter pairs on the scan links, which the chain
       trace did not pass through
     - chains 0, 1, 2, 4 and 7 not reaching their ports, 2,570 flops on no
       chain
     - the trace follows buffers and inverters; eight chains found
   * - four-state reset check (``tests/xprop/run.sh``)
     - a copy of the final netlist with an unknown D on ``u_mbox.busy_q``
     - ``doe_busy`` unknown in 4,858 cycles, the netlist run failed
     - copy removed
   * - scan shift (``tests/scan/run.sh``)
     - a copy of the final netlist with one SI pin in chain 4 tied low
     - chain 4 with a constant input, 1,191 flops on no chain
     - copy removed

Checks of the surviving mutants and of random starts
----------------------------------------------------

The checks added for round 8's surviving mutants and for the random-start
reset runs were each seen to fail on a broken copy of the RTL before they
were trusted. Each copy changed one or two lines and ran one bench run in
the four-state simulator, or was a broken variant of a formal proof. The
line numbers are those of ``rtl/spdm_top.sv`` in this revision.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - a multiplication starts only when none runs (line 449)
     - the sequencer's ``mul_free`` tied high
     - ``ladder``: 85 assertion failures, 16 bench problems
     - copy removed
   * - the field-memory writers never meet (line 453)
     - the multiplier's write enable held for its whole run and the
       add/subtract unit writing without ``wr_free``
     - ``ladder``: 864 assertion failures
     - copy removed
   * - the multiplier's write is zero outside its writes (line 455)
     - the multiplier's write data not gated by its enable
     - ``modmul``: 43,416 assertion failures
     - copy removed
   * - nothing leaves the accumulator's top (line 460)
     - the top element's carry out forced by a product row's bit 64
     - ``modmul``: 2,693 assertion failures
     - copy removed
   * - at most one product row has bit 64 set (line 464)
     - bit 64 of the carry row always set in st5
     - ``modmul``: 1,722 assertion failures
     - copy removed
   * - receive buffer read only while a request is held (line 471)
     - ``req_valid`` of the mailbox a one-cycle pulse
     - ``doe``: 2 assertion failures
     - copy removed
   * - no request word enters while a request is held (line 473)
     - ``doe_req_ready`` without the hold and the control's busy flag
     - ``doe``: 15,644 assertion failures, while the bench passed
     - copy removed
   * - reads beyond the request only by the decoder (line 475)
     - the REQUEST segment eight bytes longer
     - ``doe``: 120 assertion failures
     - copy removed
   * - the certificate store never written and read in one cycle (line 479)
     - store writes accepted after LOCK
     - ``doe``: 3 assertion failures, 18 bench problems
     - copy removed
   * - no b word of an addition before its a word (line 483)
     - the a operand restricted to read port 1
     - ``ladder``: 30 assertion failures, while the bench passed
     - copy removed
   * - test keys load only while the vault link is held (line 487)
     - ``key_hold`` without the debug state
     - ``debug``: 12 assertion failures, while the bench passed
     - copy removed
   * - a key goes into S4 only while it is good (line 489)
     - every key judged out of range, and the control signing anyway
     - ``debug``: 6 assertion failures, while the bench passed
     - copies removed
   * - proof ``addsub_write`` (``make formal``)
     - a copy without the reset of ``out_valid``
     - counterexample at step 2
     - kept as the proof's broken variant
   * - proof ``mbox_hold``
     - the property without the condition that a request is held
     - counterexample: a word of a dropped object within an older length
     - kept as the broken variant
   * - proof ``decode_reads``
     - a copy without the length check of a signed GET_MEASUREMENTS
     - counterexample: the word beyond a short request taken
     - kept as the broken variant
   * - proof ``keyin_words``
     - test-key loads in any order
     - counterexample: a lone load of word 2 while the key is good
     - kept as the broken variant
   * - random-start reset runs (``make reset-random``)
     - the RTL of commit b37cef0, before the checks moved to ``spdm_top``
     - 24 of 32 runs failed, from 6 of 8 starts, at the first ``clk`` edge
       (``spdm_pmul`` lines 197 and 317, ``spdm_mul_pe`` line 430)
     - checks gated on both resets, 32 of 32 pass
   * - random-start reset runs
     - a copy of ``spdm_skid`` without the reset of its occupancy
     - ``resets`` failed from starts 2 and 3: the Nonce after ``rst_n``
       took beats left in the DRBG link's slice
     - copy removed
   * - random-start control
     - a copy of ``tools/simulate.sh`` that starts every register at 0
       instead of at random, through ``SIMULATE_SCRIPT``
     - the copy gated on the synchronized reset passed from every start, and
       the run failed
     - copy removed

The bench's new check in ``doe``, the log filled to its limit after an
aborted GET_CERTIFICATE, was seen to fail on mutant 90 itself: its last
count request was answered with a 44-byte MEASUREMENTS instead of the
4-byte ERROR.

Clock-slew check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after

   * - clock slew (``make final-clock-slew``, run 008)
     - a copy of the final DEF in which the clock buffer
       ``clkbuf_2_2__f_u_pmul_u_mul__01943_``, x12 on 16 leaf buffers of the
       multiplier's gated tree, is a BUFx2
     - 17 pins over 60 ps at every corner and mode, 203.3 ps at SS at worst,
       and ``clock slew: FAIL, 6 of 6 corners and modes``
     - copy removed
   * - clock slew
     - the final SPEF cut off after 30 MB
     - every session stopped at the SPEF's syntax error and ended without a
       result, ``clock slew: FAIL, 6 of 6 corners and modes``
     - copy removed
   * - clock slew
     - a SPEF that does not exist
     - ``FAIL cannot read build/flow/missing.spef`` before any session
     - none
   * - clock slew on sign-off's parasitics (run 011)
     - the sign-off output of release 1.0's layout without
       ``parasitics/TT.spef``
     - ``FAIL cannot read build/signoff/missing_tt/parasitics/TT.spef`` and
       ``clock slew: FAIL, 1 of its inputs missing`` before any session
     - copy removed
   * - clock slew on sign-off's parasitics
     - release 1.0's final DEF against the sign-off output of an earlier
       layout
     - ``FAIL the sign-off run in build/signoff/spdm_top did not read
       build/flow/final.def`` with the DEF's SHA-256
     - none
   * - clock slew on sign-off's parasitics
     - a sign-off output whose TT SPEF lacks the net
       ``clknet_leaf_3_ring_clk``
     - ``unannotated func TT: clkbuf_leaf_3_ring_clk/Y drives a net without
       parasitics``, the same in shift, and ``clock slew: FAIL, 2 of 6
       corners and modes``
     - copy removed

Hand-off checks
---------------

The checks of the hand-off views were seen to fail on round 8's layout in the
same way. The abstracts with the notch obstructed were written from round 8's
final database, the other bad inputs were scratch copies, and all were
removed afterwards. The old abstract failed like this:

::

    FAIL notch: obstruction on LVTN at [0.0, 0.0, 207.468, 129.6] um
    FAIL pins: VDD on M9 at [187.08, 1.071, 188.68, 63.9] um is covered by an obstruction
    FAIL notch: 9 more of this kind
    FAIL pins: 418 more of this kind
    abstract check: 437 failed

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
     - after
   * - abstract (``scripts/check_abstract.py``)
     - the abstract as the views wrote it before, with
       ``-bloat_occupied_layers`` and the notch's routing obstructions in
     - all 14 obstructed layers over the whole box, the notch included, and
       all 423 pin shapes under an obstruction
     - obstructions over the L only, drawn by ``scripts/abstract_lef.py``.
       Passes with 66 rectangles on 13 layers.
   * - abstract
     - the same, with the notch's routing obstructions taken out first
     - 13 layers still over the notch (Pad no longer obstructed), every pin
       shape under an obstruction
     - as above
   * - abstract
     - a copy without the pin of ``doe_abort``
     - the port with no pin, and the part of the M4 obstruction left open
     - copy removed
   * - abstract
     - a copy with ``doe_req_data[0]`` moved 1 µm west
     - the pin off the vertical notch edge and under the M4 obstruction
     - copy removed
   * - abstract
     - a copy with an ``ANTENNAGATEAREA`` line in a pin
     - the line, as a kind that the check does not read
     - copy removed
   * - abstract
     - a copy with the lower M5 obstruction raised 1 µm into the notch
     - the obstruction in the notch
     - copy removed
   * - abstract
     - a LEF path that does not exist
     - the missing input
     -
   * - views, database against DEF
     - a scratch copy of the views script that compares the final database
       with the placed DEF
     - the database does not give back that DEF, and the session stopped
     - copy removed
   * - GDS notch (``scripts/check_gds_notch.py``)
     - round 8's signed-off GDS
     - 16 of 44 layers with shapes in the notch, up to 77 nm deep, and the
       die-area outline and placement blockage over all of it
     - open, for the layout to mend. A scratch copy cut back to the L passes.
   * - hand-off manifest (``scripts/handoff_manifest.py``)
     - ``build/flow/final.gds`` merged again by ``make`` from the same DEF,
       which differs from the signed-off GDS in 1,144 bytes of time stamps
     - the GDS is not the file that sign-off read
     - the signed-off GDS copied back from round 8's build
   * - hand-off manifest, ECO set
     - release 1.0's sign-off report copied to the folder of the ECO's
       configuration
     - the report is the run of ``spdm_top``, not of the ECO's configuration
     - scratch copy removed
   * - hand-off manifest, ECO set
     - the ECO's views with release 1.0's sign-off configuration
     - the configuration signs off ``build/flow/final.def``, not the ECO's
       DEF
     - none
   * - hand-off manifest, ECO set
     - a copy of the ECO's sign-off report without the digest of its GDS,
       as a run of the timing checks alone writes it
     - the report records no digest of ``build/eco/flow/final.gds``
     - scratch copy removed
   * - hand-off manifest, ECO set
     - an ECO sign-off configuration that does not exist
     - the missing configuration
     -
   * - views, ECO set
     - a database name that the ECO's layout folder does not hold
     - the session stopped at the missing database
     -
   * - views, ECO set
     - a scratch layout folder whose database is release 1.0's and whose
       DEF is that of an older layout, as a wrong pick of the ECO's
       database would give
     - the database does not give back that DEF, and the session stopped
     - scratch folder removed
   * - pin table (``make handoff``)
     - ``doc/pins.rst`` with one pitch changed
     - the table is not the pin table of this abstract
     - restored
   * - pin table, ECO set
     - a copy of the ECO's abstract with ``doe_req_data[0]`` moved one
       pitch north
     - the table is not the pin table of this abstract
     - scratch copy removed
   * - Liberty read-back (``scripts/liberty_readback.py``)
     - a corner that does not exist
     - the flat session ended with an error, and the read-back with it
     -

The rows of the ECO set ran before the ECO's layout existed, on a stand-in:
release 1.0's layout and synthesized netlist copied into the ECO's paths, and
a sign-off of its timing and LVS under a scratch configuration named
``spdm_top_eco``.

The GDS check has not passed on a GDS of the flow, so ``make handoff`` ends
with a failure until the layout keeps its shapes out of the notch.

Erasure checks
--------------

The checks of release 1.1's erasure were seen to fail on release 1.0's
design, as runs 012 and 013 record: the bench's erasure run failed 93 of its
144 checks on release 1.0's RTL, and the scan dump 67 of 106 on release
1.0's final netlist, finding pieces of a nonce and of the shared secret.
The other bad inputs were scratch copies, removed afterwards.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it reported
   * - interface table (``make eco-secret-list``)
     - ``doc/secret_registers.rst`` with the ladder bit's width changed
     - ``doc/secret_registers.rst is not the table of the patched RTL``
   * - register trace (``scripts/secret_registers.py``)
     - a file list naming a file that does not exist
     - the end of the elaboration log and ``elaboration failed``, exit 1
   * - ECO placement (``flow/eco_netlist.tcl``, ``flow/eco_repair.tcl``)
     - a released cell moved in a scratch session
     - the stage failed on the moved cell
   * - scan dump (``tests/scan_dump/check_dump.py``)
     - chain 3's bits shifted by one, a cut dump, a secrets file without
       k_e, a missing netlist or bench folder
     - each failed the run (34 of 64 bits wrong for the shifted chain)
   * - erasure run (``tests/erasure/checks.py``)
     - a trace with an unreadable line, an empty trace, a trace without the
       key register
     - each stopped the script with its reason
