Clock slew on sign-off's parasitics
===================================

The clock-slew check read the flow's SPEF, which leaves out the via
resistance that sign-off's extraction adds, so it judged the trees on other
parasitics than sign-off timed. It now reads the output folder of a sign-off
run (``SIGNOFF_OUT``): the layout database that sign-off exported and the
SPEF it extracted for each corner, ``parasitics/SS.spef``, ``TT.spef`` and
``FF.spef``. The kit has one set of extraction rules, so the three files are
alike. The check fails when a corner's SPEF is missing, when the run's
``report.json`` does not list the final DEF's SHA-256 among its inputs, and
when a net of the clock network has no parasitics. Each session now also
prints the worst slew at the clock pins of flops and macros.

Release 1.0's layout was rebuilt with ``make layout`` from commit 26291b7,
and its final DEF and synthesized netlist had the SHA-256 that the release
record gives. Sign-off then ran on it with
``signoff run signoff/spdm_top.toml --only slack,clocks,electrical --out
build/signoff/slew -j 4`` (SIGNOFF PARTIAL, 3 passed, with setup +44.4 ps and
hold +8.5 ps as in run 009), and the check with
``make final-clock-slew SIGNOFF_OUT=build/signoff/slew``:

::

    parasitics of the sign-off run in build/signoff/slew, which read build/flow/final.def
    result func  SS: 9828 pins, worst 49.3 ps at clkbuf_leaf_31_u_pmul_u_mul__01943_/A (clk, limit 60.0 ps), 0 over, 0 untimed
    sinks  func  SS: 8840 clock pins of flops and macros, worst 43.5 ps at u_ring.u_agent.held_rdata[46]$_DFFE_PP_/CLK
    result func  TT: 9828 pins, worst 38.6 ps at clkbuf_leaf_16_u_pmul_u_mul__01943_/A (clk, limit 60.0 ps), 0 over, 0 untimed
    sinks  func  TT: 8840 clock pins of flops and macros, worst 31.3 ps at u_pmul.u_mul.issue_modulus_copy[3]$_DFFE_PP_/CLK
    result func  FF: 9828 pins, worst 37.2 ps at clkbuf_1_0__f_ring_clk/A (ring_clk, limit 60.0 ps), 0 over, 0 untimed
    sinks  func  FF: 8840 clock pins of flops and macros, worst 26.1 ps at u_pmul.u_mul.issue_modulus_copy[3]$_DFFE_PP_/CLK
    clock slew: PASS at SS, TT and FF in func and shift

The shift mode gave the same figures. The flow's SPEF was read by the same
check through a scratch folder that held sign-off's database and the flow's
``final.spef`` under each corner's name. Its network-wide figures equal
those of the check before the change (run 009). The worst clock pin at TT,
31.3 ps on sign-off's parasitics, is the figure that sign-off itself
reports for the clock-pin slew at TT.

.. list-table::
   :header-rows: 1

   * - corner
     - network, flow's SPEF
     - network, sign-off's SPEF
     - clock pins, flow's SPEF
     - clock pins, sign-off's SPEF
   * - SS
     - 49.1 ps
     - 49.3 ps
     - 44.4 ps
     - 43.5 ps
   * - TT
     - 38.7 ps
     - 38.6 ps
     - 32.3 ps
     - 31.3 ps
   * - FF
     - 34.9 ps
     - 37.2 ps
     - 26.8 ps
     - 26.1 ps

The limit is 60 ps at every pin. The largest change is on the trunk of
``ring_clk`` at FF (+2.3 ps), while the clock pins read about 1 ps less on
sign-off's parasitics. We have not traced which part of the extraction
(the via resistance or the coupling capacitance) accounts for each change.

The check was seen to fail on a missing corner SPEF, on the sign-off output
of another layout and on a SPEF without one clock net ("Checks seen to
fail"). The ``clocks`` group was added to the sign-off run to read its
clock-pin figure, and no other sign-off group ran.
