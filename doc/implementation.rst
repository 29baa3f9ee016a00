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
     - every flop becomes its scan twin
   * - global_place
     - ``4_global_place.odb``
     - timing-driven global placement
   * - scan_stitch
     - ``5_scan_stitch.odb``
     - eight chains stitched by location
   * - detail_place
     - ``6_place.odb``
     - port buffers, legal placement
   * - cts
     - ``7_cts.odb``
     - clock tree, then setup and hold repair at SS and FF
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
to the GDS. In the clean build of run 009, with 8 threads, the stages up
to detailed placement took 11 s, the clock tree 15 s, global routing 9 s,
detailed routing 12 s, the ECO 9 s and the finish 7 s.

Floorplan
---------

.. image:: layout.png

The picture (``make layout-picture``) shows the final layout of run 009,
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
     - horizontal straps
     - 0.288 µm
     - 4.32 µm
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

Slew limits
-----------

The SDC holds every data edge to 120 ps and every clock edge to 60 ps, at
every corner, which is 12% and 6% of the core period. The slow corner
binds, so both limits come from the SS tables of the kit's LVT cells, whose
input slews step through 5, 10, 20, 40, 80, 160 and 320 ps. Liberty's own
limit is 320 ps, the end of its tables, and the layout of round 8 had
edges of up to 294 ps on the scan enable's tree.

A slow data edge costs delay in the gate that receives it and setup time
at the flop that captures it. The table gives both at SS against the input
slew (AOI22x1 and NAND2x1 at 2.88 fF and 0.72 fF, the scan flop's D pin
with a 40 ps clock edge):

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
longer describes the stage. We chose 120 ps, inside the smooth part. There a
receiving gate loses at most about 20 ps and a flop about 11 ps of setup
against a 20 ps edge, about 3% of the period together, which a stage
designed to about 500 ps at SS absorbs.

A clock edge sets the clock-to-output of every register that it reaches.
The scan flop's CLK to QN at 2.88 fF takes 72.9 ps after a 20 ps clock
edge, 77.5 ps after 40 ps and 83.5 ps after 80 ps, so a 60 ps edge adds
about 7.6 ps. Two registers whose clock edges differ that much launch
7.6 ps apart, most of the 10 ps of hold uncertainty, so clock edges are held
to 60 ps at SS, which is also the figure that sign-off holds clock pins to
at TT. The tree is built to 50 ps at the registers, which leaves 10 ps for
the routed wires.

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
350 ps of setup uncertainty in place of the clock's 30 ps, so that with
its 10 ps margin every stage keeps at least 330 ps at SS, within 80 ps of
the fastest stage (about 405 ps). The registers that the port budgets
count from keep the clock's uncertainty, and the extra uncertainty is taken
off again before hold repair.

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
folder (``SIGNOFF_OUT``, by default ``build/signoff/spdm_top``), from which it
reads the layout database and one SPEF for each corner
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
after the registers' mean of 183.0 ps, and the multiplier's and the buffers'
gated branches are balanced the same way. With the tree built the SDC is
sourced again, so that the port budgets count from the registers' mean
arrival.

Clock edges are held to 60 ps at every corner (see "Slew limits"), and
sign-off holds the registers' clock pins to 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - figure (run 009, sign-off)
     - value
   * - ``clk`` latency at SS
     - 183 ps
   * - clock skew
     - 19.5 ps
   * - port registers, farthest from the mean
     - 12.1 ps (window 5% of the period or 30 ps)
   * - worst clock-pin slew at typical
     - 31.3 ps (limit 60 ps)
   * - worst slew on the clock trees at SS, the project's check
     - 49.1 ps (limit 60 ps)

Repair and routing
------------------

Setup and hold are repaired after the tree, again on the global routes and
once more in the ECO, always at SS and FF together. Layout repairs use LVT
cells only, so that the SLVT share stays where synthesis left it. Before
routing the wires are estimated, and hold keeps 10 ps in hand. The ECO
times the extracted wires, whose hold slack sign-off's own extraction
matched within 0.4 ps, and keeps 2 ps, which avoids about 900 hold buffers
that the 10 ps margin added there. Of the 2,978 hold buffers in the final
layout of run 007, 1,785 stood on the scan links from one flop's output to the next
one's scan input, which shift mode needs as well. Sign-off asks for a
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

``make signoff`` rebuilds the layout from a clean checkout, runs the
sign-off command on both modes at SS, TT and FF, and then the project's own
checks on the final layout: floorplan and scan targets with the utilization
over the L, the multiplier's fanout and stage spread on the routed database
with its extracted parasitics, the SLVT share, the four-state reset check on
the synthesized and final netlists, the scan shift through every chain, and
the slew at every pin of both clock trees at SS, TT and FF in both modes.
All steps run before the verdict. A failure listed in ``signoff/pending``
counts as open work.

In run 009 (a clean build of commit d4b3a9a) the verdict was SIGNOFF PASS,
and every check of the project's own passed, so ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - setup slack, func: SS, TT, FF
     - +44.4, +158.9, +217.4 ps
     - 0
   * - setup slack, shift: SS
     - +695.3 ps
     - 0
   * - hold slack, both modes: SS, TT, FF
     - +29.5, +16.5, +8.5 ps
     - 0
   * - global route overflow
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 0, in 55 of 273 windows
     - 0
   * - static IR drop, worst rail
     - 2.74%
     - 3%
   * - cell area without fill and taps, macros
     - 7,835 µm², 4,541 µm²
     -
   * - utilization over the L, at the start and as laid out
     - 54.3%, 63.5%
     - 54% at the start
   * - SLVT share of the final netlist
     - 0.1%
     - 32%
   * - power on the bench's workload
     - 31.4 mW, of which the macros 15.9 mW
     -
   * - mutants caught, over all and in control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 14 of 20
   * - multiplier registers over 24 loads
     - none (21 at most)
     - 0
   * - spread of the multiplier stages' worst setup slacks
     - 50.8 ps (st6 354.0 ps to st5 404.8 ps)
     - 80 ps

The scan shift through all eight chains, the four-state reset check on the
RTL and both netlists, the floorplan and scan targets and the clock-slew
check pass as well.
Timing figures that touch an SRAM rest on its typical view and are
estimates, and so is the drop, which takes each SRAM at the specified
1.5 mW on top of its library's clock-pin energy. The DRC deck runs on 55 of
the die's 273 windows, drawn by sign-off, and the other windows of the
final layout were not checked. (On the round 5 layout three draws found no
marker.)

Erasure ECO
-----------

Release 1.1 adds the erasure (control chapter, "Erasure") to release 1.0's
routed layout as a functional ECO. The RTL, the bench and the flow scripts
of release 1.0 stay as they are, so ``make`` still rebuilds its database;
``make eco-sources`` patches copies of ``rtl/`` and ``tb/`` with
``eco/rtl.patch`` and ``eco/tb.patch``, ``make eco-synth`` synthesizes the
patched RTL with the same script, and ``make eco-layout`` changes release
1.0's final database in four stages of its own (``flow/eco_*.tcl``, results
in ``build/eco/flow``).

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
writes, and bounds the cells added at 1,350 and the cells moved at 0.

Before repair the new gates cost 169 ps of setup at SS, mostly as slew on
the nets of the shared conditions. After it the worst path runs from
``key_valid`` through the key slice's new clear to one of its spare
entries, with 18.4 ps of slack at SS against 44.4 ps in release 1.0. Hold
at FF is unchanged at 8.5 ps.

