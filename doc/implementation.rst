Implementation
==============

The block is laid out flat, from the synthesized netlist to a GDS, by the
Tcl stages in ``flow/``. Each stage reads the database that the one before
it wrote, does one job and writes its own, so that ``make`` rebuilds only
what a change touches. The stages keep to OpenROAD's commands. Which tool
runs each of them, with its version, is in ``tools/README.rst``. All
settings are in ``flow/config.tcl``, grouped by stage, and the kit's views
are read by ``flow/kit.tcl``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - stage
     - database
     - work
   * - floorplan
     - ``1_floorplan.odb``
     - die and core from the netlist's area, the notch, macros, taps, pins
   * - pdn
     - ``2_pdn.odb``
     - rails, straps and the top mesh
   * - scan_swap
     - ``3_scan_swap.odb``
     - every flop becomes its scan twin, and every clock gate that synthesis
       inferred gets the scan enable on its test enable
   * - spares
     - ``3_spares.odb``
     - the spare cells of the committed plan, fixed (see "Spare cells")
   * - global_place
     - ``4_global_place.odb``
     - timing-driven global placement, which keeps none of its repair cells
   * - scan_stitch
     - ``5_scan_stitch.odb``
     - eight chains stitched by location
   * - detail_place
     - ``6_place.odb``
     - port buffers, legal placement
   * - cts
     - ``7_cts.odb``
     - clock tree, scan chains stitched again by clock leaf, then setup and
       hold repair at SS and FF
   * - global_route
     - ``8_global_route.odb``
     - global routes, repair on them, incremental routes of the repaired nets
   * - detail_route
     - ``9_detail_route.odb``
     - detailed routes and their extraction
   * - eco
     - ``10_eco.odb``
     - the last setup, hold and limit repairs on extracted wires
   * - finish
     - ``11_final.odb``
     - fill, the final DEF, netlist and SPEF
   * - GDS merge
     - ``final.gds``
     - KLayout streams the DEF with the kit's cell layouts
       (``scripts/merge_gds.py``)

From the clock tree on, every stage times SS and FF in one session. A
library can be read only once in a session, so the macros' typical view is
read a second time for FF from a copy under another library name. The SDC
derates the macros by 1.47 late at SS and 0.7125 early at FF, the corner
ratios with the on-chip variation on top, as the specification derives
them. In a session with both corners a derate holds for both, so without a
corner named by sign-off the SDC takes both factors at once, which is
pessimistic for setup at FF and for hold at SS only.

Every stage ends with the layout tool's own checks (``tools/``), which stop
a stage at an unconstrained endpoint, a constraint that matches nothing, an
illegal placement or an unconnected supply. ``make layout`` runs all stages
to the GDS. For release 4.0's trial g2 (section "Timing closure of release
4.0"), with 8 threads, the stages up to detailed placement took 8 s, the
clock tree 16 s, global routing 9 s, detailed routing 7 s, the ECO 7 s and
the finish 5 s, close to release 1.0's times in run 009.

Floorplan
---------

.. image:: layout.png

The picture (``make layout-picture``) shows the final layout of release 4.0 (run 021),
one colour a unit: the multiplier in red, the add/subtract unit
and the sequencer in orange and yellow, the assembler in light blue, the
responder control in dark blue, the transcript store in green, the mailbox
in cyan and the ring in purple, with the macros in black and the notch
hatched. The legend beside the die names each colour. The script can also
draw a set of cells on top in magenta, by name pattern (``--mark``) or from
a list of instance names (``--mark-list``), so that the cells an ECO adds
stand out.

The die is 1.6 times as wide as it is high, and its upper-right quarter is
the notch. With the core 1.08 µm inside the outer edges, the L of a die W by
H is (W - 2.16)(H - 2.16) - (W/2 - 1.08)(H/2 - 1.08). The synthesized
netlist of run 007 (round 7) has 6,040 µm² of cells and the macros
4,541 µm², so 54% over the L asks for 19,595 µm². Rounding H up to whole
row pairs and each half of W to whole sites gives a die of 207.468 by
129.600 µm, whose L is 19,623 µm², and the starting utilization was 53.9%.
The outline was frozen there. With the slew limits synthesis gives more
cells, and in run 009 the starting utilization is 54.3%; taps, scan, the
clock tree, port and repair buffers bring the cells without fill to 63.5%
of the L.

The macros stand where the specification's floorplan puts them, flush with
an edge of the L. Their pins are 24 nm squares on M4 at one edge, next to
M4 supply bars that start 48 nm in. Where an M5 track runs over that column
of pins, the router reaches each pin with a via from M5, whose M4 enclosure
comes too close to the supply bars. The first detailed route left 706
violations, most of them there and at pins that were off their tracks
(run 006). Each macro is now moved half an M5 pitch (24 nm) toward its pin
side when its pin column lies under an M5 track, and every pin is placed on
its layer's tracks, at 0.096 µm on M4 (two tracks) and 0.108 µm on M3
(three tracks).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 0.018 µm
     - 0.270 µm
   * - M5
     - vertical straps, also over the macros' M4 supply bars
     - 0.120 µm
     - 2.16 µm
   * - M6
     - horizontal straps, in pairs in the gaps of the M8 pairs
     - 0.288 µm
     - 5.0 µm
   * - M8
     - horizontal mesh
     - 1.6 µm
     - 20 µm
   * - M9
     - vertical mesh, the block's supply pins
     - 1.6 µm
     - 20 µm

The M5 straps reach the mesh where they cross the M8 straps. A connection
from M6 to M8, which run the same way, filled every overlap with a via
array and a long M7 pad and broke the V6 spacing and M7 width rules 1,781
times in the first sign-off run. The M5 to M8 stacks have at most six rows
of cuts, since their M6 pads may be at most 0.64 µm tall, and all via
arrays above M5 keep the kit's cut spacing.

Over each macro and its 2 µm halo the M6 straps are left out, because they
feed nothing there and M6 is the only horizontal layer above a macro's
obstruction. The gaps stop at the bands under each pair of M8 straps, so
that the stacks from the M5 straps over a macro still reach the mesh. When
the gaps covered those bands too, the drop at the field-memory macros was
14.6% on VDD and 20.9% on VSS. With the bands kept it is 2.5 to 2.8%
(run 007).

A stack is placed only where no M6 strap, of either net, lies under the M8
strap. The M8 straps come in pairs, VSS then VDD, 1.6 µm wide with a 1.2 µm
gap between them, and a pair every 20 µm. Up to release 3.0 the M6 straps had
a pitch of 4.32 µm, which does not divide 20 µm, so an M6 strap lay under
most M8 straps. Only 3 of the 7 VDD rows of M8 and 4 of the 7 VSS rows got
stacks, and the other rows carried no current.

From release 4.0 the M6 pitch is 5.0 µm, a quarter of the mesh pitch, and
one M6 pair sits in the middle of the gap of each M8 pair. The grid stage
computes the M6 offset from the mesh's offset, width and spacing (5.208 µm
for the mesh's 4.0 µm), so the pair moves with the mesh. Every M8 strap is
then clear of M6, and every M5 strap stacks up to every M8 row of its net.
The stage stops when the M6 pitch does not divide the mesh pitch, as it
did at 4.32 µm, and when an M6 strap of a mesh period would lie under an M8
strap, as it did at 2.5 µm. It does not count the stacks that the grid
generator places on each row. With the pair under the VSS strap (trial g1),
VSS below M8 was cut off from the mesh, and the stage's own supply check
stopped the layout.

At the grade's power, with the workload at 832 ps and each SRAM at 1.8 mW,
release 3.0's layout draws 35.03 mW. Its worst drop is 20.9 mV (2.99%) on
VSS at the transmit buffer under the notch, against 21 mV allowed, and
15.8 mV (2.26%) on VDD at the south edge below the assembler. East of the
notch the lower strip has one fed VSS row, at y = 5.1 µm, about 40 µm
below the buffer, and the M9 pin that passes 5 µm from the buffer reaches
it only through that row. The same layout dropped 2.53% at 1.0 GHz. The
grade's flow on the old grid (trial e8) still dropped 20.2 mV (2.88%) on
VSS at the transmit buffer. With every row fed, trial g2 drops 7.03 mV
(1.00%) on VDD and 6.63 mV (0.95%) on VSS at 33.20 mW, both at the field
memory ``u_pmul.u_fram1`` in the upper-left corner. The supply pins and
the abstract are unchanged, since only M6 moved.

