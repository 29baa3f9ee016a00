Closure under corrected constraints
===================================

The constraints of round 8 had two faults. The derate on the SRAM macros'
cells replaced the design-wide 5% on those instances instead of adding to
it, so the macros were timed at 1.40 late at SS and 0.75 early at FF with no
on-chip variation. And the SDC set no slew limit, so data edges reached
294 ps at SS under Liberty's 320 ps, and clock edges were held only by
sign-off's 60 ps at TT. This run corrects both, adds the project's own
clock-slew check and a report of the worst path of each class, and closes
the layout again. The RTL, the outline and the pins are those of round 8.

Each layout was built by ``make layout`` from synthesis on and timed by
``signoff run signoff/spdm_top.toml --only slack,electrical -j 4``, each
into a folder of its own (``closure1`` to ``closure3``). The DRC deck ran
once, on the last layout (``drc1``). Round 8's figures are from its
sign-off folder, and its paths from ``scripts/report_path_classes.tcl`` on
its DEF, with its SDC and sign-off's parasitics. The layout tool's messages
are in ``tools/excerpts/closure_constraints.txt``.

Derates
-------

The SDC now multiplies each macro ratio by the on-chip variation, as the
specification derives it. Sign-off's generated SDC of ``closure2`` and
``closure3`` (``timing/MODE/CORNER/effective.sdc``, the same in both modes)
reads the macros back as intended:

::

    SS  set_timing_derate -cell_delay -late 1.470000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    SS  set_timing_derate -cell_delay -early 0.855000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    TT  set_timing_derate -cell_delay -late 1.155000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    FF  set_timing_derate -cell_delay -early 0.712500 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

The two fakeregfiles read the same, and each corner keeps
``-cell_check -late`` at its late factor. The worst SRAM paths, from
``report_path_classes.tcl`` (setup at SS, hold at FF, slack in ps):

.. list-table::
   :header-rows: 1

   * - class
     - setup, round 8
     - setup, closure3
     - hold, round 8
     - hold, closure3
   * - read, clock to data out to a register
     - +97.8
     - +91.3
     - +151.5
     - +136.0
   * - into the address pins
     - +141.3
     - +121.4
     - +20.1
     - +18.8
   * - into the write data and mask pins
     - +173.0
     - +126.6
     - +13.7
     - +14.3
   * - into the enables
     - +142.1
     - +137.6
     - +18.5
     - +20.5

The worst read path is the same in both, ``u_mbox.u_rx_ram.u_macro``
``rdata_out[48]`` to ``u_asm.u_decode.alg_position[11]``, and lost 6.5 ps.
The other paths moved with the new layout as much as with the derate.

Slew limits
-----------

The SDC holds data to 120 ps and clock paths to 60 ps, as the implementation
chapter derives them. ``closure1`` passed slack and failed electrical:

::

    FAIL  electrical   7 of 13 items passed, 304 s
            fail slew/func/SS: 285 pins over; worst rebuffer298/A 0.2176 ns (at most 0.12), ...
            fail slew/func/TT: 132 pins over; worst rebuffer298/A 0.1532 ns (at most 0.12), ...
            fail slew/func/FF: 6 pins over; worst rebuffer298/A 0.1223 ns (at most 0.12), ...

Every pin over lay on the scan enable's tree. The functional SDC holds
``scan_en`` at 0, and the repair leaves a held net alone: with the case set
the layout tool saw 29 ps at ``rebuffer298/A``, without it 220 ps. Fix: the
three repair stages lift the case around ``repair_design``. ``closure2``
passed electrical, with 95.1 ps at SS at worst.

The limit costs cells. On round 8's layout 17,561 pins were over 120 ps at
SS, most of them outputs of registers and gates with several loads. The
timing-driven global placement repairs them at once: its ``repair_design``
added 657 µm² (9.8%), against 144 µm² in round 8, and the placed netlist
holds 8,752 buffers from it. Synthesis reads the same SDC and gave 41,604
cells, against 40,600 with round 8's SDC.

Multiplier stages
-----------------

``closure2`` failed the project's multiplier check:

::

    FAIL spread: the stages' worst setup slacks span 155.4 ps, more than 80

