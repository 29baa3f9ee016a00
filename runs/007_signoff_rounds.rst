Sign-off rounds
===============

The routed layout of run 006 went through the whole sign-off seven times,
each time with the fixes that the one before asked for. Rounds 1 to 4 used
the RTL of the first placement, round 5 the committed RTL with the
mailbox's abort fix, and rounds 6 and 7 the committed RTL with the
multiplier's balanced stages. Rounds 5 to 7 were built from a clean tree by
``make signoff``. Each round ran in a copy of the project with the
committed RTL and the flow as it then stood, so that edits in the working
checkout could not reach a running build. The lock check printed N/A
there, and ``signoff lock`` passes on the checkout itself. Tool messages
are in ``tools/excerpts/routing.txt``.

Round 1: port buffers and the M6 to M8 vias
-------------------------------------------

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 185 ports meet logic with no buffer or pad between
    FAIL  drc          3 of 5 items passed
            fail rule/M7.W.2: 5 of 'Max. horizontal width of M7 : 640nm'
            fail rule/V6.S.1-2-3: 1776 of 'Min. spacing between V6 : 45nm'

Timing passed in both modes at SS, TT and FF (setup +50.4 ps, hold
+11.2 ps), with 24 ps of clock skew and 12.8 ps between the port registers
and the mean. The bench did not build then, so power and IR drop did not
run.

The V6 and M7 markers lay along the M8 straps. The grid joined M6 to M8,
which run the same way, so every overlap of the two became a via array
with an M7 pad as long as the die. Fix: the M5 straps, which cross M8,
join the mesh instead. The port buffers were missing because the flow
never added them. Fix: ``buffer_ports`` before detailed placement, 371
buffers.

Round 2: the drop at the macros
-------------------------------

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 14.563 % (at most 3), 102 mV at u_pmul.u_fram0.u_macro
            fail drop/VSS: 20.913 % (at most 3), 146 mV at u_cert.u_ram2.u_macro
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 103 of 'Max. vertical width of M6 : 640nm'

Between rounds 1 and 2 the global route was cleared of its last overflow.
With 25% of every layer kept back, 12 gcell edges over the transmit buffer
at the inner corner had one M6 track too many, since M6 is the only
horizontal layer above a macro. Two changes took them to none: 15% on M5
to M7, which carry no pin access, and M6 obstructions over each macro and
its halo while the grid is built, so that no M6 strap, which would feed
nothing there, takes tracks over a macro.

Those obstructions also stopped every via stack from the M5 straps up to
the mesh over a macro, and the pdn stage trimmed the M8 straps back to the
last crossing. Each macro was then fed only along its M5 straps from
outside, which gave the drop above. Fix: the obstructions leave out the
bands under each pair of M8 straps. The M6.W.2 markers are the M6 pads of
the new M5 to M8 stacks, as tall as the 1.6 µm M8 straps. The figures of
this round other than those quoted here were lost with its run folder.

Round 3 and 4: the stack's rows and the ECO's margin
----------------------------------------------------

Round 3 passed IR drop (2.54%) and failed only ``rule/M6.W.2`` (110
markers). Fix: at most six rows of cuts in the M5 to M8 stacks, which keeps
their M6 pads under 0.64 µm. Rounds 1 and 3 also showed that the flow's
extracted hold slack (+11.2 and +11.3 ps) lay within 0.4 ps of sign-off's
(+11.2 and +10.9 ps), so the ECO now keeps 2 ps of hold margin instead of
10 ps. It
added 19 hold buffers instead of 947. Round 4 passed every layout, timing
and deck check.

Round 5: a clean build
----------------------

``make signoff`` from a clean build took 18 min 42 s: synthesis, layout and
the GDS merge 1.5 min, the sign-off command about 15 min 45 s, the
project's own checks 76 s.
The verdict was SIGNOFF FAIL, on two checks of the function group:

::

    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  gatesim      ...
            fail final/test=doe: fails from ones: BENCH FAIL: doe: basic exchange -:
                 SHA message 0 has kind 3, expected 0 (cycle 4149)
            fail final/test=reset_min: fails from seed1, ones: BENCH FAIL: sha link:
                 beat outside a message at 2000

The same runs fail on the synthesized netlist, so they do not come from the
layout. Both stand in ``signoff/pending`` with their causes. Of the
project's own checks, the multiplier's fanout and stage spread fail as
listed there, and the others pass: floorplan and scan targets, SLVT share
(0.1%), the four-state reset check on both netlists and the scan shift
through all eight chains. ``runs/signoff.csv`` holds this round's figures.

Round 6: the committed multiplier
---------------------------------