.. figure:: drop_map_3_0.png

   Release 3.0's final layout (run 019's DEF, SHA-256 3ffca75c…, rebuilt
   from 56f575e) under sign-off's power and drop checks with the grade's
   configuration. Only the M8 rows with black squares are fed.

.. figure:: drop_map_4_0.png

   Trial g2 of release 4.0 (final DEF 41d7a304…) under the same checks,
   with every M8 row fed.

Both pictures are generated by ``scripts/drop_map.py`` from the output
folder of a sign-off run with the ``ir`` check and the final DEF that the
run read. For trial g2 the picture was made by::

    signoff run signoff/spdm_top_1200mhz.toml --only power,ir --out build/signoff/ir
    python3 scripts/drop_map.py build/signoff/ir build/flow/final.def doc/drop_map_4_0.png \
      --title "Release 4.0, trial g2, SRAMs at 1.8 mW each"

and for release 3.0's layout by the same commands in a clone of 56f575e given
the grade's configuration, constraints and bench clock. The script needs
matplotlib, numpy and pandas.

Slew limits
-----------

The SDC holds every data edge to 100 ps and every clock edge to 50 ps, at
every corner, which is 12% and 6% of the 833 ps core period. Up to release
3.0, at 1.0 GHz, the same shares gave 120 ps and 60 ps. The slow corner
binds, so both limits come from the SS tables of the kit's LVT cells, whose
input slews step through 5, 10, 20, 40, 80, 160 and 320 ps. Liberty's own
limit is 320 ps, the end of its tables, and the layout of round 8 had edges
of up to 294 ps on the scan enable's tree.

A slow data edge costs delay in the gate that receives it and setup time
at the flop that captures it. The table gives both at SS against the input
slew (AOI22x1 and NAND2x1 at 2.88 fF and 0.72 fF, the scan flop's D pin
with a 40 ps clock edge). A 100 ps edge falls between two table points, and
its row is interpolated between 80 and 160 ps, as the timer does.

.. list-table::
   :header-rows: 1

   * - input slew
     - AOI22x1 rising delay
     - NAND2x1 falling delay
     - SDFHx1 setup
   * - 20 ps
     - 26.6 ps
     - 10.2 ps
     - 23.0 ps
   * - 80 ps
     - 40.6 ps
     - 12.3 ps
     - 30.2 ps
   * - 100 ps, interpolated
     - 43.8 ps
     - 12.0 ps
     - 32.3 ps
   * - 160 ps
     - 53.2 ps
     - 11.1 ps
     - 38.6 ps
   * - 320 ps
     - 72.2 ps
     - 5.5 ps
     - 48.5 ps

Up to 160 ps the tables rise smoothly. Beyond it they bend, and the
NAND2x1's falling delay at a light load even drops, because its output
starts to switch before its input reaches mid-rail, so the 50% delay no
longer describes the stage. Both limits lie in the smooth part. Against a
20 ps edge, a 100 ps edge costs a receiving gate at most about 17 ps and a
flop about 9 ps of setup, 26.5 ps together or 3.2% of the 833 ps period.
At 1.0 GHz the 120 ps limit cost 31.7 ps, the same share of 1,000 ps.

A clock edge sets the clock-to-output of every register that it reaches.
The scan flop's CLK to QN at 2.88 fF takes 72.9 ps after a 20 ps clock
edge, 77.5 ps after 40 ps and 83.5 ps after 80 ps, so a 50 ps edge
(79.0 ps) adds about 6 ps. Two registers whose clock edges differ that much
launch 6 ps apart, most of the 10 ps of hold uncertainty, so clock edges
are held to 50 ps at SS. The tree is built to 50 ps at the registers
(``clock_max_slew``), as at 1.0 GHz, where that left 10 ps for the routed
wires. At 1.2 GHz it leaves none on paper, but the routed tree of trial g2
reads 41.0 ps at worst at SS in the project's check below, on sign-off's
parasitics. A tree built to 40 ps (trial e5) cost 473 cells and 36 µm² for
8 ps of setup, which the ECO's repair gives anyway, so it was not kept.

Slews are repaired after the tree, on the global routes and in the ECO, at
SS and FF, with 10% of the limit in hand on estimated wires and 5% on
extracted ones. The scan enable is held at 0 by case analysis in the
functional SDC, and the repair leaves a net that case analysis holds alone,
although the enable switches whenever shift starts or ends. Each stage
therefore lifts the case while it repairs slews.

The limits sped up the multiplier's compression stages, whose replicated
registers had driven their loads with edges of up to 166 ps, by up to
95 ps, and left the stages' worst setup slacks 155 ps apart (run 008). The
repair after the tree therefore times the multiplier's stage registers with
a setup uncertainty of their own in place of the clock's 30 ps, so that
with the 40 ps margin every stage is repaired to a floor within 80 ps of
the fastest stage. At 833 ps the fastest stage has about 240 ps at SS, and
the stage uncertainty of 180 ps repairs every stage to 190 ps. In trial g2
the stages' worst slacks run from 183.8 ps (st1) to 240.9 ps (st5), a
spread of 57.1 ps. The floor does not bound the spread by itself, since st1
ends below it and trial s2, with the same setting, spread 90.2 ps, so
``make final-multiplier`` judges every layout. Up to release 3.0 the stage
uncertainty was 320 ps (350 ps with a 10 ps margin up to release 2.1),
which repaired every stage to 330 ps below a fastest stage of about 405 ps.
Kept at 833 ps, it cost 2,188 cells and 15 ps of setup (trial s1 against
s2). The registers that the port budgets count from keep the clock's
uncertainty, and the extra uncertainty is taken off again before hold
repair.

