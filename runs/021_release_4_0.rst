Release 4.0
===========

Release 4.0 is the 1.2 GHz grade of release 3.0. It lays out release 3.0's
RTL again with the core clock at 833 ps, on release 3.0's outline, pins and
pin order. Run 020 timed release 3.0's layout and a first synthesis at that
period and sorted the setup endpoints by class. This record gives the
changes that close the grade, each with its class and measured gain, the
attempts that failed, the release run, the same table on release 4.0's
layout, the worst paths against release 3.0's, and the account of cells,
area and power by kind before and after.

The trials
----------

Every trial is a complete layout at 833 ps, from synthesis to the ECO, in a
copy of the project (about 70 s on 8 threads). Each was judged on the
stage figures that every stage prints (worst slack and total at detailed
placement, after the tree's repair and after global routing) and on the
final layout, where the table of run 020 was drawn again on the flow's own
extraction (``LAYOUT_DEF=... SPEF=... make path-table``). Slacks below are
those of the flow's reports at SS and FF; the class tables come from the
table's own timer, which reads a few picoseconds apart.

.. list-table:: Stage figures of the trials (setup WNS / TNS in ps at SS, hold at FF)
   :header-rows: 1
   :widths: 7 33 13 12 12 7 9 9 8

   * - trial
     - flow
     - placed
     - global route
     - final
     - hold
     - cells
     - area µm²
     - SLVT
   * - s1
     - release 3.0's, SDC at 833 ps
     - -201 / -84,750
     - -10.9 / -900
     - -6.5 / -60
     - +12.2
     - 57,554
     - 8,095.4
     - 0.72%
   * - s2
     - s1, stage uncertainty 180 ps
     - -201 / -84,750
     - +4.1 / 0
     - +8.5 / 0
     - +12.3
     - 55,366
     - 7,968.5
     - 0.79%
   * - e1
     - s2, transcript store gated
     - -245 / -36,157
     - -3.6 / -16
     - -2.3 / -5
     - +8.3
     - 50,129
     - 7,764.0
     - 0.79%
   * - e4
     - e1, hold repair keeps 15 ps
     - -245 / -36,157
     - -1.9 / -5
     - -1.0 / -2
     - +12.3
     - 50,188
     - 7,767.8
     - 0.79%
   * - e6
     - e1, SLVT in the ECO's setup repair
     - -245 / -36,157
     - -3.6 / -16
     - +23.6 / 0
     - +8.4
     - 50,128
     - 7,763.3
     - 0.93%
   * - e8
     - e1 with e4's and e6's changes
     - -245 / -36,157
     - -1.9 / -5
     - +23.1 / 0
     - +12.3
     - 50,197
     - 7,767.2
     - 1.02%
   * - g2
     - e8, new grid (release 4.0)
     - -153 / -29,229
     - -6.6 / -37
     - +13.8 / 0
     - +12.2
     - 50,518
     - 7,790.5
     - 0.93%

The same trials by class on their final layouts (failing endpoints, worst
slack in ps), from ``make path-table``:

.. list-table::
   :header-rows: 1
   :widths: 31 10 10 10 10 10 10 10

   * - class
     - s1
     - s2
     - e1
     - e4
     - e6
     - e8
     - g2
   * - port input
     - 12, -4.5
     - 0, +8.2
     - 9, -5.9
     - 6, -4.8
     - 0, +19.7
     - 0, +19.8
     - 0, +16.4
   * - port output
     - 0, +8.5
     - 0, +28.3
     - 0, +12.2
     - 0, +10.9
     - 0, +33.1
     - 0, +27.6
     - 0, +17.9
   * - SRAM read
     - 0, +12.3
     - 0, +15.0
     - 0, +50.7
     - 0, +63.1
     - 0, +47.6
     - 0, +63.1
     - 0, +22.6
   * - SRAM write and address
     - 0, +35.4
     - 0, +32.7
     - 0, +54.8
     - 0, +41.1
     - 0, +54.7
     - 0, +41.1
     - 0, +40.2
   * - clock-gate enable
     - 0, +14.5
     - 0, +35.6
     - 0, +38.8
     - 0, +40.2
     - 0, +38.9
     - 0, +40.1
     - 0, +36.0
   * - multiplier stage
     - 0, +22.5
     - 0, +27.0
     - 0, +37.0
     - 0, +36.7
     - 0, +37.0
     - 0, +36.7
     - 0, +47.9
   * - within a unit
     - 1, -1.6
     - 0, +9.0
     - 0, +14.3
     - 0, +9.3
     - 0, +32.2
     - 0, +32.1
     - 0, +25.0
   * - across units
     - 0, +3.5
     - 0, +19.9
     - 0, +39.4
     - 0, +32.7
     - 0, +39.2
     - 0, +32.7
     - 0, +31.3
   * - crossing
     - 0, +580.0
     - 0, +651.1
     - 0, +499.4
     - 0, +489.9
     - 0, +526.0
     - 0, +516.9
     - 0, +512.6

Release 3.0's own flow already closes the internal classes at 833 ps
(trial s1), as run 020's synthesis table promised: the repair after the
tree brings the placed layout's -201 ps to -58 ps and the routing's to
-11 ps. What it cannot close is the port-input class, the 710 endpoints of
run 020, and it pays for the rest with 57,554 cells. Each change below
names its class and what it gained.

**Multiplier stage: stage uncertainty 320 ps to 180 ps** (s1 to s2). The
1.0 GHz figure asks 330 ps of every stage register, which at 833 ps is more
than the fastest stage has, so the repair after the tree buffered every
stage path toward it (4,988 setup buffers in release 3.0). At 180 ps the
stage registers are repaired to 190 ps. Gain: 2,188 cells and 127 µm²
fewer, final setup -6.5 to +8.5 ps. The stage spread was 90.2 ps in s2, over
its 80 ps, and came back within it with the next change (50.7 ps in e1).

**Register to register in the transcript store, and clock power: gates on
the transcript store's registers** (s2 to e1). The message slice and
digest registers of run 020's table load through enable multiplexers; as
clock gates the enables leave the data paths. Gain: placed TNS -84.8 to
-36.2 ns, 5,237 cells and 204 µm² fewer, 35.24 to 33.00 mW on the workload
(``--only power``), starting utilization 53.2%. Setup at the end fell to
-2.3 ps on the key input, a port-input path that the gating does not touch
but whose placement moved.

The starting utilization decided which units are gated (design review P1).
At 833 ps synthesis gives a slightly larger netlist than at 1000 ps (54.0%
of the frozen L at the start with the assembler alone gated, trial s1,
against release 3.0's 53.7%), and gating the transcript store as well
leaves 53.2%. A third unit was weighed by synthesis alone, its
area change carried over to the floorplan's cell area: the control unit
(-95 µm²) and the point multiplier (-109 µm²) would take the start to about
52.7%, under the check's 53%, the mailbox (-40 µm²) to about 53.0% and the
ring (-15 µm²) to about 53.1%. The mailbox and the ring were not laid out,
since the power goal was met with 3.4 mW in hand and the utilization's
margin would have gone.

**Port input, hold: hold repair keeps 15 ps of setup in place of 40 ps**
(e1 to e4). The key input's skid registers are clocked about 30 ps before
the port reference at SS and about 20 ps after it at FF, so the same
registers are short of setup at SS and of hold at FF. With 40 ps of setup
to keep, hold repair left them at +8.3 ps. Gain: hold +8.3 to +12.3 ps at
FF for 59 cells.

**Port input, setup: SLVT cells in the ECO's setup repair** (e1 to e6).
The worst key path (``key_valid`` through a 44-load enable tree into
``u_ctrl.u_keyin.u_skid.main_data``) has 203 ps of logic after the port and
a capture clock 30 ps early; LVT sizing closed it to within a few
picoseconds and no further. Gain: final setup -2.3 to +23.6 ps with 0.93%
SLVT cells and one cell fewer.

**IR drop: M6 straps out of the mesh rows** (e8 to g2). Release 3.0's grid
fed only three of seven VDD and four of seven VSS rows of M8, and at the
grade's power its worst drop was 20.9 mV (2.99%) on VSS at the transmit
buffer (implementation chapter, "Power grid"). Gain, sign-off's ``ir``
check: 20.2 mV (2.88%) in e8 to 7.0 mV (1.00%) in g2. Placement moved with
the new M6 tracks, at a cost of 321 cells, 23 µm² and 9 ps of final setup.

Attempts that failed
--------------------

- e2: SLVT cells in every setup repair, with e4's hold setting and the tree
  at 40 ps. The repair after the tree swapped 8,406 cells to SLVT and added
  4,718 buffers toward its 40 ps margin: +4.8 ps of setup, 53,998 cells
  (over 52,500), 7,920.5 µm² (over 7,846.49), 17.8% SLVT.
- e5: the tree built to 40 ps in place of 50 ps. Release 3.0's tree had
  50.3 ps at SS, but at 833 ps the 50 ps setting already gives 41.6 ps on
  the routed layout (e1), under the 50 ps limit. The 40 ps tree gave +8 ps
  of setup for 473 cells and 36 µm², which the ECO's SLVT cells give for
  nothing; not kept (e3 and e7 carried it too).
- e9: e8 with a setup margin of 25 ps in place of 40 ps. The repair after
  the tree took another course and inserted 6,959 buffers (3,641 cells more,
  +7.5 ps). With the 40 ps tree (e7) the same margin saved 50 µm², so the
  repair's outcome does not follow the margin steadily; the margin stays
  40 ps.
- g1: the M6 pairs under the VSS strap of each mesh pair (offset 4.608 µm).
  The via stacks from M5 to M8 are left out under an M6 strap even of the
  same net, so VSS lost every connection to the mesh; the grid stage's
  supply check stopped the layout (``1 supply net(s) are not whole``).

The release run
---------------

From a clean clone of 3a075ea, with ``build/`` a link to an empty folder:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 2.0's final DEF built
   from a30e585 in a worktree (SHA-256 d0c82782..., the released file), the
   head's layout to GDS, ``signoff run signoff/spdm_top_1200mhz.toml
   --record`` and every own check of the project.
2. ``make release``: ``signoff run --release`` into ``build/signoff/release``,
   the full-length scan dumps with the vault's key after a core reset and
   after DEBUG_ENTER, the hand-off set with its Liberty read-back, pin table,
   GDS notch check and manifest, release 2.0's views against the head's, and
   the GDS built a second time and compared. It was started as soon as step
   1's sign-off command had ended and had written ``runs/signoff.csv``, beside
   step 1's own checks.

The final DEF has the SHA-256 41d7a304..., the same as trial g2's and as two
more layouts of the head in copies of the project, and the GDS 0f4a3fb0...,
which those layouts also gave. Step 1 took 38 minutes: the sign-off command
1,689 s (of it the faults check 836 s), the erasure run 425 s and the other
own checks under 3 minutes together::

    PASS  slack        36 of 36 items passed
        pass setup/func/SS : 0.019817 ns (at least 0), sha_dig_valid to u_transcript.u_digest.clockgate$_5/ENA
        pass hold/func/FF : 0.011808 ns (at least 0), u_pmul.u_mul.g_element[1].u_pe.st5_sum[4]$_DFF_P_/QN
             to u_pmul.u_mul.g_element[1].u_pe.st5_sum[2]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
        pass port_skew/func/SS/clk : 0.0065736 ns (at most 0.04165); 0 of 606 port registers over
    PASS  ir           2 of 2 items passed
        pass drop/VDD : 1.0044 % (at most 3), 7.03 mV at u_pmul.u_fram1.u_macro (5.284, 86.352)
        pass drop/VSS : 0.94686 % (at most 3), 6.63 mV at u_pmul.u_fram1.u_macro (5.284, 86.352)
    PASS  frozen       3 of 3 items passed       pins, pin order and outline: 0 changes
    PASS  goals        8 of 8 items passed
        pass placed_cells : 50518 (at most 52500)
        pass power_mw : 33.204 (at most 36.4)
        pass cell_area_um2 : 7790.5 (at most 7846.5)
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS spdm_top_1200mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    floorplan and scan check: all passed
    starting utilization check: all passed           53.2% over the L at the start
    multiplier fanout and stage spread: all passed   22 loads at most, st1 183.8 to st5 240.9 ps
    slvt: 0.9% of cells are SLVT
    reset X check 9 passed; scan shift 1 passed; clock slew PASS at SS, TT and FF in both modes
                                                     (41.0 ps at SS against 50 ps)
    spares 1 passed; register trace equal to the interface document's table
    erasure 182 passed, 0 failed
    scan dump after a core reset 116 passed; after DEBUG_ENTER 116 passed
    formal proofs 10 passed; planted 64-bit run found, and the 63-bit copy passes 20 of 20
    signoff: 13 passed, 0 failed

In the clone sign-off's ``lock`` check found no locked copies to compare
with and was not applicable; ``signoff lock`` in the project's own checkout
passed (``LOCK PASS``, 0 of 16 locked files missing or changed).

Step 2 took 29 minutes and passed in every part, the record check among them
against the figures that step 1 had just written::

    signoff run signoff/spdm_top_1200mhz.toml --release
    PASS  record       25 of 25 items passed
    SIGNOFF PASS spdm_top_1200mhz: 30 passed; not applicable: lock, antenna, rebuilt, levels

    final-scan-dump-vault   after a core reset 116 passed, after DEBUG_ENTER 116 passed
                            (full-length KEY_EXCHANGE with the vault's key, done at cycle
                            3,573,939; longest run of d on any chain 21 bits)
    handoff                 abstract check: all passed (404 pins, 66 obstruction rectangles
                            on 13 layers); Liberty read-back done; pin table equal to
                            doc/pins.rst; GDS notch check: all 43 layers clear; manifest:
                            76 files, SIGNOFF PASS, commit 3a075ea with runs/signoff.csv
                            not yet committed
    compare-views           spdm_top.lef same as release 2.0's: 404 pins and 66
                            obstruction rectangles, none added, removed or reshaped;
                            the netlist, SPEF, GDS, both SDC and the timing views differ
    gds-repeat              the GDS written again from the final DEF has the same SHA-256

The manifest names the release commit with ``runs/signoff.csv`` changed,
which ``--record`` had just written; it was committed with release 3.0's
configuration's rows dropped (c5ef089). The commits after 3a075ea change
documents and records, add the grid stage's check of the M6 straps against
the M8 straps (5062f0e) and drop a repeated line from the ECO and the grid
stage. Layouts of 5062f0e and of 27a9402 gave the same final DEF
(41d7a304...), and the second also the same GDS (0f4a3fb0...).

Paths by class on release 4.0's layout
--------------------------------------

``make path-table`` on release 4.0's final layout, with the flow's own
extraction, against run 020's table of release 3.0's layout at 833 ps on the
same timer and extraction. No endpoint fails in release 4.0; the worst slack
of each class is that of every endpoint in it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - class
     - 3.0 failing
     - 3.0 worst (ps)
     - 3.0 TNS (ns)
     - 4.0 failing
     - 4.0 worst (ps)
   * - port input
     - 710
     - -83.5
     - -18.849
     - 0
     - +16.4
   * - port output
     - 4
     - -50.2
     - -0.117
     - 0
     - +17.9
   * - SRAM read
     - 5
     - -57.2
     - -0.146
     - 0
     - +22.6
   * - SRAM write and address
     - 24
     - -73.4
     - -0.520
     - 0
     - +40.2
   * - clock-gate enable
     - 3
     - -51.0
     - -0.071
     - 0
     - +36.0
   * - multiplier stage
     - 25
     - -64.4
     - -0.831
     - 0
     - +47.9
   * - register to register within a unit
     - 90
     - -93.1
     - -3.300
     - 0
     - +25.0
   * - register to register across units
     - 38
     - -76.1
     - -1.178
     - 0
     - +31.3
   * - crossing
     - 0
     - +676.4
     - 0
     - 0
     - +512.6
   * - total
     - 899
     - -93.1
     - -25.012
     - 0
     - +16.4

The worst path of each class on release 4.0 (from the same run):

.. list-table::
   :header-rows: 1
   :widths: 22 9 8 9 8 8 36

   * - class
     - slack (ps)
     - cells
     - data path (ps)
     - wire
     - skew (ps)
     - path
   * - port input
     - +16.4
     - 6
     - 185.5
     - 2%
     - n/a
     - ``key_data[36]`` to ``u_ctrl.u_keyin.u_skid.main_data[36]``
   * - port output
     - +17.9
     - 4
     - 207.7
     - 7%
     - n/a
     - ``u_core_rst_sync.stage2`` to ``rng_ready``
   * - SRAM read
     - +22.6
     - 14
     - 732.6
     - 1%
     - -30.3
     - ``u_transcript.u_ram0`` read data to ``u_msg_slice.spare_data[19]``
   * - SRAM write and address
     - +40.2
     - 19
     - 678.7
     - 1%
     - -10.7
     - ``u_pmul.u_seq.mul_a_addr[0]`` to ``u_pmul.u_fram0`` read address
   * - clock-gate enable
     - +36.0
     - 17
     - 673.8
     - 1%
     - -50.5
     - ``u_transcript.split_word[0]`` to ``u_transcript.u_ram1``'s gate
   * - multiplier stage
     - +47.9
     - 19
     - 717.4
     - 1%
     - -22.2
     - ``st6_carry[145]`` to ``final_reduce_copy[7]``
   * - within a unit
     - +25.0
     - 24
     - 729.9
     - 1%
     - -30.7
     - ``u_pmul.u_addsub.state[1]`` to ``nonzero``
   * - across units
     - +31.3
     - 20
     - 725.2
     - 0%
     - -24.2
     - ``u_ctrl.cfg_chain_bytes[0]`` to ``u_asm.u_decode.state[2]``

The add/subtract unit's ``nonzero``, release 3.0's worst path at both
periods, is still the worst path within a unit, now with +25.0 ps. Its data
path is 729.9 ps through 24 cells, against 870.0 ps through 29 in release
3.0's layout at 833 ps: the repair at the grade's period sized it, and no
register moved. The sign-off timer reads the port input through the digest's
clock gate as the worst path overall (+19.8 ps, below), where the table's
timer puts the key skid 3 ps lower; the two timers book the port driver and
the gates' clock differently (run 020).


Worst paths against release 3.0
-------------------------------

Setup at SS. Release 3.0's worst path ran inside the add/subtract unit,
+86.4 ps at 1000 ps, and at 833 ps the same path was the worst of run 020's
table (-80.6 ps). Release 4.0's runs from a link input, ``sha_dig_valid``,
through its input buffer and one AND gate to the enable of a clock gate of
the transcript's digest, +19.8 ps. Its data path is 67 ps after the port's
550 ps, but the gate's clock arrives 82 ps before the port reference and the
gate's setup is 84 ps::

    Startpoint: sha_dig_valid (input port clocked by clk)
    Endpoint: u_transcript.u_digest.clockgate$_5
              (rising clock gating-check end-point clocked by clk)
                              0.5500    0.7521 ^ input external delay
                    0.0356    0.0065    0.8196 ^ u_transcript.u_digest.clockgate$_5/ENA (ICGx8DC_ASAP7_75t_L)
                    0.0176    0.0003    0.9535 ^ u_transcript.u_digest.clockgate$_5/CLK (ICGx8DC_ASAP7_75t_L)
                             -0.0841    0.8394   library setup time
                                        0.0198   slack (MET)

Hold at FF. Release 3.0's worst path was a scan link inside the multiplier's
gated clock, +11.7 ps. Release 4.0's is again a scan link in the
multiplier, from ``st5_sum[4]`` to the scan input of ``st5_sum[2]`` of the
same element, +11.8 ps::

    Startpoint: u_pmul.u_mul.g_element[1].u_pe.st5_sum[4]$_DFF_P_
    Endpoint: u_pmul.u_mul.g_element[1].u_pe.st5_sum[2]$_DFF_P_
      ^ u_pmul.u_mul.g_element[1].u_pe.st5_sum[2]$_DFF_P_/SI
                                        0.0118   slack (MET)

The key input's skid, into which release 2.1's worst path and every trial's
last miss ran, meets with the rest in sign-off's timing (at least +19.8 ps)
and has +16.4 ps on the flow's own extraction (``key_data[36]`` into
``main_data[36]``, the worst port input of the table above).

Cells, area and power by kind
-----------------------------

``make cell-account`` on release 3.0's layout at the grade's power (its
sign-off power run with the workload at 832 ps, a clone of 56f575e) and on
release 4.0's (trial g2, whose final DEF the release run rebuilt):

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - kind
     - cells 3.0
     - cells 4.0
     - µm² 3.0
     - µm² 4.0
     - mW 3.0
     - mW 4.0
   * - registers
     - 8,827
     - 8,827
     - 3,257.5
     - 3,289.6
     - 9.423
     - 8.021
   * - clock-tree buffers
     - 508
     - 541
     - 92.1
     - 89.2
     - 4.373
     - 3.858
   * - clock gates
     - 55
     - 85
     - 32.2
     - 52.1
     - 0.064
     - 0.097
   * - synthesized logic
     - 30,776
     - 29,125
     - 3,384.2
     - 3,226.1
     - 1.458
     - 1.578
   * - repair cells after the tree
     - 8,137
     - 7,865
     - 625.5
     - 822.6
     - 0.893
     - 0.833
   * - repair cells after global routing
     - 26
     - 422
     - 2.6
     - 42.2
     - 0.000
     - 0.004
   * - hold buffers
     - 1,341
     - 1,728
     - 85.5
     - 112.6
     - 0.012
     - 0.005
   * - port buffers, tie cells, spares
     - 1,925
     - 1,925
     - 154.0
     - 155.9
     - 0.005
     - 0.004
   * - placed cells
     - 51,595
     - 50,518
     - 7,633.6
     - 7,790.5
     - 16.230
     - 14.404
   * - macros (Liberty, plus 9 x 1.8 mW)
     - 9
     - 9
     -
     -
     - 18.800
     - 18.800

The registers' clock pins draw 5.80 mW in release 4.0 against 6.98 mW in
release 3.0 at the same clock, and the tree 3.86 against 4.37 mW, since
the transcript store's registers now sit behind 30 more gates. The
repair after the tree found 3,271 slew violations against 100 ps (2,330
against 120 ps in release 3.0) and inserted 4,352 design-rule buffers
(3,189), but only 21 setup buffers (4,988), since the stage registers are
no longer repaired toward 330 ps. Hold buffers rose from 1,341 to 1,728,
most on functional paths now that hold repair may spend setup down to
15 ps.

Not run or thin
---------------

- The trials were judged on complete layouts, with the stage figures of
  placement, the tree and global routing and the class table of the final
  layout; no class table was drawn at placement or global routing.
- Trials e1 to g2 were timed by sign-off only in part (``--only
  slack,electrical``, ``power`` and ``ir`` on e1, e3, e8 and g2, and the
  physical checks on g2); the release run is the first whole sign-off of the
  grade.
- The port-input class closes only in the ECO. Before it, the key input's
  skid missed by 2 to 7 ps in every trial, and its margin after the ECO
  moved by 9 ps between e8 and g2, where only the grid changed (design
  review G1).
- Hold at FF is +11.8 ps on the repair's overshoot over the ECO's 10 ps.
- Moving the digest's clock gates lower in the tree, or leaving
  ``sha_dig_valid``'s enables ungated, was proposed for the worst setup path
  and not tried.
- The DRC deck ran on 55 of the die's 273 windows, drawn by sign-off.
- Timing, power and drop figures that involve an SRAM rest on its typical
  view and on the grade's 1.8 mW, and are estimates; power leaves out
  glitches.
- ``modmul`` runs at 1.0 ns in sign-off, since at 832 ps it takes 51,952
  core cycles against the specification's 50,000 a test. Run alone at
  832 ps from the RTL bench with a lengthened watchdog, as ``make
  test-long`` runs it, it passed; the whole of ``make test-long`` was not
  run for this record.
- The grid stage checks that every M6 strap clears the M8 straps (from
  commit 5062f0e, after the release commit, with the same final DEF); it
  does not count the stacks that the grid generator places on each row.
- The trees and worst paths of release 3.0 against which this record
  compares were measured at 1000 ps in run 019, and at 833 ps in run 020.