Round 6 took the committed RTL with the multiplier's balanced stages and
replicated selects and the bench's later fixes, again from a clean build.
The netlist grew to 6,040 µm² of cells, so the die grew to 207.468 by
129.600 µm. The verdict was SIGNOFF PASS, and every check of the project's
own passed, the multiplier's too (22 loads at most, stages within 74.6 ps).
The bench's later fixes made the gate-level runs and the mutants pass (26
of 30, and 18 of 20 in control logic). All rows left ``signoff/pending``.

The global route, though, had one gcell edge one M6 track over its adjusted
capacity (7 tracks, 8 used), again beside the transmit buffer's pin column,
at (115.14, 37.62) to (115.71, 38.19) µm.

On the larger die the buffer's west edge fell exactly on a gcell boundary
(x = 115.71 µm, 203 gcells of 0.57 µm). M1 to M4 are obstructed over the
macro, so the global router counts the access to its pins on the M6 edge at
that boundary, where it meets the wires that cross the macro. Fix: 10%
instead of 15% kept back on M5 to M7, which carry few vias and no pin of a
cell. Round 7 is the same RTL with that setting.

Round 7: sign-off passes
------------------------

With 10% on M5 to M7 the global route had no overflow (22.9% of the tracks
in use, M4 the most at 35.4%), and ``make signoff`` ended with
``signoff: 6 passed, 0 failed`` in 18 min 10 s:

::

    SIGNOFF PASS spdm_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    pass utilization: 53.9% over the L at the start
    pass fanout: 3527 registers, the most 22 loads
    pass spread: the stages' worst setup slacks span 69.9 ps
    pass slvt: 0.1% of cells are SLVT

The four-state reset check passed on the RTL and both netlists, and the
scan shift through all eight chains. ``runs/signoff.csv`` holds this
round's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - round 1
     - round 4
     - round 5
     - round 7
   * - setup slack, func: SS
     - +50.4 ps
     - +63.6 ps
     - +37.3 ps
     - +56.7 ps
   * - setup slack, func: TT, FF
     - not kept
     - +169.1, +221.2 ps
     - +174.5, +225.7 ps
     - +177.3, +232.3 ps
   * - setup slack, shift: SS
     - +778.0 ps
     - +761.2 ps
     - +729.0 ps
     - +744.1 ps
   * - hold slack, both modes: SS, TT, FF
     - +22.2, +16.4, +11.2 ps
     - +28.2, +15.3, +8.4 ps
     - +27.7, +15.6, +8.3 ps
     - +26.7, +14.8, +9.1 ps
   * - global route overflow (gcell edges)
     - 2
     - 0
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 1,781
     - 0
     - 0
     - 0
   * - IR drop, worst rail
     - not run
     - 2.71%
     - 2.64%
     - 2.74%
   * - clock skew / port registers from the mean
     - 24.0 / 12.8 ps
     - 15.8 / 7.9 ps
     - 23.9 / 11.0 ps
     - 12.4 / 3.5 ps
   * - worst clock-pin slew at TT
     - 33.9 ps
     - 26.7 ps
     - 30.8 ps
     - 28.2 ps
   * - cell area (no fill or taps) + macros
     - 11,692 µm²
     - 11,629 µm²
     - 11,627 µm²
     - 11,742 µm²
   * - placed cells
     - 46,601
     - 45,606
     - 45,825
     - 46,326
   * - power on the workload
     - not run
     - 31.08 mW
     - 30.91 mW
     - 31.32 mW

Round 3, between rounds 1 and 4, had +69.4 ps of setup, +10.9 ps of hold,
2.54% of drop and the 110 M6.W.2 markers. All timing figures rest on the
SRAM macros' typical view under the SDC's derates and are estimates where a
path touches a macro. The DRC deck runs on 55 of the die's 273 windows of
10 µm, as sign-off draws them. On the round 5 layout two more draws
(``--only drc --seed 2`` and ``--seed 3``) found no marker either, so up to
165 windows were checked there, and the rest of the die was not. Rebuilt
with the final versions of the scripts of that round, whose last edits
touched comments only, the layout gave the same DEF byte for byte.

Round 8: from the checkout
--------------------------

Round 7 ran in a copy of the tree, where the lock check prints N/A. Round 8
is the same ``make signoff`` run from the checkout itself, at commit
6973dc1 (the RTL of 6babba0, the flow of bcdcc4d):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  drc          3 of 3 items passed, 667 s
    PASS  ir           2 of 2 items passed, 670 s
    SIGNOFF PASS spdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: 6 passed, 0 failed

Every figure equalled round 7's (setup +56.7 ps, hold +9.1 ps, IR drop
2.74%, 46,326 placed cells). Afterwards the outline was frozen as fixed
row and site counts in ``flow/config.tcl``; the placed DEF built with them
is byte for byte the one of round 8.