.. list-table::
   :header-rows: 1

   * - stage
     - round 8
     - closure2
     - closure3
   * - st1
     - 245.1
     - 307.5
     - 364.4
   * - st2
     - 294.1
     - 250.1
     - 383.1
   * - st3
     - 315.0
     - 336.0
     - 364.0
   * - st4
     - 305.9
     - 383.0
     - 385.5
   * - st5
     - 310.3
     - 405.4
     - 373.5
   * - st6
     - 262.9
     - 341.7
     - 362.0
   * - stq1
     - 272.2
     - 286.9
     - 370.0
   * - stq2
     - 304.3
     - 352.7
     - 374.0
   * - spread
     - 69.9
     - 155.4
     - 23.5

In round 8 the compression stages were slowed by their own edges. The
worst st4 path left ``st3_neg_copy[1][6]`` with a 166 ps edge on ten loads
and passed an INVx1 with 136 ps on eleven. The slew repair took 77 to
95 ps off st4 and st5. At the other end two st2 endpoints,
``st2_two_later[15]`` of each element, kept 250 ps: a carry chain of 17
cells from ``stq2_carry[2]`` with 673 ps of data at SS, where the next st2
endpoint had 297 ps.

Fix: the setup repair after the tree times the multiplier's stage registers
with 350 ps of setup uncertainty instead of the clock's 30 ps, which with
the 10 ps margin repairs every stage to 330 ps. In a first try the register
that the output budgets count from got that uncertainty too, and the repair
chased 99 endpoints, led by ``sha_dig_ready`` and ``rng_ready``, and left
+36.5 ps of setup at SS in the flow. With the budgets' reference registers
left out it worked on 15 endpoints, all in the multiplier, and the flow's
setup at SS was +59.4 ps. This added 1,289 cells (72 µm²) to the layout of
``closure2``.

Hold at FF
----------

Round 8's +9.1 ps at FF came from direct scan links, a flop's QN wired to
the next flop's SI with no cell between. The five worst at +9.1 ps:

::

    u_pmul.u_mul.g_b_word[4].b_word[3]/QN  -> u_pmul.const0_b/SI
    u_asm.summary[299]/QN                  -> u_asm.summary[239]/SI
    u_ring.u_link.pass_data[39]/QN         -> u_ring.u_link.pass_data[23]/SI
    u_mbox.u_tx.ahead_q[53]/QN             -> u_mbox.u_tx.ahead_q[29]/SI
    u_mbox.u_tx.ahead_q[63]/QN             -> u_ring.u_agent.reg_wdata[29]/SI

In each, the two flops hang on different leaf buffers, and the capturing
one's clock arrives 11 to 17 ps after the launching one's (for the first,
101.9 ps through the gate of ``g_b_word[4]`` against 113.4 ps), of which
clock reconvergence removes 7 to 9 ps. Against that stand 29 to 33 ps from
clock to QN, the SI hold time of 6 ps and the 10 ps of hold uncertainty.
The ECO keeps 2 ps of hold margin, so such a link gets no buffer, and +9 ps
is where the shortest links end up. The cause is the chains' order, which
is set by location before the tree exists. Stitching the chains again after
the tree, leaf by leaf, would put both flops of a link on one leaf, and a
higher ECO hold margin would buffer the links, at about 900 buffers for
10 ps (round 3). Neither was done, because hold is met with the 10 ps of
uncertainty in hand.

In ``closure3`` the worst hold path is the DRBG input ``rng_data[6]`` to
``u_ctrl.u_rng_skid.spare_data[6]``, +8.2 ps at FF. Its input budget counts
from the registers' mean arrival (the early edge of a multiplier register at
100.7 ps), and the skid register is clocked at 120.4 ps. Scan links of the
same kind follow at +8.9 to +9.4 ps.

Clock slew
----------

``scripts/check_clock_slew.tcl`` (``make final-clock-slew``) passed on
``closure3``:

::

    result func  SS: 9820 pins, worst 50.5 ps at u_pmul.u_mul.g_element[1].u_pe.st6_carry[195]$_DFF_P_/CLK (clk, limit 60.0 ps), 0 over, 0 untimed
    result func  TT: 9820 pins, worst 45.4 ps at clkbuf_1_0__f_ring_clk/A (ring_clk, limit 60.0 ps), 0 over, 0 untimed
    result func  FF: 9820 pins, worst 44.5 ps at clkbuf_1_0__f_ring_clk/A (ring_clk, limit 60.0 ps), 0 over, 0 untimed
    clock slew: PASS at SS, TT and FF in func and shift

