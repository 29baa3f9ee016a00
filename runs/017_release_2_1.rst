Release 2.1
===========

Release 2.1 erases the key register at every core reset and at DEBUG_ENTER,
flushes the key slice at DEBUG_ENTER and shuts the key link in the debug
state (design review E2, and the key register's part of E3). The change is
made in metal alone on release 2.0's routed database, with 104 of its 1,174
spare cells, and no cell is added, removed, resized or moved. The RTL and
bench changes are ``eco/rtl.patch``, ``eco/tb.patch`` and
``eco/design.patch`` on copies in ``build/eco``; the connection list is
``eco/metal_change.csv`` (implementation chapter, "Metal change of release
2.1").

The list and the route
----------------------

The first list gave each gate the spare nearest to the centre of all its
input drivers and loads. The ``debug`` register, 60 to 100 µm from the key
link's pins, pulled the ``key_valid`` gate's centre away, and the flow's own
timing after the change put it on ``spare_drbg_16_and2_1``, 35 µm from the
pins::

    Startpoint: key_valid (input port clocked by clk)
       550.0  742.5 ^ input external delay
        36.4  781.1 ^ input9536/Y (BUFx2_ASAP7_75t_L)
        50.6  831.7 ^ spare_drbg_16_and2_1/Y (AND2x2_ASAP7_75t_L)
       ...
                -7.5   slack (VIOLATED)   u_ctrl.u_keyin.u_skid.spare_data[24]$_DFFE_PP_/D

The centre now counts only the data input's driver and the loads, and the
link's and slice's gates choose first; the gate went to
``spare_background_08_and2_1``, about 9 µm from the pins, and the path met
(+32.7 ps in the flow, +34.8 ps in sign-off). The same run found that the
placement reader skipped cells written with ``+ SOURCE TIMING``, the port
buffers among them, which had also moved the centres.

The first route moved short pieces of 14 nets that the list does not
change, where the router made way at new pin connections
(``make eco-final-connections``: 221 nets with other wiring, 14 outside the
list, against a bound of 207). Marking those nets dont_touch or giving them
a length bound that makes them give way last changed nothing. The stage now
holds every net near the change as special wiring with the same shapes
while it routes and removes the copies afterwards; the route then moved no
other net.

Sign-off of the working build
-----------------------------

The first ``signoff run signoff/spdm_top_eco.toml`` on the working build
failed two checks. ``record`` compared with release 1.1's rows of
``spdm_top_eco`` in ``runs/signoff.csv``, which no configuration had read
since release 2.0. ``electrical`` found 41 pins over the 120 ps slew limit at
SS, on three new nets::

    fail slew/func/SS: 41 pins over; worst spare_background_08_and2_1/B 0.3218 ns (at most 0.12)
    u_ctrl.debug$_DFFE_PP_/QN               0.120000    0.316138   -0.196138 (VIOLATED)
    u_ctrl.u_keyin._2028_/Y                 0.120000    0.178992   -0.058992 (VIOLATED)
    spare_assembler_07_and2_0/Y             0.120000    0.124172   -0.004172 (VIOLATED)

The ``debug`` register's QN drove the long wire to the link's gates, the
erase net's inverter drove the six group buffers across the key region, and
one AND2 took over 20 loads of an enable net. The flow's own report showed
the same, but its finish stage did not stop on it. The list now has a spare
BUFx4 beside the ``debug`` register, a root BUFx4 beside each erase net's
driver that feeds the group buffers, and at most eight loads on a forced
net's gate, 104 spares and 223 changed nets in all, and the finish stage
stops on any slew, load or fanout violation. The second run on the working
build passed every check but ``record``.

The release run
---------------

From a clean clone of f41bbe2 with an empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 1.1's layout from
   904777b in a worktree, release 2.0's layout, the connection list found
   again, the metal change, the sign-off command on both configurations and
   the project's own checks on both layouts. The record of ``spdm_top_eco``
   is now release 2.1's; release 1.1's rows are gone from
   ``runs/signoff.csv``.
2. ``make release``: ``signoff run --release`` on release 2.1's
   configuration into ``build/signoff/release``, the full-length scan dump
   after a core reset and after DEBUG_ENTER with the vault's key, release
   2.1's hand-off set, and release 2.0's views beside it.

Step 1 took 95 minutes and built release 1.1's final DEF byte for byte
(SHA-256 3443c90f...), release 2.0's final DEF as released (d0c82782...,
and a GDS of 7c43e538... now that its time fields are zero), the connection
list equal to the committed one, and release 2.1's final DEF (78f7c33d...,
the same as the working build's). Release 2.0's configuration passed, and
so did all of the project's own checks on both layouts::

    signoff run signoff/spdm_top.toml --record
      SIGNOFF PASS spdm_top: 30 passed; not applicable: antenna, rebuilt, levels, record
    release 2.0's own checks: floorplan and scan, multiplier, SLVT, X propagation, scan shift,
      clock slew, spares, register trace, erasure run 144 of 144, scan dump 106 of 106: all passed
    metal-change: eco/metal_change.csv is the change that release 2.0's netlist gives
    check_metal_change: PASS, every connection that differs is a row of the list, and every row is made
    spares: pass, 1174 cells where flow/spare_plan.csv puts them, and the 1070 that the change
      does not use with inputs tied and outputs free
    pass fanout: 3527 registers, the most 22 loads
    pass spread: the stages' worst setup slacks span 46.2 ps
    SCAN PASS 8 chains, 7762 shifts
    clock slew: PASS at SS, TT and FF in func and shift (worst 47.7 ps at SS)
    erasure run on the copy: 182 passed, 0 failed
    scan dump after a core reset: 116 passed, 0 failed
    scan dump after DEBUG_ENTER: 116 passed, 0 failed
    proofs on the patched RTL: 10 passed, 0 failed

Release 2.1's configuration failed one check there, ``faults``: the clean
command of the planted scan-dump fault stopped on ``register list
.../build/eco/secret_registers.txt is missing or empty``. In a clean build
nothing had made the patched RTL's trace before that sign-off run, and the
fault's copy of the project is told not to make it; the working build had
it from an earlier step. Commit dcd2eb1 makes ``eco-signoff-run`` and
``release`` depend on it. In the same build, with that commit pulled, ``make
eco-signoff-run SIGNOFF_FLAGS=--record`` then gave::

    SIGNOFF PASS spdm_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  frozen    9 of 9     base_layers, pins, pin_order, outline, clock_tree, M8, M9, V7, V8: 0 changes
    PASS  goals     10 of 10   cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0);
                               nets_rerouted 223 (at most 223)
    PASS  faults    2 of 2     connection_not_listed: printed 'made but not listed';
                               scan_dump_release_2_0: printed 'FAIL  u_ctrl.u_keyin.key_value'
    PASS  equiv, rtl           the changed netlist against the patched RTL's synthesis and the patched RTL