The timer that sign-off runs holds the pins of a built tree to the data
limit and does not apply the SDC's clock-path limit there. The project's
own check (``scripts/check_clock_slew.tcl``, ``make final-clock-slew``)
applies it. It reads the limit back from the
SDC, walks both clocks' networks from their ports through buffers,
inverters and clock gates to the clock pins of flops and macros, and reads
the slew at every pin at SS, TT and FF in both modes, each in a session of
its own. It judges the parasitics that sign-off extracted, because the
flow's own SPEF leaves out the via resistance that sign-off's extraction
adds. The check therefore runs after sign-off and takes the sign-off output
folder (``SIGNOFF_OUT``, by default ``build/signoff/spdm_top_1200mhz``), from
which it reads the layout database and one SPEF for each corner
(``parasitics/SS.spef`` and so on). That run must have read the final DEF
that ``make`` built, as its ``report.json`` shows by the file's SHA-256. A
pin over the limit, a pin without a slew, a network net without
parasitics, an empty network, a missing file (a corner's SPEF among them), a
sign-off run of another layout or a session that ends without a result
fails it.

Clock tree
----------

The tree of ``clk`` drives 8,543 sinks (registers, clock gates and the
macros' clock pins behind their gates) and that of ``ring_clk`` 297. It is
built from LVT buffers (x4 to x12, a x16 root) with a skew limit of 25 ps,
a slew aim of 50 ps at SS and clusters of at most 24 sinks. Clock wires are
estimated as M5 wires, whose resistance is about a third of the platform's
average for clock wires, since the trunks route on M4 to M7. The layout
tool prices the trunks by the layers they will take in any case.

The tree builder balances the branches behind clock gates against the rest,
so the macros' clock pins are on the register tree and no separate macro
tree is built. In run 009 their mean arrival at SS is 185.0 ps, 2.0 ps
after the registers' mean of 183.0 ps, and in trial g2 188.9 ps, 1.6 ps
after the registers' 187.3 ps. The multiplier's and the buffers' gated
branches are balanced the same way. With the tree built the SDC is
sourced again, so that the port budgets count from the registers' mean
arrival.

A scan link runs from one flop's QN straight to the next flop's SI, so it
has no delay of its own to hide a late capture clock. The first stitch, by
location after global placement, knows no tree, and many of its links
joined flops on different leaves. Once the tree exists the clock tree stage
stitches every chain again (``flow/scan_restitch.tcl``). The flops of each
clock are grouped by the leaf net on their CLK pins, and the leaves are
taken from the latest arrival at FF to the earliest, so that a link that
leaves a leaf goes to one whose clock arrives no later. Inside a leaf the
flops follow each other by location. Each leaf joins the chain whose end
lies nearest until that chain has its length, so the ports and the clock
of each chain stay as the first stitch left them and the lengths stay
balanced. A synchronizer's second stage still follows its first, and the
pair goes with the second stage's leaf. Where the two stages hang on
different leaves, the link between them, which their functional path
shares, or the link into the first stage can still meet a later clock. The
stage's log lists these links with the lateness of each.

Clock edges are held to 50 ps at every corner, and to 60 ps up to release
3.0 (see "Slew limits"). The table gives release 1.0's tree and release
4.0's, both on sign-off's parasitics. Sign-off's ``clocks`` check, which
gives the skew and the port registers' distance from the mean, has not run
on a layout of release 4.0 yet.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run 009
     - release 4.0, trial g2
   * - ``clk`` mean register arrival at SS
     - 183.0 ps
     - 187.3 ps
   * - clock skew
     - 19.5 ps
     - not run
   * - port registers, farthest from the mean
     - 12.1 ps (window 5% of the period or 30 ps)
     - not run
   * - worst clock-pin slew at typical, sign-off
     - 31.3 ps (limit 60 ps)
     - not run
   * - worst slew on the clock trees at SS, the project's check
     - 49.1 ps (limit 60 ps)
     - 41.0 ps (limit 50 ps)

Repair and routing
------------------

Setup and hold are repaired after the tree, again on the global routes and
once more in the ECO, always at SS and FF together. Setup repair keeps
40 ps in hand, and hold repair may spend setup slack down to 15 ps. Layout
repairs use LVT cells, so that the SLVT share stays near where synthesis
left it. Only the ECO's setup repair may also take SLVT cells, from release
4.0 (section "Timing closure of release 4.0"). Before routing the wires are
estimated, and hold keeps 10 ps in hand. The ECO
times the extracted wires, whose hold slack sign-off's own extraction
matched within 0.4 ps, and keeps 10 ps as well. In releases 1.0 and 1.1 it
kept 2 ps, because 10 ps added about 900 hold buffers there. Of the 2,978
hold buffers in the final layout of run 007, 1,785 stood on the scan links
from one flop's output to the next one's scan input, which shift mode needs
as well. With the chains stitched by clock leaf (next section) the ECO's
10 ps took 355 buffers, and the final layout of release 2.0 has 1,658 hold
buffers in all (run 016). Sign-off asks for a
buffer between every port and its logic, so each switching port gets one at
its pin before detailed placement.

Signals route on M2 to M7, and clock trunks on M4 to M7. Global routing
keeps back 25% of M2 to M4 for pin access and vias, and 10% of M5 to M7,
which carry long straight wires, few vias and no cell pin. The inner corner
is the tightest spot. With 25% on every layer, 12 gcell edges over the
transmit buffer there had one M6 track too many, since M6 is the only
horizontal layer above a macro. With the M6 straps left out over the
macros and 15% on the upper layers, one edge was still over on the larger
die of the committed multiplier, where the buffer's pin column fell on a
gcell boundary and its pin access was counted on M6 (run 007, round 6). With 10% the global route has no overflow, and 22.9% of
the tracks were used in run 007 (M4 most, at 35.4%) and 23.8% in run 008. The kit has no antenna rules and no diode cell, so there is no
antenna repair, and sign-off's antenna check has nothing to judge.

The ECO stage (``flow/eco.tcl``) works on the routed database with its
extracted parasitics. It repairs limits, setup and hold, legalizes the new
cells, routes the touched nets again from updated global routes and
extracts once more. The finish stage fills every gap in the rows with LVT
or SLVT filler cells, to match the implant of the row, and keeps the taps.

The GDS is merged by KLayout from the final DEF with the platform's layer
map, with every LEF named by its full path. The cells' abstracts are
replaced by their layouts, and the SRAM macros, which have no layout in the
kit, stay empty cells that sign-off treats as black boxes. Pin shapes are
streamed on datatype 251 and copied to the drawing datatype, which the DRC
deck reads as metal.

Clock gates and repair cells of release 3.0
-------------------------------------------

Release 3.0 lays out release 2.1's RTL again with fewer cells and less
power. Run 018 takes release 2.1's layout apart by kind of cell: the
registers and the clock tree drew 13.3 of the 15.4 mW that the cells drew on
the workload, 7.2 mW of it at the registers' clock pins, while the placer's
repair cells (6,944) were the largest group of cells that no function asks
for. Four changes to the flow follow from that account, and the RTL is
unchanged.

Synthesis infers clock gates on the assembler's registers
(``tools/synth.tcl``). Where 8 or more of its register bits share an
enable, their enable multiplexers give way to an ICGx1, up to 64 bits behind
one gate, and the tree that layout builds behind a gate counts as free, so
that groups are not cut to what one gate drives. The 35 inferred gates take
1,261 of the assembler's 1,312 register bits, whose clock pins had drawn
1.6 mW on a workload in which they load seldom. Synthesis ties the gates'
test enables low, and the scan swap stage moves each of them to ``scan_en``,
as the RTL's own gates have it, so that shift opens every gate. The 20 gates
that the RTL instantiates (eleven in the multiplier and one for each of the
nine macros) stay as they are.

Gates on every unit's registers would do more: in a trial they took 4,747
of the 8,827 register bits behind 131 gates and cut the workload's power to
25.15 mW. But each gated bit also loses its enable multiplexer, and the
synthesized netlist then fills only 51.6% of the L at the start, where the
specification asks for 54%, on an outline that is frozen. The units were
taken in the order of the power that their registers save for the area that
they lose (the assembler 13 mW for each 1,000 µm², the transcript store 10,
the control 8), and the assembler alone leaves 53.7%; with the transcript
store as well the netlist would start at 53.05%, at the edge of the target.
With the gates left to synthesis' own choice of group (4 to 7 registers,
what one ICGx1 drives) a trial took 789 gates, the tree builder sized most
of them up and hold repair doubled, so cell area rose (run 018, trial e1).

A gate moves clock arrivals apart. A register behind an inferred gate is
clocked through the gate's own delay and its subtree, and the tree builder
balances gated against free branches only coarsely, so a path that ends
behind a gate can have its capture clock 35 ps early. With gates on every
unit, 10 ps of setup in hand left the routed layout at +32 ps, so setup
repair now keeps 40 ps in hand at every stage, and the multiplier's stage
uncertainty moves from 350 to 320 ps with it. The gates also lengthen the
tree: ``clk`` reaches its registers 212 to 230 ps after the port at SS,
where release 2.1's tree took 182 to 201 ps (integration notes, "Changes
from release 2.1").

Timing-driven global placement keeps none of its own repair
(``-keep_resize_below_overflow 0``). Its passes buffered the spread-out
early placement for slew, load and fanout, and those buffers stayed, 6,944
of them in release 2.1. Slew, load and fanout are now repaired once after
the tree, on the legal placement, which needs about 1,400 fewer cells.

Hold repair may take the kit's delay cells HB1xp67 to HB4xp67, which give
more delay for their area than BUFx2. The flow bars them from every other
repair (``repair_hold`` in ``flow/kit.tcl``), so that none lands on a late
path or serves as a slew buffer.

Weighed and not taken: threshold-voltage swaps, since the logic's leakage
at TT is 0.03 mW; smaller flip-flops, about 0.1 mW in all; and power
recovery by sizing, which would spend the setup margin. The account and the
trials are in run 018, and release 3.0's figures in run 019.

Timing closure of release 4.0
-----------------------------

Release 4.0 lays out release 3.0's RTL again with the core clock at 833 ps.
When run 020 timed release 3.0's layout at that period, 899 setup endpoints
failed, 710 of them port inputs behind four one-bit handshake inputs of the
links, while a first synthesis at 833 ps met every internal class. Release
3.0's flow with the new SDC alone (trial s1) ended at -6.5 ps of setup with
57,554 cells. Three changes to the flow close the grade, besides the stage
uncertainty and the grid (sections "Slew limits" and "Power grid"). Each
change was tried in a complete layout at 833 ps, from synthesis to the ECO,
and the trials below are timed on the flow's own extraction at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 11 11 10

   * - trial
     - flow
     - setup at SS
     - hold at FF
     - placed cells
     - cell area
     - SLVT
   * - s1
     - release 3.0's, with the SDC at 833 ps
     - -6.5 ps
     - +12.2 ps
     - 57,554
     - 8,095.4 µm²
     - 0.72%
   * - s2
     - s1 with the stage uncertainty at 180 ps
     - +8.5 ps
     - +12.3 ps
     - 55,366
     - 7,968.5 µm²
     - 0.79%
   * - e1
     - s2 with the transcript store's clocks gated
     - -2.3 ps
     - +8.3 ps
     - 50,129
     - 7,764.0 µm²
     - 0.79%
   * - e4
     - e1 with hold repair keeping 15 ps of setup
     - -1.0 ps
     - +12.3 ps
     - 50,188
     - 7,767.8 µm²
     - 0.79%
   * - e6
     - e1 with SLVT cells in the ECO's setup repair
     - +23.6 ps
     - +8.4 ps
     - 50,128
     - 7,763.3 µm²
     - 0.93%
   * - e8
     - e1 with both, chosen
     - +23.1 ps
     - +12.3 ps
     - 50,197
     - 7,767.2 µm²
     - 1.02%
   * - g2
     - e8 with the new grid, chosen
     - +13.8 ps
     - +12.2 ps
     - 50,518
     - 7,790.5 µm²
     - 0.93%
   * - e5
     - e1 with the tree built to 40 ps, not kept
     - +5.7 ps
     - +11.8 ps
     - 50,602
     - 7,800.4 µm²
     - 0.82%
   * - e2
     - e1 with SLVT cells in every setup repair, hold repair keeping
       15 ps and the tree built to 40 ps, not kept
     - +4.8 ps
     - +12.0 ps
     - 53,998
     - 7,920.5 µm²
     - 17.8%
   * - e9
     - e8 with 25 ps of setup margin, not kept
     - +7.5 ps
     - +11.9 ps
     - 53,838
     - 7,831.5 µm²
     - 0.61%

The head's flow is that of trial g2, and a layout of the head gives g2's
final DEF byte for byte, so g2's figures stand for release 4.0 until its
release run. Its sign-off figures are in section "Sign-off". The bounds are
those of release 3.0: at most 52,500 placed cells and 7,846 µm² of cells.

**Clock gates on the transcript store.** Synthesis now infers clock gates on
the transcript store's register enables too, by the assembler's rule of 8
to 64 bits behind an ICGx1 (``tools/synth.tcl``). The worst inputs of run
020, ``sha_dig_valid`` (389 failing endpoints) and ``sha_msg_ready`` (139),
fan out to the enables of the digest and message-slice registers. Behind a
gate those registers lose their enable multiplexers, and the inputs drive
one gate enable for up to 64 bits. On the placed layout the setup TNS fell
from -84.8 ns to -36.2 ns, the routed layout took 5,237 fewer cells and
204 µm² less area, and the workload's power at 1.2 GHz fell from 35.2 mW to
33.0 mW (e1 against s2). The synthesized netlist starts at 53.2% of the L,
against 53.7% in release 3.0 and within a point of the specification's
54%, which leaves little room to gate another unit.

**Hold repair keeps 15 ps of setup.** Hold repair used to keep the full
40 ps setup margin (``hold_setup_margin`` now sets its own). The key input's
skid registers are clocked late at FF, so their hold paths from
``key_valid`` and ``key_data`` need delay, while their setup paths, which
start 550 ps into the cycle at the port, have little slack to give. With
40 ps kept, repair left them at +8.3 ps of hold at FF against the plan's
+10 ps (e1), and with 15 ps at +12.3 ps (e4). The price shows in g2, whose
worst setup path in the flow, from ``key_data[36]`` into the skid, carries
two hold buffers (65.6 ps) and ends at +13.8 ps.

**SLVT cells in the ECO's setup repair.** After routing, a few port inputs
still missed on LVT cells, worst ``key_valid`` into the key skid with 44
loads and a capture clock 30 ps early (e1, -2.3 ps). The ECO's setup repair
may now also take SLVT cells, and e6 ended at +23.6 ps with 0.93% of the
cells SLVT. Every other repair keeps to LVT. With SLVT allowed in every
setup repair (e2), the repair after the tree swapped about 8,400 cells and
added about 4,700 buffers toward its 40 ps margin, which took the SLVT share
to 17.8% and the area over its bound, for less final slack.

**The setup margin stays 40 ps.** With 25 ps (e9) the repair after the tree
took another course and inserted 6,959 buffers, 3,641 cells more than e8,
and setup ended at +7.5 ps. The repair's result is not monotone in its
margin, so a smaller margin is no safe way to fewer cells.

Release 4.2
-----------

Release 4.2 lays out the RTL of ``rtl/`` again with release 4.0's flow, its
settings and its spare plan unchanged, on release 4.0's outline, pins and
pin order. The RTL differs from release 4.0's in ``fm_wdata``'s reset and
key clear and in the digest intake, which gave 254 more synthesized cells,
spread over the units as synthesis rebalanced them. The table gives the
layout against release 4.0's, rebuilt on the same machine, both timed by
the flow at SS and FF and by sign-off (run 023).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 4.0
     - release 4.2
     - trial not kept
   * - synthesized cells
     - 39,118
     - 39,372
     - 39,097
   * - setup after the tree's repair, flow
     - -11.3 ps
     - -36.0 ps
     - -8.7 ps
   * - buffers added by that repair
     - 21
     - 21
     - 6,943 (980 removed)
   * - setup before and after the ECO, flow
     - -2.2, +13.8 ps
     - -7.5, +5.5 ps
     - +10.8, +20.8 ps
   * - hold at FF, flow
     - +12.2 ps
     - +11.6 ps
     - +12.2 ps
   * - setup at SS and hold at FF, sign-off
     - +19.8, +11.8 ps
     - +5.6, +11.5 ps
     - not run
   * - placed cells, cell area
     - 50,518, 7,790.5 µm²
     - 51,184, 7,836.2 µm²
     - 53,919, 7,806.3 µm²

The worst path of both layouts is ``sha_dig_valid`` into the digest's
clock gates, which the design review lists as G1. In release 4.2 it leaves
the input buffer through a second buffer that the placement put on the
port's net (23.3 ps), and ends at the gate's enable with +5.5 ps in the
flow. The trial wrote the digest's enable with the port's valid in its last
gate, which is the same logic. Its repair after the tree took the course of
trial e9 and inserted 6,943 buffers, so it ended over the goal of 52,500
placed cells, and it was not kept.

Spare cells
-----------

Release 2.0 carries a pool of spare cells, so that a later change can be
made in metal on the same base layers. The pool is sized for the change
that comes next, the erasure of the key register at a core reset and at
DEBUG_ENTER (interface document, "Erasure"), and for the kinds of fix that
control logic usually needs. The cells are planned on a grid of sets over
the rows, denser where those fixes land, placed and fixed before global
placement, and checked on the final layout against the committed plan.

Worked examples
~~~~~~~~~~~~~~~

The cell names below are those of the synthesis of run 014. Synthesis
renames cells at every change, so a metal change finds its nets by
function, as the release 1.1 ECO did.

**Key register erasure.** The key register (``u_ctrl.u_keyin.key_value``,
384 flip-flops) has no reset. Each bit's D input is an AO22 or AO32 that
keeps the bit or takes the step data under the write enable of its 64-bit
word. The 384 bits read 67 data nets: 63 step-data bits that each feed one
bit of all six words, and four nets for the rest. Ten of them carry the
complement, with an inverter between them and the bits. Each word has one
enable net at the root of its buffers, an AND2 that is high to write for
words 0 and 1 and an OR that is high to hold for words 2 to 5. The erase
condition exists already, because the intake's status registers clear on
``!rst_n || clear``, where ``clear`` is DEBUG_ENTER's ``key_clear``. Net
``_1040_`` is that condition, high to erase, and its inverter's output
``_1042_`` is low then. The change is:

- on each data net an AND2 with ``_1042_``, or an OR2 with ``_1040_``
  where the net carries the complement (57 AND2, 10 OR2), in front of the
  key register's loads only, so that the range check keeps the ungated
  value,
- an AND2 of each hold enable (words 2 to 5) with ``_1042_``, and an OR2
  of each write enable (words 0 and 1) with ``_1040_``,
- six BUFx4 that carry ``_1042_`` and ``_1040_`` to their 73 new loads.

Every word is then written with zero in each cycle of a core reset and in
the cycle of ``key_clear``. The key slice (``u_keyin.u_skid``) empties
itself within two cycles of a core reset, since it clears an entry once its
beat has moved on. For DEBUG_ENTER it needs four AND2 more: two on the D
nets of its valid flags with ``_1042_``, and two that hold ``key_valid``
into the slice and ``key_ready`` out of it low in the debug state, from the
``debug`` register's inverted output. The whole change takes 65 AND2, 12
OR2 and 6 BUFx4, 83 cells, of which 79 land on the key register.

**A new arc in a control state machine.** The responder's ``state`` has four
bits and uses 14 of 16 codes. An arc from one state on a new condition
takes a NAND2 of the state's decode and the condition (low when taken), an
INV of it, an AND2 with the NAND2 on each next-state bit that the target
clears, an OR2 with the INV on each bit that it sets, and an OR2 on the
register's enable, so an arc takes at most 7 cells.

**A condition added to an enable.** One AND2 (or an OR2 for a further
term) at the root of the enable's buffers, an INV where the condition has
the other polarity, and a BUFx4 where the gate can't go in front of the
buffers, so 1 to 3 cells.

**A clear on one 64-bit word.** The ring's held write data
(``u_ring.u_link.held_wdata``) is built like the key register, with an
AO32 a bit under one enable. A clear takes an AND2 or an OR2 on each bit's
data, as its polarity asks, an OR2 on the enable and five BUFx4 for the
clear's 65 loads, 70 cells in all. A word of the DRBG slice or of the
assembler takes the same.

Sets and regions
~~~~~~~~~~~~~~~~

The data gates dominate every example, and most of them are AND2, so a
set holds four AND2 against one of each other kind. Where a region runs
short of OR2, a NOR2 and an INV make one. Every cell is LVT, like every
cell that the layout adds.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - cell
     - per set
     - use
   * - AND2x2
     - 4
     - data gates of a clear, next-state bits that an arc clears
   * - OR2x2
     - 1
     - forced enables, next-state bits that an arc sets
   * - NAND2x1, NOR2x1
     - 1 each
     - decodes and conditions
   * - INVx2
     - 1
     - polarity
   * - BUFx4
     - 1
     - the fanout of a new clear (five or six for 64 loads)
   * - AO22x1
     - 1
     - a select in a next-state or data path
   * - SDFHx1
     - 1, control and background sets
     - a new state bit or a delayed condition
   * - TIELOx1
     - 1
     - ties every input of the set

A region's grid holds the largest fix that lands there with some AND2 in
hand. The rectangles are where the units' cells lay in the flow without
spares on this floorplan, which is release 1.0's (run 014), as the middle
70% of their x and of their y (``scripts/unit_regions.py``). The key region
follows the key register's flip-flops, where its erasure lands. With the
spares in place the units moved by less than 7 µm at any edge.

.. list-table::
   :header-rows: 1
   :widths: 14 28 10 10 38

   * - region
     - rectangle (µm)
     - grid
     - sets
     - sized for
   * - key
     - (62.6, 17.6) to (94.5, 46.4)
     - 5 x 4
     - 20
     - the erasure's 61 AND2, 12 OR2 and 6 BUFx4 on the key register,
       in 80, 20 and 20
   * - DRBG slice
     - (6.8, 43.7) to (50.5, 56.4)
     - 6 x 3
     - 18
     - a 64-bit clear (64 data gates, 70 cells), and the key slice's 4
       AND2 at the west edge
   * - ring
     - (112.2, 46.7) to (143.9, 60.8)
     - 6 x 3
     - 18
     - a 64-bit clear
   * - assembler
     - (77.2, 7.0) to (132.6, 32.1)
     - 6 x 3
     - 18
     - a 64-bit clear
   * - control
     - (70.6, 27.0) to (127.2, 48.3)
     - 3 x 2
     - 6
     - an arc and an enable, spread over the region
   * - background
     - the core, 25 µm pitch
     - 8 x 5
     - 24
     - anything else, on 24 of the grid's 40 points (the others lie in a
       region or over a macro or the notch)

