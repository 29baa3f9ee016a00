Area and power account of release 2.1, and the trials for release 3.0
======================================================================

Release 2.1 places 54,889 cells against the specification's about 50,000
and draws 31.27 mW on the bench's sustained workload (``test=workload``,
43.3 µs at 1 GHz), 15.91 mW of it in the macros. Before changing anything
we took its final layout apart by kind of cell, from its own reports:
``scripts/stage_cells.tcl`` lists the cells of each stage's database, so
that a repair cell is charged to the stage that added it, and
``scripts/cell_account.py`` sums cells, cell area and sign-off's power of
each instance by kind (``make cell-account``). The power is that of
sign-off's run of release 2.1 (its ``power/instances.tsv``), at TT with the
workload's activity. ``scripts/power_split.tcl`` reads that run's activity
again and holds every register pin but the clock still, which leaves the
registers' clock-pin part.

Release 2.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14

   * - kind
     - cells
     - area (µm²)
     - power (mW)
   * - synthesized logic, multiplier (``u_pmul.u_mul``)
     - 11,827
     - 1,493.9
     - 1.225
   * - synthesized logic, assembler, transcript, control
     - 12,318
     - 1,285.5
     - 0.022
   * - synthesized logic, the other units and the top level
     - 8,289
     - 754.4
     - 0.054
   * - registers (scan flops)
     - 8,827
     - 3,244.8
     - 9.522
   * - of the registers' power, their clock pins
     -
     -
     - 7.164
   * - clock gates (the RTL's own)
     - 20
     - 10.6
     - 0.023
   * - clock-tree buffers
     - 461
     - 73.0
     - 3.744
   * - port buffers
     - 329
     - 25.1
     - 0.003
   * - repair cells of timing-driven global placement
     - 6,944
     - 538.5
     - 0.560
   * - repair cells of the clock-tree stage
     - 2,671
     - 156.7
     - 0.178
   * - repair cells of the global-route stage
     - 25
     - 2.2
     - 0.000
   * - hold buffers into macro inputs (tree stage, global route, ECO)
     - 775
     - 62.1
     - 0.011
   * - hold buffers on other functional paths
     - 681
     - 59.7
     - 0.005
   * - hold buffers on scan links (feeding only scan inputs)
     - 202
     - 15.1
     - 0.004
   * - tie cells
     - 346
     - 15.1
     - 0.000
   * - spare cells
     - 1,174
     - 109.5
     - 0.001
   * - placed cells
     - 54,889
     - 7,846.5
     - 15.352
   * - macros, as their Liberty states
     - 9
     -
     - 2.415
   * - macros, the specification's 1.5 mW each
     -
     -
     - 13.500

Sign-off's total is 31.27 mW (15.352 + 2.415 + 13.5). Of the hold buffers,
775 feed macro inputs, 681 other functional paths and 202 only scan inputs,
even with the chains stitched by clock leaf. (The account's first version
read the DEF's route points as loads, so that every chain seemed to reach a
functional pin and no hold buffer a scan link alone; it now reads each net's
pins with the spare check's DEF reader.) The stage logs give what each
repair found and did. The placer's own repair passes added 679.9 µm² of
buffers and sizes for slew, load and fanout. After the tree the design-rule
repair found 197 slew violations and inserted 224 buffers, setup repair
inserted 2,486 buffers and removed 1,704 of the placer's, and hold repair
inserted 1,011 buffers; 344 buffers went behind tie cells that held too
many pins. The global-route stage added 292 hold buffers and the ECO 355.

So the registers and the clock tree draw 13.3 of the 15.4 mW that the
cells draw, and of the registers' 9.52 mW, 7.16 mW is their clock pins,
which toggle in every cycle whether or not the register loads.
Only 20 clock gates, all instantiated in the RTL, stop any of them. The
next largest rows of cells are the placer's repair cells and the repair
and hold cells after the tree.

The same flow on release 2.1's RTL
----------------------------------

The head's RTL is release 2.1's, so the baseline for every trial is release
2.0's flow run afresh on it (run 018 head in ``runs/runs.csv``): 54,188
placed cells, 7,845.2 µm², 31.44 mW by sign-off's power check, with setup
+62.2 ps at SS and hold +12.3 ps at FF by the flow's own final timing. Its
registers draw 9.58 mW, 7.21 mW of it at the clock pins.

Trials
------

Each trial is a full layout, synthesis to the final DEF, in a folder of its
own. Setup and hold are the flow's final figures (extracted wires, SS and
FF); the flow read 31.1 ps on release 2.1 where sign-off read 34.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 8 10

   * - trial
     - change
     - placed cells
     - area (µm²)
     - setup (ps)
     - hold (ps)
     - power (mW)
   * - head
     - release 2.0's flow
     - 54,188
     - 7,845.2
     - +62.2
     - +12.3
     - 31.44
   * - e1
     - synthesis infers clock gates (ICGx1), by its own choice of group
     - 50,516
     - 7,889.1
     - +46.7
     - +12.3
     -
   * - e2
     - head, and the placer keeps none of its repair cells
     - 52,850
     - 7,770.8
     - +36.6
     - +12.2
     -
   * - e3
     - e2, and clock gates on groups of 8 to 64 bits, trees behind them free
     - 45,210
     - 7,283.6
     - +31.6
     - +12.3
     -
   * - e4
     - e3, and hold repair may use the kit's delay cells
     - 44,748
     - 7,196.5
     - +32.4
     - +12.3
     - 25.15
   * - e5
     - e4, and 40 ps of setup in hand in every repair
     - 44,780
     - 7,197.5
     - +50.3
     - +11.8
     - 25.15
   * - e6
     - e5 with clock gates on the assembler's registers alone, and hold
       repair that keeps the setup margin and repairs slews behind it
     - 51,595
     - 7,633.6
     - +73.9
     - +12.4
     - 29.73
   * - e7
     - e6 with the mailbox's registers gated as well
     - 52,039
     -
     - +87.1
     - +8.6
     -

e1 failed. Synthesis chose gates of 4 to 7 registers, the drive of an ICGx1,
so 789 gates took 4,876 bits. The tree builder sized most of them up
(501 µm² of gates), their 789 leaves split the clock tree, and hold repair
needed 3,317 cells against 1,513, so cell area rose over release 2.1's. In
e3 synthesis takes groups of at least 8 bits, up to 64 behind one gate,
and counts the tree that layout builds behind a gate as free: 131 gates on
4,747 of the 8,827 register bits, and 36,232 synthesized cells against
41,229, since each gated register loses its enable multiplexer.

e2 alone is 1,338 cells and 74 µm² less than the head. With the placer's
repair kept, setup repair after the tree removed 1,514 of its buffers and
inserted 2,007 of its own. Without it, the design-rule repair after the
tree finds 2,149 slew violations on the legal placement and inserts 3,174
buffers, and setup repair 4,797.

e3 lost setup. Its worst path ran from ``u_ctrl.index[2]`` through the
range compare of the DRBG draw to ``u_ctrl.u_draw_range.less_so_far``, a
register behind an inferred gate, whose clock came 36 ps before the launch
register's (245.7 ps against 209.5 ps at SS). The flow's 10 ps of setup in
hand had left the path at +32 ps after routing. e5 keeps 40 ps in hand in
every repair (and times the multiplier's stage registers with 320 ps of
uncertainty in place of 350, so that they are still repaired to 330 ps),
and sign-off's slack and electrical checks then read +66.5 ps of setup at
SS and +11.6 ps of hold at FF, with every slew and clock check passing.

Delay cells (e4 against e3) cut the hold cells from 3,319 to 2,856 at the
same hold slack. They are barred from every repair but hold repair.

The power figures are sign-off's power check, run alone on each layout
(``signoff run --only power``). e4's registers draw 4.36 mW, 2.90 mW of it
at the clock pins, and its clock tree 2.82 mW with 0.20 mW in the gates.

The starting utilization
------------------------

Sign-off's slack, electrical and clock checks passed on e5 (setup +66.5 ps
at SS, hold +11.6 ps at FF), and the design review of the plan passed
almost all of it, but it found that e5 breaks the specification's starting
utilization of 54%. The outline is frozen, an L of 19,623.3 µm² with
4,541.2 µm² of macros, and each gated register bit also loses its enable
multiplexer, so the synthesized cells fell from 6,109.3 to 5,591.3 µm² and
the netlist starts at 51.6% of the L::

    FAIL utilization: 51.6% over the L at the start, the target is 54%

