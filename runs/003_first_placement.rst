First placement of the real RTL
===============================

The netlist of run 002 went through every layout stage: floorplan, power grid, scan
swap, timing-driven global placement, scan stitching into eight chains and detailed
placement. Timing is at SS with ideal clocks, scan flops, clock gates, 5% OCV, the
macro derate of 1.40 and the setup uncertainty in place. The report lines are in
``tools/excerpts/placement.txt``.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - WNS
     - TNS
     - target at placement
   * - ``clk``
     - +46.8 ps
     - 0
     - no worse than -50 ps
   * - ``ring_clk``
     - +1,849.6 ps
     - 0
     - met

Both goals of this stage are met, and no endpoint fails setup. Hold reads -13.7 ps,
which means nothing before the clock tree. The worst ``clk`` paths by unit are below.
The first crosses the block, from the certificate store in the south-east corner to
the assembler, and spends 180 ps in four repeaters.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack
   * - ``u_cert.read_macro``
     - ``u_asm.raw``
     - +46.8 ps
   * - ``u_asm.u_decode.walk_done_bytes``
     - ``u_asm.u_decode.state``
     - +57.2 ps
   * - ``sha_dig_valid`` (550 ps budget)
     - ``u_transcript.u_digest``
     - +64.2 ps
   * - ``u_ctrl.state``
     - ``u_ctrl``
     - +65.8 ps
   * - ``u_pmul.u_addsub.state``
     - ``u_pmul.u_addsub``
     - +68.6 ps
   * - ``u_pmul.u_mul.final_reduce``
     - ``u_pmul.u_mul``
     - +78.8 ps

Multiplier targets
------------------

The fanout and stage-spread check fails, and the failure is listed in
``signoff/pending``. Counted through buffers and inverters, 55 registers of
``u_pmul/u_mul`` drive more than 24 loads:

.. list-table::
   :header-rows: 1

   * - register
     - bits over 24 loads
     - most loads
   * - ``wr_en``
     - 1
     - 132
   * - ``final_select_copy``
     - 29
     - 33
   * - ``issue_b_select_copy``
     - 18
     - 33
   * - ``a_odd_copy``
     - 4
     - 25
   * - ``quotient_modulus_copy``
     - 1
     - 26
   * - ``g_element[*].u_pe.st2_digit_copy``, ``st3_digit_copy``
     - 2
     - 26

The accumulator registers are named ``acc_sum`` and ``acc_carry``, so the check finds
no ``st6_`` stage. The other stages' worst setup slacks at placement are st1 276 ps,
st2 112 ps, st3 334 ps, st4 280 ps, st5 299 ps, stq1 133 ps and stq2 300 ps, a spread
of 222 ps against the 80 ps target. Both are RTL matters: more copies where the count
is over, the accumulator renamed to ``st6_``, and the st2 and stq1 stages shortened or
the others filled.

Layout
------

``doc/layout.png`` (``make layout-picture``) is drawn with KLayout from the placed DEF,
one colour a unit, because OpenROAD's ``save_image`` wrote no file on this machine. It
shows the multiplier in the north-west of
the upper-left quarter as planned. The placer put the add/subtract unit and the
sequencer west of it, beside the field-memory macros that they read, rather than south
of it. A global route of the placed database in a scratch session (not a flow stage)
ended with no overflow and 17.9% of the tracks in use. Its tightest spot is at
(115, 64) µm, just south-east of the inner corner where the mailbox wiring meets, at
119% of what detailed routing can fill. 0.4% of the die is above 100%. The SLVT share
after placement is 0.4% of cells, and the floorplan and scan check passes: 53.9% over
the L at the start, 58.4% as placed, seven ``clk`` chains of 1,194 or 1,195 flops and
a ``ring_clk`` chain of 297.

Proofs and checks
-----------------

The equivalence checker proved the placed netlist equal to the RTL in 15 s, with
``scan_en`` held at 0, the scan outputs taken off both designs and x values of the RTL
free, as its findings named some. The early sign-off run on the placed DEF passed its
lock, placement (taps), sdc, constrained and exceptions checks. Three runs of the
layout stages at 8 threads gave the same DEF byte for byte.

A later CI run on a clean copy of the tree (row 005 of ``runs.csv``), with the RTL as it
stood some minutes after this run, placed at -4.0 ps on ``clk``. Its one failing
endpoint is ``u_asm.u_decode.state[2]``, from ``u_asm.u_decode.walk_size``, and TNS is
-4.0 ps, inside this stage's goal.

Not checked yet: hold, clock tree, routing, DRC, IR drop and the FF corner, which come
with the later stages.