The key, control and assembler rectangles overlap, so the erasure can also
draw on the sets of the other two there. The pool is 104 sets, 1,174 cells
with their 104 tie cells: 416 AND2, 104 each of OR2, NAND2, NOR2, INVx2,
BUFx4 and AO22, and 30 flip-flops. That is 2.1% of the 55,923 placed cells
of run 014 (fill, taps and macros apart), a little above the usual 1 to 2%,
because the key region alone must hold 79 cells of one change.

Placement and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spare_plan.tcl`` reads the floorplan's database and writes the plan,
a table of name, master, region, x, y and orientation. For each grid point
it takes the nearest free span of a row for the whole set, clear of taps,
end caps, macros, their halos and the notch, on the row's site grid and in
its orientation. A background point with no such span within 12.5 µm is
dropped. The plan is committed as ``flow/spare_plan.csv``, and
``make spare-plan`` writes it again from the floorplan and fails if the two
differ, so a new floorplan needs a new plan.

The spares stage (``flow/spares.tcl``) reads ``3_scan_swap.odb`` and the
committed plan, checks each site against the database's rows, taps,
macros, blockages and the cells placed before it, creates the cells FIXED
with their tie nets, and writes ``3_spares.odb``, which global placement
reads. Cells and tie nets are dont_touch, so that port buffering, repair,
the tree builder, detailed placement, fill and the router leave them as
planned. Repair reports the 104 tie outputs as constant outputs that
dont_touch holds, and leaves them. The stage writes the count by region and
master to ``build/flow/reports/spares.txt``, and the finish stage gives the
placed cells with the spares apart in its log and in
``build/flow/reports/final_cells.txt``.