and ``make eco-final-clock-slew`` passed again on that run's parasitics.
The record it wrote replaces release 1.1's ``spdm_top_eco`` rows in
``runs/signoff.csv`` with release 2.1's; release 2.0's rows did not change.

CI on a clean clone of f41bbe2 with an empty HOME ran its 21 steps,
``metal-change``, ``eco-final-connections``, ``eco-erasure`` and
``eco-formal`` among them, and passed in 42 minutes.

Step 2, ``make release`` in the same build at dcd2eb1, took 41 minutes::

    signoff run signoff/spdm_top_eco.toml --release --out build/signoff/release
      PASS  record       25 of 25 items passed
      SIGNOFF PASS spdm_top_eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco-final-scan-dump-vault
      after a core reset:   simulation took 441 s; 116 passed, 0 failed
      after DEBUG_ENTER:    simulation took 425 s; 116 passed, 0 failed
    handoff (release 2.1's layout, build/eco/views)
      abstract check: all passed     (402 signal pins, 66 obstruction rectangles on 13 layers)
      liberty readback: done         (input hold of the views 7.4 to 15.6 ps better than flat timing)
      pin table equal to doc/pins.rst
      handoff: build/eco/views/manifest.json, 76 files, 6 modes and corners of timing reports,
        SIGNOFF PASS, commit dcd2eb1 with uncommitted changes
      GDS notch check: 0 shapes on every layer
    compare-views-2.0 (release 2.0's views made in the same build)
      spdm_top.lef               same
      spdm_top_shift.sdc         same
      abstract: pins 404 and 404, 0 added, 0 removed, 0 with other shapes; obstructions the same
      slow: setup_rising constraint  clk to key_valid  +35.09 ps at most
            rising_edge delay        clk to key_ready  +39.96 ps at most
            hold_rising constraint   clk to key_valid  -34.30 ps at most

The uncommitted change that the manifest names is ``runs/signoff.csv`` as
step 1 wrote it, committed unchanged as a23b50b. The abstract LEF is
release 2.0's byte for byte; the netlist, the SPEF files, the GDS and the
timing views differ. In the timing views the key link's arcs move by up to
40 ps, and every other port's by 5.3 ps at most (``doe_req_ready``'s
clock-to-output delay at SS; ``compare_views.py --by-port``). The GDS of release 2.1's layout is 4f8481be... with
zero time fields.

Commits after the release
-------------------------

The commits after dcd2eb1 are the record of step 1 (a23b50b), this record
and the documents; none changes a file that the layout or the checks read.

Timing against release 2.0
--------------------------

Sign-off's worst slacks, from the reports of release 2.0's and release
2.1's configurations in the same sign-off:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - path
     - release 2.0
     - release 2.1
   * - worst setup at SS
     - +43.5 ps, in the add/subtract unit
     - +34.8 ps, ``key_valid`` to the key slice's ``spare_data[24]``
   * - worst setup at TT, FF
     - +167.6, +219.6 ps
     - +144.5, +202.3 ps
   * - worst hold at FF (SS, TT)
     - +11.6 ps (+35.7, +19.3), a scan link in the multiplier
     - the same path and figures
   * - ``key_valid`` setup at SS, hold at FF
     - +67.6 ps, +32.9 ps
     - +34.8 ps, +64.4 ps
   * - ``key_ready`` output setup at SS, output hold at FF
     - +169.0 ps, +57.5 ps
     - +128.0 ps, +74.9 ps
   * - key register D, worst setup at SS
     - +229.6 ps, from the core reset synchronizer
     - +103.3 ps, the same start, through the erase buffers
   * - shift mode setup at SS
     - +768.9 ps
     - +768.9 ps
   * - data slew at SS, limit 120 ps
     - 103.8 ps
     - 103.8 ps (the link gate's input: 72.1 ps at TT)

The ``key_valid`` path is now the design's worst at SS: the AND2 that masks
it in the debug state and its wire cost 32.8 ps. The erase paths start at
the core reset synchronizer and keep more than 100 ps. Hold gains on the
new paths, as every one of them passes a new gate.

The spares against the plan
---------------------------

The implementation chapter's worked example planned 83 cells (65 AND2, 12
OR2, 6 BUFx4) for the key register and the slice, with the key region's 20
sets sized for 61 AND2, 12 OR2 and 6 BUFx4. The list uses 75 AND2, 17 OR2
and 12 BUFx4: 11 enable nets forced for the six planned (two word trees also
feed other logic), 70 data nets for 67, the eight-load bound, and four more
buffers for the slew. The gates stand a median 6.1 µm and at most 21.9 µm
from the centre of their pins, against the reach table's medians of 3.1 to
3.8 µm from a key intake cell to the nearest spare of each kind; a gate is
placed for a group of up to eight pins, not for one cell. The 104 new nets
have 2,076 µm of wire, a median of 16.3 µm and at most 121.3 µm (the
``debug`` buffer's wire to the link's gates at the west edge, then the erase
nets' root buffers' wires at 83 to 100 µm); the 119 existing nets that the
list changes went from 2,169 to 1,998 µm, and the layout's wire from
348,181 µm to 350,086 µm (sign-off's figures). The net lengths were summed
from the two final DEFs' routed segments by a scratch script that is not
kept in the repository. 63 spares come from the
key region, 14 from the control, 12 from the DRBG slice, 10 from the
assembler and 5 from the background. The key region keeps 34 AND2, 10 OR2,
13 BUFx4, and all of its 20 NAND2, 20 NOR2, 20 INVx2 and 20 AO22
(``make eco-final-spares``).

Not checked, or weak
--------------------

- A bit-exact signature with a vault key loaded in the first cycle after a
  reset was run once by hand, not in sign-off (verification chapter,
  "Release 2.1's bench"); so were the design review's single-cycle cases of
  F1 and the second DEBUG_ENTER of F4.
- The scan dump's 64-bit run search was seen failing only on a planted
  input, by hand; on these layouts no register lies more than 24 flops in a
  row on a chain, so the zero rule on the key register and slice is what
  fails on release 2.0.
- The field memory's write register (``fm_wdata``) has no reset, so a core
  reset during a key load can leave one word of d there until the next
  field-memory access (design review, "Review of the key erasure change").
- The DRC deck runs on 55 of the die's 273 windows, and the SRAM figures are
  estimates, as in release 2.0.