The project's check allows 54% within one point. We took the units in the
order of the power that their registers save for the synthesized area that
they lose, from e4's power against the head's: the assembler saves 1.56 mW
for 119 µm², the transcript store 1.24 mW for 122 µm², the control
0.83 mW for 103 µm², the add/subtract unit 0.68 mW. Gates on the
assembler alone leave 53.67% (5,990.2 µm²), with the transcript store too
53.05%, with the control as well 52.52%. e6 gates the assembler alone: 35
gates on 1,261 of its 1,312 register bits. e7 added the mailbox's
registers, which kept 53.64% but saved little area and left hold at +8.6 ps
after the ECO, so e6 stands. On e6 sign-off's slack, electrical and clock
checks pass with setup +86.4 ps at SS and hold +11.7 ps at FF, and the
project's scan shift, four-state, multiplier, spare and clock-slew checks
pass.

The review also found that hold repair ran without a setup margin, so that
the delay cells could spend setup down to zero, and that e5's worst data
slew, 109.7 ps, was on a delay cell that global routing's hold repair had
added after that stage's slew repair. Hold repair now keeps the stage's
setup margin and repairs slews behind it (e6).

Weighed and not taken
---------------------

- Threshold-voltage swaps: the logic's leakage at TT, where sign-off
  measures power, is 0.03 mW of release 2.1's 1.23 mW; the rest is the
  macros'.
- Smaller flip-flops: 1,368 registers are x2 to x4, and the whole
  difference to x1 is about 0.1 mW.
- Power recovery by sizing (``repair_timing -recover_power``): it would
  spend the setup margin that the clock gates need.
- Synthesis sizing against the SDC's limits and fanout trees for registers'
  loads: after the placer's repair was dropped, the design-rule repair
  after the tree inserts 2,934 buffers in e5, of 3,057 repair cells; no
  trial was made.