A set's cells sit side by side in one row with the tie cell in the middle.
Names are ``spare_<region>_<number>_<cell>`` (``spare_key_07_and2_2``,
``spare_key_07_tielo``), and the tie net is ``spare_key_07_tie``. The scan
stitch skips the ``spare_`` prefix, and the scan swap runs before the spares
exist. Every input, the flip-flop's CLK,
D, SE and SI included, is on the set's TIELO, and every output is open. The
flip-flop stays off the clock net, because a dont_touch clock sink stops the
tree builder, and off the chains. A change that uses one connects CLK to
the nearest leaf buffer of its clock that no clock gate feeds (a net whose
name ends in ``_clk``), since a flop on a gated leaf is clocked only while
that gate is open, and D to its logic, and keeps SE and SI
tied, so that the chains stay as they are. The scan test counts spare
flip-flops apart and fails if one is on a chain.

Reach
~~~~~

The reach is the distance from a unit's cell to the nearest spare of each
kind, centre to centre, in the final layout of run 014 (``make
final-spares``). Medians are 2 to 5 µm for every kind of gate, and 9 to
12 µm for the flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - unit
     - cells
     - AND2, median and largest
     - OR2, median and largest
     - SDFHx1, median and largest
   * - control
     - 2,059
     - 3.2, 11.3 µm
     - 3.9, 12.2 µm
     - 8.9, 26.1 µm
   * - key intake
     - 1,929
     - 3.1, 10.3 µm
     - 3.7, 11.6 µm
     - 10.1, 21.5 µm
   * - DRBG slice
     - 577
     - 2.1, 8.7 µm
     - 3.1, 9.3 µm
     - 9.3, 14.8 µm
   * - assembler
     - 6,374
     - 3.3, 28.1 µm
     - 4.1, 30.4 µm
     - 11.4, 31.1 µm
   * - ring
     - 1,279
     - 2.2, 11.8 µm
     - 2.7, 12.9 µm
     - 8.9, 22.9 µm

Only 85 of the assembler's cells lie more than 15 µm from an AND2. They
stand in the channel between two of the certificate store's macros at the
south edge, where no set fits.

