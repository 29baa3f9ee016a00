Release 3.0
===========

Release 3.0 lays out release 2.1's RTL again, on release 2.1's outline, pins
and pin order, with fewer cells and less power. The changes are in synthesis
and layout and come from the account of run 018: clock gates that synthesis
infers on the response assembler's registers, a placer that keeps none of its
repair cells, delay cells for hold repair alone, and 40 ps of setup in hand
in every repair. The RTL is release 2.1's, now in ``rtl/``, and ``tb/`` is
the locked bench.

The release run
---------------

From a clean clone of 56f575e, with ``build/`` a link to an empty folder:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 2.0's final DEF built
   from a30e585 in a worktree (SHA-256 d0c82782..., the released file), the
   head's layout to GDS, ``signoff run signoff/spdm_top.toml --record`` and
   every own check of the project.
2. ``make release``: ``signoff run --release`` into ``build/signoff/release``,
   the full-length scan dumps with the vault's key after a core reset and
   after DEBUG_ENTER, the hand-off set with its Liberty read-back, pin table,
   GDS notch check and manifest, release 2.0's views against the head's, and
   the GDS built a second time and compared. Its first step was started while
   step 1's ``faults`` check ran, in its own output folder, and its other
   steps ran once step 1 had ended.

Step 1 took 89 minutes: release 2.0's layout 159 s, the head's synthesis
and layout about 3 minutes, the sign-off command 3,820 s (of it the faults
check 2,183 s), the erasure run 1,240 s (most of it building its bench) and
the other own checks under 5 minutes together::

    PASS  frozen       3 of 3 items passed       pins, pin order and outline: 0 changes
    PASS  slack        36 of 36 items passed
    PASS  goals        8 of 8 items passed
        placed_cells pass 51595 (at most 52500)
        power_mw pass 29.731 (at most 30.5)
        cell_area_um2 pass 7633.6 (at most 7846.5)
    PASS  faults       5 of 5 items passed       erasure_release_1_0, scan_dump_release_2_0,
                                                 spare_moved, spare_loaded, spare_on_chain
    SIGNOFF PASS spdm_top: 30 passed; not applicable: antenna, rebuilt, levels, record
    floorplan and scan check: all passed
    starting utilization check: all passed           53.7% over the L at the start
    multiplier fanout and stage spread: all passed   22 loads at most, st1 346.9 to st5 403.1 ps
    slvt: 0.5% of cells are SLVT
    reset X check 9 passed; scan shift 1 passed; clock slew PASS at SS, TT and FF in both modes
    spares 1 passed; register trace equal to the interface document's table
    erasure 182 passed, 0 failed
    scan dump after a core reset 116 passed; after DEBUG_ENTER 116 passed
    formal proofs 10 passed; planted 64-bit run found, and the 63-bit copy passes 20 of 20
    signoff: 13 passed, 0 failed

Step 2's release bars took 59 minutes beside step 1 and passed, the record
check among them against the figures that step 1 had just written::

    signoff run signoff/spdm_top.toml --release
    SIGNOFF PASS spdm_top: 31 passed; not applicable: antenna, rebuilt, levels

The rest of step 2 took 22 minutes, every part passing::

    final-scan-dump-vault   after a core reset 116 passed, after DEBUG_ENTER 116 passed
                            (full-length ladders with the vault's key, 365 s and 371 s of
                            simulation; longest run of d on any chain 22 bits)
    handoff                 abstract check: all passed (404 pins, 66 obstruction rectangles
                            on 13 layers); Liberty read-back done; pin table equal to
                            doc/pins.rst; GDS notch check 0 shapes on every layer;
                            manifest: 76 files, SIGNOFF PASS, commit 56f575e with
                            runs/signoff.csv not yet committed
    compare-views           spdm_top.lef same as release 2.0's: 404 pins and 66
                            obstruction rectangles, none added, removed or reshaped;
                            the netlist, SPEF, GDS, both SDC and the timing views differ
    gds-repeat              the GDS written again from the final DEF has the same SHA-256
                            (fa629a09...)