The shift mode gave the same figures. The check was seen to fail on a
copy of this DEF with one tree buffer weakened, on a SPEF cut short and on a
missing SPEF ("Checks seen to fail"). Round 8's layout, read by the same
check's SS session with the current SDC for the limit, had 44.6 ps at
``u_cert.u_ram1.u_cg.u_icg/GCLK`` at worst and 40.0 ps at a register's
clock pin. The tree aims at 50 ps at the registers, and the new tree's
worst pin, at 50.5 ps, is a register's clock pin. The check reads the flow's SPEF, which leaves out the via
resistance that sign-off's extraction adds.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - round 8
     - closure3
   * - setup slack, func: SS, TT, FF
     - +56.7, +177.3, +232.3 ps
     - +59.4, +168.3, +224.3 ps
   * - setup slack, shift: SS, TT, FF
     - +744.1, +822.8, +864.5 ps
     - +691.7, +788.1, +841.3 ps
   * - hold slack, both modes: SS, TT, FF
     - +26.7, +14.8, +9.1 ps
     - +28.8, +16.6, +8.2 ps
   * - worst data slew at SS (limit)
     - 294.1 ps, ``load_slew4837/A`` (320)
     - 93.4 ps, ``rebuffer10562/A`` (120)
   * - worst clock slew at SS (limit 60 ps)
     - 44.6 ps
     - 50.5 ps
   * - synthesized cells (synthesis log)
     - 40,600
     - 41,604
   * - placed cells
     - 46,326
     - 54,692
   * - buffers and inverters
     - 13,195
     - 21,348
   * - hold buffers
     - 2,978
     - 2,926
   * - cell area (no fill or taps) + macros
     - 11,742.2 µm²
     - 12,376.9 µm²
   * - utilization over the L at the start
     - 53.9%
     - 54.3%
   * - multiplier: most loads, stage spread
     - 22, 69.9 ps
     - 21, 23.5 ps
   * - global route overflow, tracks used
     - 0, 22.9%
     - 0, 23.8%
   * - router violations
     - 0
     - 0

The DRC deck passed on ``closure3`` (``drc1``), in 55 of the die's 273
windows, with 40,331 markers in the 14 rules that stock blocks break too
(41,629 in round 8):

::

    PASS  drc          3 of 3 items passed, 581 s

Setup at SS is bound by the key vault input ``key_valid`` (+59.4 ps) and
shift by the ring's reset copy into the core (+691.7 ps). The worst-overall
figures of ``report_path_classes.tcl`` equal sign-off's ``setup.rpt`` and
``hold.rpt`` within 0.05 ps, the rounding of sign-off's reports, in func at
SS, TT and FF and in shift at SS and FF, for round 8 and ``closure3``. The
script reads sign-off's parasitics and, where the run folder holds them,
sign-off's copies of the sequential libraries, in which the clock gates'
enable arcs carry no condition, and sources the SDC with the corner's role
as sign-off does. The floorplan, SLVT (0.1%), multiplier and
clock-slew checks pass on ``closure3``.

Not run or open
---------------

Only slack, electrical and the DRC deck ran on ``closure3``, and the deck
saw a fifth of the die. Power and the IR drop were not run. The layout has 8.8% more cell area than round 8, whose drop
was 2.74% against 3%, so the drop is the first figure to read in the next
whole sign-off. The bench on the final netlist, the equivalence and
structure checks, LVS and the other checks of the sign-off command were not
run either. The project's four-state reset check (RTL, synthesized and
final netlists, three seeds each) and the scan shift through all eight
chains passed on the final netlist, and a second ``make layout`` after the
last edits of comments gave the same DEF, netlist and SPEF. The figures of
``runs/signoff.csv`` (cell area, synthesized cells, wire length, power) move
by more than the record check's 2%, so the next whole sign-off needs
``--record``. All figures that touch an SRAM rest on its typical view under
the derates and are estimates.