Check
~~~~~

``make final-spares`` runs ``scripts/check_spares.py`` on the final DEF
against the committed plan. It counts the spares by region and master
against the plan, and checks that each planned cell is there with its
master, FIXED, at its planned place and orientation, that no other
``spare_`` cell exists, that every input is on a spare tie cell's net and
that no output is loaded. A missing file, a line of the plan that it can't
read, a component or net it can't parse or a plan without cells fails.
Sign-off plants two faults in a copy of the final DEF
(``tests/faults/spare_fault.py``), one spare moved by a site and one
spare's output loaded, and the check must fail on each. By hand, on run
014's layout::

    spares: pass, 1174 cells where flow/spare_plan.csv puts them, inputs tied, outputs free
    FAIL  spare_assembler_00_and2_0 is not at its planned place: (80136, 11070, 'FS') against (80082, 11070, 'FS')
    FAIL  assembler AND2x2_ASAP7_75t_L: 71 in place against 72 planned
    FAIL  spare_key_00_and2_0/Y output is loaded: net _0001_ reaches _3232_/A
    FAIL  spare_key_03_and2_0/A is not tied to a spare tie cell (net none)

Timing and sign-off
~~~~~~~~~~~~~~~~~~~

The spares leave timing where it was. The flow's worst slacks with and
without them (run 014, ``build/flow/reports``, each stage's reports at each
corner) are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage, corner
     - setup without
     - setup with
     - hold without
     - hold with
   * - detailed placement, SS
     - +52.1 ps
     - +56.6 ps
     - +16.3 ps
     - +10.6 ps
   * - clock tree, SS
     - +53.3 ps
     - +51.5 ps
     - +18.4 ps
     - +22.9 ps
   * - clock tree, FF
     - +226.1 ps
     - +234.2 ps
     - +9.9 ps
     - +10.0 ps
   * - global route, SS
     - +53.6 ps
     - +60.3 ps
     - +26.4 ps
     - +26.1 ps
   * - final, SS
     - +54.3 ps
     - +60.0 ps
     - +26.8 ps
     - +25.4 ps
   * - final, FF
     - +238.2 ps
     - +241.1 ps
     - +9.6 ps
     - +8.8 ps

Both layouts have no failing endpoint, no limit violation and no routing
violation.

Sign-off takes the spare flip-flops, so the pool keeps them. On the layout
with spares, sign-off's equiv, rtl, structure, crossings, gatesim,
placement, routing, slack, electrical, clocks and faults checks all passed
(run 014). A spare flip-flop has a tied clock and drives nothing, so equiv
and rtl compare the 8,827 clocked registers of the 8,857 flip-flops and the
clock check counts no spare among the tree's pins. Sign-off's worst slacks
on that layout are +66.5 ps of setup at SS and +8.5 ps of hold at FF. The
project's own scan test counts the 30 spare flip-flops apart and shifts
every chain as before.

Hand-off views
--------------

``make views`` writes them to ``build/views``, and ``make handoff`` adds the
sign-off command's timing reports, the read-back of the Liberty views, the
pin table and a manifest. The integration notes describe the set for the
engineer who places the block.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``spdm_top.gds``
   * - abstract
     - ``spdm_top.lef``
   * - timing, one a corner
     - ``spdm_top_slow.lib``, ``spdm_top_typical.lib``, ``spdm_top_fast.lib``
   * - netlist
     - ``spdm_top.v``
   * - parasitics, one a corner
     - ``spdm_top_slow.spef``, ``spdm_top_typical.spef``, ``spdm_top_fast.spef``
   * - constraints
     - ``spdm_top_func.sdc``, ``spdm_top_shift.sdc``

Each Liberty view is written in a session with one corner, because with
several corners loaded every view takes the slow clock-to-output. The SDC of
that session has no driving cells, since the parent times its own cells at
the ports. The model leaves out the clock-to-clock bounds of the crossings,
so its crossing arcs are tighter than the SDC's. The kit has one set of
extraction rules, so the three SPEF files are the same extraction. The SDC
views are written from the final layout with the clock tree built, so their
port delays name the reference register at the mean arrival.

Sign-off
--------

``make signoff`` rebuilds the layout from a clean checkout, builds release
2.0's final layout from its commit (a30e585) in a worktree for the frozen
check, whose pins, pin order and outline release 2.1's own frozen check had
found equal to 2.1's, runs the sign-off command on both modes at SS, TT and
FF, and then the project's own checks on the final layout: floorplan and
scan targets, the starting utilization over the L, the multiplier's fanout
and stage spread on the routed database with its extracted parasitics, the
SLVT share, the four-state reset check on the synthesized and final
netlists, the scan shift through every chain, the slew at every pin of both
clock trees at SS, TT and FF in both modes, the spare cells against their
plan, the register trace against the interface document's table, the
bench's erasure run, the scan dumps after a core reset and after
DEBUG_ENTER, the proofs that settle surviving mutants and the scan dump's
run search on its planted dump. All steps run before the verdict. A failure
listed in ``tb/pending`` counts as open work.