The final DEF's SHA-256 is 3ffca75c..., the same as the working build's.
The manifest names the release commit with ``runs/signoff.csv`` changed,
which ``--record`` had just written; it was committed unchanged but for
dropping release 2.1's configuration's rows (acc1165). The commits after
56f575e change documents, the run table, the register table's wording and
the record only, so the layout rebuilds the same from them.

In the slow timing view the largest changes against release 2.0's (and so
2.1's, but for the key link) are in the clock: the insertion delay grows by
up to 29.7 ps, the clock-to-output delay of ``scan_out[4]`` by up to 87.2 ps
and the hold constraint of ``sha_dig_data[6]`` by up to 70.0 ps. The
read-back against flat timing gives the mean register arrival of ``clk`` as
205.9, 151.2 and 120.7 ps at SS, TT and FF, and the link inputs' hold at FF
as +17.7 ps, the least of any input group.

Sign-off's figures: setup +86.4 ps at SS (TT +186.0, FF +237.1), +808.2 ps
in shift; hold +11.7 ps at FF (SS +35.8, TT +20.3); static drop 2.53% on
``VSS`` and 1.89% on ``VDD``; worst data slew 113.4 ps at SS, on a hold cell;
port registers within 8.6 ps of the mean arrival; coverage 98.1% of lines
and 96.3% of branches; 26 of 30 mutants and 19 of 20 in control logic
caught. Every figure equals the one that the same layout gave in the
working build.

The account before and after
----------------------------

Release 2.1's figures are those of run 018 (its released layout and its own
sign-off run); release 3.0's are ``make cell-account`` on the release build,
with the power of its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - kind
     - cells, 2.1
     - cells, 3.0
     - area (µm²), 2.1
     - area (µm²), 3.0
     - power (mW), 2.1
     - power (mW), 3.0
   * - synthesized logic, all units
     - 32,434
     - 30,776
     - 3,533.8
     - 3,384.1
     - 1.301
     - 1.273
   * - of it the assembler (``u_asm``)
     - 5,089
     - 3,802
     - 535.9
     - 415.2
     - 0.011
     - 0.010
   * - registers
     - 8,827
     - 8,827
     - 3,244.8
     - 3,257.5
     - 9.522
     - 8.000
   * - of the registers' power, their clock pins
     -
     -
     -
     -
     - 7.164
     - 5.906
   * - clock gates (20 of the RTL, 35 inferred in 3.0)
     - 20
     - 55
     - 10.6
     - 32.2
     - 0.023
     - 0.054
   * - clock-tree buffers
     - 461
     - 508
     - 73.0
     - 92.1
     - 3.744
     - 3.692
   * - port buffers
     - 329
     - 399
     - 25.1
     - 29.1
     - 0.003
     - 0.004
   * - repair cells of timing-driven global placement
     - 6,944
     - 0
     - 538.5
     - 0
     - 0.560
     - 0
   * - repair cells of the clock-tree stage
     - 2,671
     - 8,137
     - 156.7
     - 625.5
     - 0.178
     - 0.779
   * - repair cells of the global-route stage
     - 25
     - 26
     - 2.2
     - 2.6
     - 0.000
     - 0.000
   * - hold buffers and delay cells
     - 1,658
     - 1,341
     - 137.1
     - 85.5
     - 0.020
     - 0.010
   * - tie cells
     - 346
     - 352
     - 15.1
     - 15.4
     - 0.000
     - 0.000
   * - spare cells
     - 1,174
     - 1,174
     - 109.5
     - 109.5
     - 0.001
     - 0.001
   * - placed cells
     - 54,889
     - 51,595
     - 7,846.5
     - 7,633.6
     - 15.352
     - 13.816
   * - macros, as their Liberty states, and the specification's 13.5 mW
     - 9
     - 9
     -
     -
     - 15.915
     - 15.915
   * - sign-off's total
     -
     -
     -
     -
     - 31.27
     - 29.73

The placer's 6,944 repair cells are gone, and the repair after the tree
grew by 5,466 cells in their place: 3,189 design-rule buffers for 2,330
slew violations on the legal placement, 4,988 setup buffers with 418 removed,
and 350 behind tie cells. The net is 1,477 cells and 69.3 µm² less. The hold
cells fell by 317 and 51.6 µm², because delay cells take the place of
chains of buffers. Of release 3.0's 1,341, 584 feed macro inputs, 492 other
functional paths and 265 only scan inputs (release 2.1: 775, 681 and 202). The assembler's gates take 1,287 of its cells (the enable
multiplexers), and its registers, 1,312 of the 8,827, now draw 0.08 mW
where they drew 1.6 mW; the registers' clock pins as a whole fell by
1.26 mW. The clock tree grew by 47 buffers, mostly the subtrees behind the
35 gates, and draws 0.05 mW less.