For release 3.0, run 019 (a clean clone of 56f575e) gave SIGNOFF PASS, and
every check of the project's own passed, so ``tb/pending`` is empty. Release
2.0's figures (run 016) are beside them; release 1.0's are in run 009.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0, run 019
     - release 2.0, run 016
     - limit
   * - setup slack, func: SS, TT, FF
     - +86.4, +186.0, +237.1 ps
     - +43.5, +167.6, +219.6 ps
     - 0
   * - setup slack, shift: SS
     - +808.2 ps
     - +768.9 ps
     - 0
   * - hold slack, both modes: SS, TT, FF
     - +35.8, +20.3, +11.7 ps
     - +35.7, +19.3, +11.6 ps
     - 0
   * - DRC markers beyond a stock block's
     - 0, in 55 of 273 windows
     - 0, in 55 of 273 windows
     - 0
   * - static IR drop, worst rail
     - 2.53%
     - 2.71%
     - 3%
   * - cell area without fill and taps, macros
     - 7,634 µm², 4,541 µm²
     - 7,846 µm², 4,541 µm²
     - 7,846 µm² (release 3.0's goal)
   * - placed cells, of them spares
     - 51,595, 1,174
     - 54,889, 1,174
     - 52,500 (release 3.0's goal)
   * - utilization over the L, at the start and as laid out
     - 53.7%, 62.5%
     - 54.3%, 63.6%
     - 54% at the start
   * - SLVT share of the final netlist
     - 0.5%
     - 0.1%
     - 32%
   * - power on the bench's workload
     - 29.7 mW, of which the macros 15.9 mW
     - 31.3 mW, of which the macros 15.9 mW
     - 30.5 mW (release 3.0's goal)
   * - mutants caught, over all and in control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 14 of 20
   * - multiplier registers over 24 loads
     - none (22 at most)
     - none (22 at most)
     - 0
   * - spread of the multiplier stages' worst setup slacks
     - 56.2 ps (st1 346.9 ps to st5 403.1 ps)
     - 44.4 ps (st1 356.3 ps to st5 400.6 ps)
     - 80 ps

The scan shift through all eight chains, the four-state reset check on the
RTL and both netlists, the floorplan and scan targets, the clock-slew check,
the spare-cell check, the register trace, the bench's erasure run and the
scan dump of the final netlist pass as well.
Timing figures that touch an SRAM rest on its typical view and are
estimates, and so is the drop, which takes each SRAM at the specified
1.5 mW on top of its library's clock-pin energy. The DRC deck runs on 55 of
the die's 273 windows, drawn by sign-off, and the other windows of the
final layout were not checked. (On the round 5 layout three draws found no
marker.)

Release 4.0 is signed off with ``signoff/spdm_top_1200mhz.toml``, whose
limits are the grade's (specification, "Speed grade at 1.2 GHz"). The
figures below were first measured on trial g2, by three partial runs of the
sign-off command (``--only slack,electrical``, ``--only power,ir`` and
``--only placement,macros,grid,routing,drc,lvs``) and the project's own
checks. The release run (run 021) rebuilt g2's final DEF from a clean clone
and signed it off whole, with ``--record`` and with ``--release``
(SIGNOFF PASS both), with the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0, run 021
     - limit at 1.2 GHz
   * - setup slack, func: SS, TT, FF
     - +19.8, +85.2, +118.1 ps
     - 0
   * - setup slack, shift: SS
     - +514.9 ps
     - 0
   * - hold slack, both modes: SS, TT, FF
     - +32.2, +19.2, +11.8 ps
     - 0
   * - worst data slew at SS
     - 87.9 ps
     - 100 ps
   * - worst slew on the clock trees at SS, the project's check
     - 41.0 ps
     - 50 ps
   * - DRC markers beyond a stock block's, routing violations
     - 0 in 55 of 273 windows, 0
     - 0
   * - static IR drop, worst rail
     - 1.00% (VDD, 7.03 mV)
     - 3%
   * - cell area without fill and taps
     - 7,790.5 µm²
     - 7,846 µm²
   * - placed cells, of them spares
     - 50,518, 1,174
     - 52,500
   * - utilization over the L at the start
     - 53.2%
     - 54%, within a point
   * - SLVT share of the final netlist
     - 0.9%
     - 32%
   * - power on the bench's workload at 832 ps
     - 33.2 mW, of which the macros 18.8 mW
     - 36.4 mW
   * - multiplier registers over 24 loads
     - none (22 at most)
     - 0
   * - spread of the multiplier stages' worst setup slacks
     - 57.1 ps (st1 183.8 ps to st5 240.9 ps)
     - 80 ps

The worst setup path at SS runs from ``sha_dig_valid`` to a clock gate of
the transcript's digest registers, and the worst hold path at FF is a scan
link in the multiplier. Power and drop take each SRAM at 1.8 mW, the
specification's 1.5 mW times 1.2, so 16.2 mW of the macros' 18.8 mW are
estimates.

Erasure ECO
-----------

Release 1.1 added the erasure (control chapter, "Erasure") to release 1.0's
routed layout as a functional ECO. This section describes that ECO as it
was made. Its patches, stages, scripts and sign-off configuration are at
release 1.1's commit (904777b) and left the head when release 2.0 took the
patched RTL into ``rtl/``; ``make release-1.1`` runs them there, in a
worktree under ``build/``. They were not kept at the head for the next
change: they place new cells and compare two syntheses of which the head
now has one, while the next change is to be made in metal on the spare
cells of release 2.0, which needs stages that rewire spares and add no
cell. At that commit the RTL, the bench and the flow
scripts of release 1.0 stayed as they were; ``make eco-sources`` patched
copies of ``rtl/`` and ``tb/`` with ``eco/rtl.patch`` and ``eco/tb.patch``,
``make eco-synth`` synthesized the patched RTL with the same script, and
``make eco-layout`` changed release 1.0's final database in four stages of
its own (``flow/eco_*.tcl``, results in ``build/eco/flow``).

Synthesis does not keep names across a change: a changed ROM word renumbers
the cells of its whole unit. ``scripts/eco_netlist.py`` therefore compares
the two syntheses by function. Every register output, port and macro output
gets the same random patterns in both netlists, each netlist is evaluated
with its cells' Liberty functions, and a register whose next state differs
is a changed register. Where the new next state is the old one gated by a
shared condition (a clear, for instance), the register gets one AND or OR
gate on its routed D net. Otherwise its new cone is copied, up to nets that
equal a net of the routed netlist or its complement. Every such cut and
condition is proved with an SMT solver before it is used, and an undecided
proof counts as refuted. Nets are taken from the routed netlist, since
release 1.0's repair changed the function at some of the names it kept.

For the final change the script found 797 changed register bits in 23
groups: the sequencer's registers that the changed ROM words reach, the
control's copies and slices, the assembler's word registers and the
transcript store's message slice. It gated 763 of them on their old D net
and copied 409 cells for the rest, 1,243 cells in all with the conditions
and inverters. Clearing by running zeros through the datapath costs only
the sequencer's ROM cone here. A clear at the data input of each of the
4,520 traced register bits, most of them in the multiplier's pipeline,
would have put a gate on each of those flip-flops instead.

The first ECO stage applies the change by name, removes the 1.0 logic that
no longer drives anything (213 cells), places each new cell at the mean of
its pins and legalizes with every released cell locked. The stage fails if a
released cell moved. The other stages route the changed nets, repair slew,
setup and hold at SS and FF with released cells held and untouched, fill
and extract. In the sign-off of run 012 the ECO added 1,276 cells (the
change and 33 repair buffers), removed 213, resized and moved none, and
rerouted 2,986 nets. The configuration ``signoff/spdm_top_eco.toml`` keeps
pins, pin order, outline, clock tree and placement frozen against release
1.0's DEF, excepts the removed cells from a list that the first stage
writes, and bounds the cells added at 1,350 and the cells moved at 0. That
list was written by the stage that the frozen check judged, so a wrong
removal could not have failed the check; only the equivalence and ``rtl``
checks stood behind the removals. A later ECO commits its expected change,
the cells added and removed, as a file read before its stages run, fails
when the computed change differs, and bounds ``cells_removed`` as a goal.

Before repair the new gates cost 169 ps of setup at SS, mostly as slew on
the nets of the shared conditions. After it the worst path runs from
``key_valid`` through the key slice's new clear to one of its spare
entries, with 18.4 ps of slack at SS against 44.4 ps in release 1.0. Hold
at FF is unchanged at 8.5 ps.


Metal change of release 4.1
---------------------------

This section describes release 4.1's change as it was made. Its patches,
list, stages, generator, checks and sign-off configuration stay in the
tree (``eco/``, ``flow/metal_eco.tcl``, ``flow/metal_finish.tcl``,
``scripts/metal_eco_plan.py``, ``scripts/check_metal_change.py``,
``scripts/eco_design.py``, ``tests/faults/metal_connection.py`` and
``signoff/spdm_top_1200mhz_eco.toml``), outside the build and CI, and run
at commit 425437c. From release 4.2 on the change is in ``rtl/``, which is
laid out again (section "Release 4.2").

Release 4.1 makes ``fm_wdata``'s erasure (control chapter, "Erasure") in
metal on release 4.0's routed database, by release 2.1's method: the spare
cells alone, no cell added, removed, resized or moved, and the clock tree
and the M8 and M9 grid as they are. ``eco/rtl.patch`` holds the RTL change,
and ``make eco-sources`` and ``make eco-synth`` build and synthesize the
patched copy in ``build/eco``, which sign-off's ``equiv`` and ``rtl`` checks
take as the reference. ``make layout`` builds release 4.0's final database
at that commit, which the change starts from.

The change list
~~~~~~~~~~~~~~~

``scripts/metal_eco_plan.py`` writes ``eco/metal_change.csv`` from release
4.0's final netlist and DEF, and ``make metal-change`` writes it again and
fails if it differs from the committed file. It finds the nets by function:

- The core reset is the net in the fan-in of the key intake's framing and
  status registers that is high on most of 16,384 random patterns while
  all of their next states are zero. It is the inverted output of the core
  reset's synchronizer (``_0820_``). The key clear is the net of that fan-in
  with most such patterns where the reset is low (``u_ctrl._1797_``, the
  last cycle of DEBUG_ENTER's CLEAR). Release 2.0's netlist had one net for
  ``!rst_n || clear``. Release 4.0's has none, so a spare OR2 and a spare
  NOR2 make the erase condition and its complement.
- ``fm_wdata``'s 64 flops have an OAI22 each that holds the bit or takes the
  data under one enable. The script looks for a buffer and inverter tree
  whose root feeds every D cell and with every leaf at 1, in whichever
  polarity it arrives, each D cell gives 0 on all patterns. That is the
  enable tree ``u_ctrl._1256_`` (an OR2x6 output) with 128 leaves, two on each
  D cell, one in each polarity. The root's three loads are two buffers,
  which keep its polarity, and an inverter.
- A spare OR2 of the root and the erase condition takes over the two
  buffers, and a spare AND2 of the root and the complement takes over the
  inverter. Under the erase condition every leaf is then 1, so both terms of
  every D cell are off and each flop loads zero.

The synchronizer's own output drives four loads far from the tree, and the
first list, which took the reset from it, broke the 100 ps slew limit on
it (112.7 ps at SS). The script therefore takes the copy of the reset in its
buffer tree whose driver lies nearest the enable tree's driver
(``net39801``).

The change takes four spares (one OR2 and one NOR2 for the condition, one
OR2 and one AND2 on the tree), three from the key region and one from the
control region, and leaves the control region all its cells but one OR2
(24 AND2, 5 OR2 and 6 each of the other kinds). The list has 15 rows, of
which 3 move existing pins, and changes 10 nets. The new nets are 19 to
31 µm long, against the reach table's largest 12.2 µm from a control cell
to an OR2, because the spares stand beside the tree's driver and the tree's
loads lie 17 to 26 µm from them (``scripts/metal_change_wires.py``). The
reset copy's net is now 98.8 µm long with its seven pins.

Two lists were tried before, in the layout's own timing at SS. An AND2 at
each flop's D pin with the complement takes 64 AND2, seven BUFx4 for the
complement's 64 loads and the NOR2, 72 spares at a median 19 µm from the
flop. Its first layout broke the slew limit on the D cells' new wires
(105.7 ps). With each spare taken beside its D cell, the farthest first,
slew was met, but 19 ``fm_wdata`` endpoints missed setup by up to 32.8 ps:
the data select from the control's ``pc`` reached bit 22's D cell with
47.3 ps of slack, and the AND2 and the longer wire cost it 80 ps. Release
2.1's cover (the hold terms by the enable tree, the write terms by forcing
each data net to zero) asks for 64 OR2 on the data nets, which lie a median
43 µm away, on the same paths. On the tree, the change stays off every data
path. The layout's worst setup at SS is +13.8 ps and its worst hold at FF
+12.2 ps, as in release 4.0, and the worst paths through the four spares
keep 60.2 ps of setup at SS and 113.8 ps of hold at FF
(``build/eco/flow/reports/final_spare_paths.rpt``).

Stages and checks
~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` and ``flow/metal_finish.tcl`` are release 2.1's
stages, on release 4.0's ``11_final.odb``: they check each row's old net,
make the connections, remove the old wires of the changed nets, hold every
net near them as special wiring while the router routes the changed nets,
extract, report timing and stop on any slew, load or fanout violation. The
finish stage also reports the worst paths through each spare used.
``make eco-final-connections`` compares the final DEF with release 4.0's
(15 pins on another net, all listed, and 10 nets with other wiring, none
outside the list), and sign-off plants one connection more and sees it
fail. ``make eco-final-spares`` checks the pool against the plan with the
four spares apart.

Metal change of release 2.1
---------------------------

This section describes release 2.1's change as it was made. Its list and
sign-off configuration are at release 2.1's commit (dcd2eb1) and left the
head when release 3.0 took the patched RTL into ``rtl/``; ``make
eco-layout`` there rebuilds its final DEF. Release 4.1 brought its stages,
checks and generator back for its own change (section above).

Release 2.1 makes the key register's erasure (control chapter, "Key and
nonce intake") in metal on release 2.0's routed database, with the spare
cells alone. No cell is added, removed, resized or moved, and the clock tree
and the M8 and M9 grid stay as they are. The RTL and bench changes are
patches in ``eco/`` that ``make eco-sources`` applies to copies in
``build/eco``, and ``make eco-synth`` synthesizes the patched copy, which
sign-off's ``equiv`` and ``rtl`` checks take as the reference.

The change list
~~~~~~~~~~~~~~~

``eco/metal_change.csv`` holds every connection that the change makes: each
spare used, with the net on each of its pins, and each existing pin that
moves, with its old and new net. ``scripts/metal_eco_plan.py`` writes it
from release 2.0's final netlist and DEF, and ``make metal-change`` writes
it again and fails if it differs from the committed file. The nets are
found by function, since synthesis and repair named them:

- The erase condition is the net in the fan-in of the intake's framing and
  status registers that is high on most random patterns while all of their
  next states are zero. It is ``!rst_n || clear``, the intake's existing
  clear (``u_ctrl.u_keyin._1040_``), and its inverter's output
  (``_1042_``) is the only net with the inverse pattern.
- Each key flip-flop's D cell (AO22 or AO32) is taken as a sum of products.
  A term with the flop's own output in it is the hold term, the other the
  write term. The hold terms die when each word's enable tree is forced to
  write, and the write terms when the step data is forced to zero. A net is
  forced at the highest point of its buffer tree, on a new net that takes
  only those loads that lead to key D cells alone, so that the range check
  and the framing keep the ungated values. A greedy cover picks the forced
  nets, and the script checks on random patterns that every one of the 384
  D cells reads zero with the erase condition high.
- The slice's two valid flags get an AND2 with ``_1042_`` on their D nets.
- ``key_valid`` is masked behind its input buffer, and ``key_ready`` in
  front of its output buffer, each by an AND2 with the ``debug`` register's
  QN output.

A gate takes the free spare of its kind nearest to the centre of its data
input's driver and the loads it takes over, and a forced net's loads are
shared by gates of at most eight, grouped by place. The link's and the
slice's gates choose first, because their paths start at an input port with
550 ps of the cycle gone: with the debug register pulling the centre away,
the first list put the ``key_valid`` gate 35 µm from the pin and missed
setup at SS by 7.5 ps. The erase nets reach their new loads through spare
BUFx4, at most 12 loads each, fed by one more BUFx4 beside the erase net's
driver, and a BUFx4 beside the ``debug`` register drives the long wire to
the link's gates. The first sign-off of the change (run 017) failed the slew
limit on those three nets, at up to 322 ps against 120 ps at SS, which is
why the root and debug buffers and the eight-load bound are there.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part
     - AND2
     - OR2
     - BUFx4
     - nets forced
   * - key register, enable trees forced to write
     - 10
     - 8
     -
     - 11
   * - key register, data forced to zero
     - 61
     - 9
     -
     - 70
   * - slice valid flags
     - 2
     -
     -
     - 2
   * - key link in the debug state
     - 2
     -
     - 1
     - 2
   * - erase nets to their loads
     -
     -
     - 11
     -
   * - all
     - 75
     - 17
     - 12
     - 85

The worked example above planned 83 cells (65 AND2, 12 OR2, 6 BUFx4) on the
synthesis of run 014. The routed netlist asks for 104. Two of the six word
enable trees also feed logic outside the key register, so their hold parts
are forced on five subtrees instead of at one root each (11 nets for 6), and
the larger enable nets take two or three gates each for the slew. Repair
split some data nets, so 70 data nets are forced for 67. The erase nets
have 90 new loads, which take nine group buffers and two root buffers. The
gates stand a median 6.1 µm and at most 21.9 µm from the centre of their
pins. 63 of the 104 spares come from the key region, 14 from the control,
12 from the DRBG slice, 10 from the assembler and 5 from the background.
The key region keeps 34 AND2, 10 OR2, 13 BUFx4 and all its NAND2, NOR2, INV
and AO22. The list has 722 rows, of which 422 move existing pins, and
changes 223 nets (the forced nets, the new nets, the erase and debug nets
and the tie nets of the sets whose cells it uses).

Stages and routing
~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` reads release 2.0's ``11_final.odb``, checks every
row's old net against the database before it changes anything, makes the
connections and removes the old wires of the 223 changed nets. The router
makes way by moving wires it finds in its path, and on the first run it
moved short pieces of 14 nets that the list does not change. The stage
therefore holds every other net near the change (within 5 µm of a changed
net's cells) as special wiring with the same shapes while it routes, and
removes the copies afterwards, so that those nets' own wires stay as they
were. The route then counts its violations again on the layout as it stands.
``flow/metal_finish.tcl`` extracts, reports timing at SS and FF and writes
the final database, DEF, netlist and parasitics in ``build/eco/flow``. It
stops on any slew, load or fanout violation, since no repair may add or
resize a cell there.

``make eco-final-connections`` compares the final DEF with release 2.0's
and fails on any pin whose net differs and is not a row of the list, and on
any row that is not made. It also counts the nets whose wiring differs. On
the layout of run 017 it found 722 pins on another net, all listed, and 223
nets with other wiring, none outside the list. Sign-off plants one extra
connection (a free spare's output on a design net) and the check must fail.
``make eco-final-spares`` checks the whole pool against the plan with the
change's 104 spares apart and counts what is left by region.