Each idea's measured gain
-------------------------

The gains are those of the trials of run 018, each against the trial before
it, on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - idea (account row)
     - placed cells
     - area (µm²)
     - power (mW)
     - setup at SS (ps, flow)
   * - the placer keeps none of its repair cells (repair cells of
       timing-driven placement), e2 against the head
     - -1,338
     - -74.4
     - not measured
     - -25.6
   * - clock gates on every unit, 8 to 64 bits (registers, clock tree,
       enable multiplexers), e3 against e2
     - -7,640
     - -487.2
     - not measured alone
     - -5.0
   * - delay cells for hold alone (hold buffers), e4 against e3
     - -462
     - -87.1
     - with e3, -6.29 against the head
     - +0.8
   * - 40 ps of setup in hand (repair cells after the tree), e5 against e4
     - +32
     - +1.0
     - 0.00
     - +17.9
   * - clock gates on the assembler alone, hold repair with the setup margin
       and slews repaired behind it, e6 against e5
     - +6,815
     - +436.1
     - +4.58
     - +23.6

The last row gives back most of what the clock gates had gained, because
gates on every unit leave the synthesized netlist at 51.6% of the frozen L
at the start, against the specification's 54% (run 018, "The starting
utilization"). Against the head, the assembler's gates, the placer without
its repair and the delay cells together take 2,593 cells, 211.6 µm² and
1.71 mW.

Attempts that failed
--------------------

- e1: clock gates of synthesis' own choice of group, 4 to 7 registers behind
  an ICGx1. 789 gates, most sized up by the tree builder, and hold repair
  doubled, so cell area rose to 7,889.1 µm² against release 2.1's 7,846.5.
- e3: with the clock gates, 10 ps of setup in hand left +31.6 ps after
  routing, since a capture register behind a gate was clocked 36 ps early.
- e5: every target but the starting utilization, 51.6% of the L.
- e7: the mailbox's registers gated beside the assembler's kept the
  utilization but saved little area, and hold after the ECO was +8.6 ps,
  under the flow's 10 ps.

Worst paths against release 2.1
-------------------------------

Setup at SS. Release 2.1's worst path ran from the key link through the
metal change's gate, +34.8 ps::

    Startpoint: key_valid (input port clocked by clk)
    Endpoint: u_ctrl.u_keyin.u_skid.spare_data[24]$_DFFE_PP_
                                            0.0348   slack (MET)

Release 3.0's runs inside the add/subtract unit, +86.4 ps, and the key link
now has +89.8 ps on ``sha_dig_valid`` and more::

    Startpoint: u_pmul.u_addsub.state[1]$_SDFFE_PP0P_
    Endpoint: u_pmul.u_addsub.nonzero$_DFFE_PP_
                                            0.0864   slack (MET)

Hold at FF. Release 2.1's worst path was a carry register of the
multiplier's accumulator into another, +11.6 ps. Release 3.0's is a scan
link inside the multiplier's gated clock, from ``st5_frame[2]`` to the scan
input of ``st3_carry[6]`` on the same leaf, +11.7 ps::

    Startpoint: u_pmul.u_mul.st5_frame[2]$_DFF_P_
    Endpoint: u_pmul.u_mul.g_element[1].u_pe.st3_carry[6]$_DFF_P_
      ^ u_pmul.u_mul.g_element[1].u_pe.st3_carry[6]$_DFF_P_/SI
                                            0.0117   slack (MET)

Not run or thin
---------------

- The DRC deck ran on 55 of the die's 273 windows, drawn by sign-off.
- Timing, power and drop figures that involve an SRAM rest on its typical
  view and on the specified 1.5 mW, and are estimates.
- The power margin is 0.77 mW, the placed cells 905 under their goal and the
  starting utilization 0.7 points over the check's lower bound.
