Himachal-SPDM integration
=========================

``spdm_top`` goes into the controller as one hard block on ASAP7. Its box is
207.468 by 129.600 µm, and its upper-right quarter, the notch, is left to the
controller's config-space block, so the block itself is an L. It has two
clocks (``clk`` at 1.2 GHz from release 4.0, at 1.0 GHz before, and
``ring_clk`` at 250 MHz), two asynchronous resets, eight scan chains, and
its supply pins are M9 straps.

``make views`` writes the hand-off views from the signed-off layout into
``build/views``: the GDS, an abstract (LEF), the netlist, a Liberty view and
a SPEF for each of SS, TT and FF, and the SDC of both modes. ``make handoff``
adds sign-off's own timing reports, reads the Liberty views back against flat
timing, checks the pin table below and the GDS, and writes a manifest. The
figures here come from run 009, the closing sign-off (run record "Closing
sign-off"), or from ``make views`` and ``make handoff`` on run 009's build,
as each section says. Release 1.0 (run record "Release 1.0") rebuilt the
same layout from a clean clone, byte for byte in its DEF, and its sign-off
and read-back gave the same figures. Release 2.0, a new layout of release
1.1's RTL, keeps the pins, the outline and the abstract; its new figures
are in section Changes from release 1.1, and the other sections' figures
are release 1.0's or 1.1's where they name no later run. Release 2.1 changes
release 2.0's layout in metal alone and keeps its pins and outline (section
Changes from release 2.0). Release 3.0 is a new layout of release 2.1's RTL
on the same pins and outline (section Changes from release 2.1), and
release 4.0 is its 1.2 GHz grade, again on the same pins and outline
(section Changes from release 3.0). Release 4.1 changes release 4.0's
layout in metal alone (section Changes from release 4.0).

Outline and notch
-----------------

All coordinates are in µm from the south-west corner of the box.

.. list-table::
   :header-rows: 1

   * - part
     - from
     - to
   * - box, the abstract's ``SIZE``
     - (0, 0)
     - (207.468, 129.600)
   * - lower strip of the L
     - (0, 0)
     - (207.468, 64.800)
   * - upper-left quarter of the L
     - (0, 64.800)
     - (103.734, 129.600)
   * - notch
     - (103.734, 64.800)
     - (207.468, 129.600)

The core lies 1.08 µm inside the outer edges of the box. The notch is
covered by placement and routing blockages (specification, section
Floorplan), and the layout draws nothing in it (section Shapes at the notch
edges).

The abstract
~~~~~~~~~~~~

The kit's technology LEF has its OVERLAP layer commented out, so the abstract
cannot carry the L as an outline. It gives the box as its ``SIZE`` and
obstructs only the L, on every layer that the block uses: M1 to M9 and the
four threshold implants. Around each pin shape on M3, M4 and M9 the
obstruction stands back by 0.1 µm, so that an edge pin is reached from its
edge and a supply strap from above. The pins on the notch edges end on the
edges, so the parent reaches them from the notch. Nothing of the abstract
lies in the notch. The abstract of run 009 (``make views`` on run 009's
build) has 66 obstruction rectangles on 13 layers and 65,863 bytes.

The layout tool writes the abstract with every used layer obstructed over the
whole box, after the notch's routing obstructions have been taken out of the
database of that session. ``scripts/abstract_lef.py`` then replaces each
layer's box by the rectangles of the L. ``scripts/check_abstract.py`` fails
when an obstruction or a pin reaches into the notch, a pin is off its edge or
its layer, or is covered by an obstruction, a port of the netlist has no pin,
a part of the L far from the pins is left open, or the LEF holds a line that
the check does not read. ``make views`` runs it on the final abstract, and
``make check-abstract`` writes and checks an abstract of the placed database,
which is as far as CI builds.

How OpenROAD treats the box
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We placed round 8's abstract in a scratch parent, a 240 by 160 µm die with
the block at (10.044, 10.272) and 3,004 cells. Two of them, buffers on the
nets of ``doe_req_valid`` and ``doe_rsp_valid``, started in the notch, and a
third net ran from the notch to a cell south of the block. OpenROAD (26Q2)
placed and routed it with the TT libraries.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - what it did with the notch
   * - ``global_placement``
     - put 210 of the 3,004 cells in the notch
   * - ``detailed_placement``
     - moved every cell out of the notch, the two buffers on the notch pins
       included
   * - ``check_placement``
     - reported the two buffers, fixed in the notch, as overlaps with the
       block (DPL-0005)
   * - ``tapcell`` and ``cut_rows``
     - each removed all 239 rows that crossed the notch
   * - ``place_macro``
     - refused a macro in the notch (MPL-0041). The same macro placed there
       through odb passed ``check_placement``.
   * - ``global_route`` and ``detailed_route``
     - routed the two notch pins from inside the notch and the third net
       through it, with no violation

With the OVERLAP layer switched on in a scratch copy of the technology LEF,
and the L added to a copy of the abstract as two OVERLAP rectangles,
detailed placement kept 211 cells in the notch and ``check_placement``
passed. ``tapcell``, ``cut_rows`` and ``place_macro`` behaved as without it.
This was not repeated with the abstract of run 009, whose notch pins end on
the notch edges where round 8's stood 0.1 µm inside the L.

The parent therefore needs nothing for routing in the notch. A hard block in
the notch, such as the config-space block, is placed through odb
(``setLocation`` and placement status ``FIRM``) and not by ``place_macro``.
Standard cells in the notch need an OVERLAP layer in the parent's technology
LEF, these lines at the head of the abstract's ``OBS``, and rows over the
notch made again after ``tapcell`` or ``cut_rows``, with their taps:

::

    LAYER OVERLAP ;
     RECT  0 0 207.468 64.8 ;
     RECT  0 64.8 103.734 129.6 ;

Shapes at the notch edges
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps the drawn layout out of the notch. The rows beside the
vertical notch edge, and the top row of the lower strip, which lies under
the horizontal edge, end two sites (0.108 µm) short of the vertical edge,
because the cells' rails, implants and gates reach past their row.
The notch's placement blockage and its routing blockages start at the notch
edges. The exception is the pin layer of each edge, where the routing
blockage keeps 0.1 µm (``notch_pin_gap`` in the layout settings) from the
pins' ends: M4 east of the vertical edge and M3 north of the horizontal
edge. The GDS merge writes the L as the outline marker (235/0) and writes
no shape for the placement blockage.

``scripts/check_gds_notch.py`` counts, layer by layer, the shapes of a GDS
that reach into the notch, and ``make handoff`` fails on any. On the GDS of
run 009 all 43 layers are clear of the notch.

Round 8's GDS failed the check on 16 of 44 layers. Its rows reached the
notch edges, so their cells drew rails, contacts, gates and implants up to
22 nm into the notch. The grid's M5 straps and via stacks ended up to 24 nm
past the lower edge. The routing blockage stood 0.1 µm off the edges on
every layer, and the router drew M2 and M3 wires up to 77 nm into that band.
The outline marker and a placement-blockage shape each covered the whole
notch. The shorter rows, the blockages from the edges, the pins ending on
the edges and the L as the outline cleared every layer.

Pins
----

Every signal pin is a 0.192 µm long stub at its edge, on M4 at 0.096 µm
pitch along the vertical edges and on M3 at 0.108 µm pitch along the
horizontal ones, each on its layer's tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - west
     - M4
     - SHA message and digest, key vault, DRBG
   * - south
     - M3
     - clocks, resets, scan, then the register ring
   * - vertical notch edge
     - M4
     - DOE control at the inner corner, then DOE request
   * - horizontal notch edge
     - M3
     - DOE response
   * - supply
     - M9
     - ``VDD`` and ``VSS`` straps

The tables below are generated from the abstract of the final layout, and
``make handoff`` fails when they differ from it.

.. include:: pins.rst

Clocks
------

Both clocks enter on the south edge and are balanced inside the block. The
insertion delay below runs from the clock pin to the clock pins of the
registers and of the SRAM macros, midway between the early and late
arrival, with sign-off's parasitics (``make handoff`` on run 009's build).
The mean over the registers is the reference of every port budget.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS min / mean / max (ps)
     - TT min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, 8,539 registers
     - 170.4 / 183.0 / 189.9
     - 126.8 / 134.0 / 140.2
     - 100.5 / 106.6 / 112.8
   * - ``clk``, 13 macro clock pins
     - 178.9 / 185.0 / 188.9
     - 130.2 / 135.2 / 139.6
     - 102.1 / 107.5 / 112.4
   * - ``ring_clk``, 297 registers
     - 111.5 / 113.4 / 115.3
     - 84.8 / 86.7 / 88.5
     - 69.5 / 71.6 / 73.2

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins. Whether the parent's tree
builder reads them was not tried. The parent's tree should bring the clock
of each neighbour register to the block's mean register arrival. A
neighbour clocked earlier by some amount gains it on input setup and output
hold and loses it on input hold and output setup.

The block was signed off with a setup uncertainty of 30 ps on ``clk`` and
120 ps on ``ring_clk``, a hold uncertainty of 10 ps on both, 5% on-chip
variation, and slew limits of 120 ps on data and 60 ps on clock paths at
every corner. In run 009 the clock skew was 19.5 ps, the port registers of
``clk`` lay within 12.1 ps of the mean at SS, and the worst data slew was
95.9 ps at SS. The project's clock-slew check, over every pin of both trees,
read 49.1 ps at SS at worst, at the input of a leaf buffer of the
multiplier's gated clock, and 38.7 ps at TT and 34.9 ps at FF. Sign-off read
31.3 ps at TT on the registers' clock pins.

Port budgets
------------

Every port is registered inside the block, and no path runs from an input
to an output (Himachal-SPDM interface). The budgets count from
the mean clock arrival at the block's registers, as in the table above, and
are the same in both modes (specification, section Timing corners and
margins). For an input, the parent's launch and its path to the pin may take
at most the budget after that arrival, and the data must not change before
it. For an output, the parent's path from the pin to its register, with that
register's setup, must fit in the budget before the next edge, and its hold
must be met by a path of zero delay. The block was timed with
``BUFx2_ASAP7_75t_L`` driving every data input and ``BUFx4_ASAP7_75t_L`` the
clocks, 2 fF on the DOE outputs and 4 fF on the other outputs. The views
leave the drivers out, so the parent times its own cells at the ports.

The block's own slack at its budgets is from flat timing of the final layout
with sign-off's parasitics (``make handoff`` on run 009's build, equal to
sign-off's figures where sign-off names the port).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - ports
     - clock
     - budget
     - block's setup slack at SS
     - block's hold slack at FF
   * - DOE inputs: ``doe_req_valid``, ``doe_req_data``, ``doe_req_last``,
       ``doe_rsp_ready``, ``doe_abort``
     - ``clk``
     - 350 ps
     - 247.3 ps
     - 20.3 ps
   * - DOE outputs: ``doe_req_ready``, ``doe_rsp_valid``, ``doe_rsp_data``,
       ``doe_rsp_last``, ``doe_busy``, ``doe_error``
     - ``clk``
     - 350 ps
     - 253.6 ps
     - 44.8 ps
   * - link inputs: ``sha_msg_ready``, ``sha_dig_valid``, ``sha_dig_data``,
       ``sha_dig_last``, ``key_valid``, ``key_data``, ``key_first``,
       ``key_last``, ``rng_valid``, ``rng_data``
     - ``clk``
     - 550 ps
     - 44.4 ps
     - 16.2 ps
   * - link outputs: ``sha_msg_valid``, ``sha_msg_data``, ``sha_msg_first``,
       ``sha_msg_last``, ``sha_msg_bytes``, ``sha_msg_kind``,
       ``sha_dig_ready``, ``key_ready``, ``rng_ready``
     - ``clk``
     - 550 ps
     - 163.0 ps
     - 41.5 ps
   * - ring inputs: ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 1.8 ns
     - 1948.8 ps
     - 11.5 ps
   * - ring outputs: ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 1.8 ns
     - 1886.2 ps
     - 47.5 ps
   * - ``scan_in[6:0]``
     - ``clk``
     - 550 ps
     - 189.6 ps
     - 19.4 ps
   * - ``scan_out[6:0]``
     - ``clk``
     - 550 ps
     - 169.1 ps
     - 57.1 ps
   * - ``scan_in[7]``
     - ``ring_clk``
     - 1.8 ns
     - 1949.7 ps
     - 14.6 ps
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.8 ns
     - 1833.1 ps
     - 99.7 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.0 ns to the synchronizers
     - 938.6 ps
     - no hold check

The resets are asynchronous at the pins, and inside the block they reach
only their synchronizers, within one core period ignoring clock latency.
``scan_en`` is held at 0 in the functional mode and at 1 in shift.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Each is active low, asynchronous at its pin and synchronized inside
in two stages. Both clocks must run while a reset is applied, and with both
resets applied their order does not matter. The minimum lengths at the pins
are those of the specification (Register ring node, section Clocks and
resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum at the pin
     - it covers
   * - ``rst_n``
     - 9 ``clk`` cycles
     - one clean sample by the ring side, one cycle lost in the synchronizer
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - one clean sample by the core side, the synchronizer's delay, and
       ``ring_out_valid`` cleared before the reset ends

A reset acts two edges after it reaches the pin. A transfer on the ports at
the first two edges of a reset is undefined and must be ignored by the
neighbours. From the third ``clk`` edge every valid and ready of the ``clk``
ports is low, and ``ring_out_valid`` is low from the fourth ``ring_clk``
edge. What a reset of one domain alone does to the other is given in the
same chapter.

Scan
----

Full scan uses eight chains, stitched by location after placement and again
by clock leaf after the clock tree. In shift
mode ``scan_en`` is 1, both clocks run at 100 MHz, and the clock gates are
open. The chain lengths are from the floorplan and scan check on the final
DEF of run 009, and release 2.0's (run 016) are the same. Release 2.0 also
holds 30 spare flip-flops on no chain, with their clocks tied.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0 to 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk``
     - 1,218 (chains 0, 2 and 4) or 1,219 (chains 1, 3, 5 and 6)
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``ring_clk``
     - 297

Every chain runs from its input through the scan inputs of its flops to its
output, with no flop of the other clock.

Supply
------

``VDD`` has 10 and ``VSS`` 11 straps on M9, 1.6 µm wide at a 20 µm pitch. The
five of each net in the left half run from 1.071 µm up to the top of the L,
and those in the right half end at 63.800 µm, 1 µm under the notch. The pin
table gives each strap.

On the bench's workload (``test=workload``, 42.8 µs) run 009 read 31.4 mW
at TT (0.7 V), about 44.8 mA from ``VDD``. Of this the nine SRAM macros take
15.9 mW, an estimate, and leakage 1.2 mW. The static drop was 2.46%
(17.2 mV) on ``VDD`` and 2.74% (19.2 mV) on ``VSS`` of the 3% that the
specification allows each rail, with ideal supplies on every M9 strap. The
drops of the block and the parent add, so the parent's grid may drop at
most 0.54% (3.8 mV) on ``VDD`` and 0.26% (1.8 mV) on ``VSS`` up to the
straps, and it must feed each strap along its length, since the block's
analysis took every strap as an ideal source.

SRAM estimates
--------------

The SRAM macros have only a typical Liberty view and no power view of their
own. The constraints derate them by 1.47 late and 0.855 early at SS, 1.155
late and 0.855 early at TT, and 1.155 late and 0.7125 early at FF, each a
corner ratio with the 5% on-chip variation on top (specification, section
Timing corners and margins). The block's Liberty views carry these derates
in every arc through a macro. Every timing figure that involves a macro is
an estimate, and so are the power and the drop, which take each SRAM at the
specified 1.5 mW on top of its library's clock-pin energy.

Timing views
------------

Each Liberty view was written in a session with its corner alone, under the
functional constraints without drivers. Its arcs hold the block's 5%
on-chip variation and the macros' derates. The three SPEF files are the
flow's own extraction, the same at every corner, since the kit has one set
of extraction rules. Sign-off extracts its own. ``spdm_top_func.sdc`` and
``spdm_top_shift.sdc`` hold the drivers and loads that sign-off timed, and
name internal registers as the reference pins of the port budgets, so they
serve flat timing of the parent with the block's netlist and SPEF.

``make handoff`` reads each Liberty view back under a top that holds only
the block, with the block's functional constraints, and compares each port
group's worst slack with flat timing of the final layout under sign-off's
parasitics (``scripts/liberty_readback.py``, with ``scripts/liberty_readback.tcl``
run by OpenROAD, one corner a session). The table shows SS from ``make
views`` and ``make handoff`` on run 009's build. "Shifted" moves the view's
slack by the mean register arrival (183.0 ps for ``clk``, 113.4 ps for
``ring_clk``), and the last column takes
the constraints' derates off the view as well. TT and FF show the same
pattern with smaller figures, and all three corners are in
``build/views/readback.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 12 14 16 22

   * - group
     - check
     - flat (ps)
     - view (ps)
     - view less flat
     - shifted, less flat
     - shifted, not derated again, less flat
   * - DOE in
     - setup
     - 247.3
     - 442.5
     - +195.2
     - +12.2
     - +13.0
   * - DOE in
     - hold
     - 51.5
     - -114.4
     - -165.9
     - +17.1
     - +17.9
   * - DOE out
     - setup
     - 253.6
     - 50.1
     - -203.5
     - -20.5
     - +6.7
   * - DOE out
     - hold
     - 94.3
     - 262.7
     - +168.4
     - -14.6
     - -0.3
   * - links in
     - setup
     - 44.4
     - 243.9
     - +199.5
     - +16.5
     - +17.2
   * - links in
     - hold
     - 38.7
     - -129.4
     - -168.1
     - +14.9
     - +15.9
   * - links out
     - setup
     - 163.0
     - -39.8
     - -202.8
     - -19.8
     - +2.1
   * - links out
     - hold
     - 88.0
     - 257.2
     - +169.2
     - -13.8
     - +0.3
   * - ring in
     - setup
     - 1948.8
     - 2070.5
     - +121.7
     - +8.3
     - +8.5
   * - ring in
     - hold
     - 36.3
     - -68.6
     - -104.9
     - +8.5
     - +9.0
   * - ring out
     - setup
     - 1886.2
     - 1762.9
     - -123.3
     - -9.9
     - +5.2
   * - ring out
     - hold
     - 101.6
     - 205.0
     - +103.4
     - -10.0
     - +1.3
   * - scan in, chains 0 to 6
     - setup
     - 189.6
     - 385.3
     - +195.7
     - +12.7
     - +13.4
   * - scan in, chains 0 to 6
     - hold
     - 49.0
     - -117.7
     - -166.7
     - +16.3
     - +17.1
   * - scan out, chains 0 to 6
     - setup
     - 169.1
     - -33.4
     - -202.5
     - -19.5
     - +2.1
   * - scan out, chains 0 to 6
     - hold
     - 118.6
     - 287.3
     - +168.7
     - -14.3
     - +1.4
   * - scan in, chain 7
     - setup
     - 1949.7
     - 2071.0
     - +121.3
     - +7.9
     - +8.2
   * - scan in, chain 7
     - hold
     - 47.3
     - -54.7
     - -102.0
     - +11.4
     - +11.7
   * - scan out, chain 7
     - setup
     - 1833.1
     - 1705.3
     - -127.8
     - -14.4
     - +3.5
   * - scan out, chain 7
     - hold
     - 200.3
     - 307.6
     - +107.3
     - -6.1
     - +10.6
   * - resets
     - setup
     - 938.6
     - 1052.0
     - +113.4
     - +113.4
     - +113.6

The differences have these causes:

- **Port budgets from the mean arrival.** Flat timing counts the budgets from
  the mean register arrival inside the block. At the black box they count
  from the clock pin, while the view's arcs hold the insertion delay. Inputs
  then gain the mean arrival on setup and lose it on hold, and outputs the
  other way round. This is the bulk of every difference.
- **Derates timed twice.** The view's arcs already hold the 5% derates, and the
  constraints derate them again. The outputs read 6 to 21 ps worse than flat
  at SS. Without the second derate the link outputs and the scan outputs of
  chains 0 to 6 lie within 2.1 ps of flat, and DOE output hold within
  0.3 ps. The setup of the DOE and ring outputs and both checks of
  ``scan_out[7]`` then read 3.5 to 10.6 ps better than flat, which was not
  traced further.
- **The reference register of the inputs.** Flat timing launches an input
  from the reference register's early arrival for hold and its late arrival
  for setup. For ``doe_req_data[28]``, the worst DOE input for hold at SS,
  that register's early arrival is 167.0 ps, 16.0 ps under the mean. The
  view has no such register, so it reads input hold 8.5 to 17.1 ps better
  than flat at SS (6.8 to 11.2 ps at TT, 6.2 to 8.5 ps at FF) and input
  setup 7.9 to 16.5 ps better. Apart from the reset bound below, this is the
  only optimistic difference of the view under the constraints' derates. A
  parent that times the block through its views should keep that much in
  hand on hold into the block, or time it flat.
- **The reset bound.** The 1.0 ns bound on the reset wires ignores clock
  latency in flat timing. The view folds the insertion delay into the reset
  pins' setup arcs, where the bound cannot take it out, so the view reads it
  113 ps looser at SS (85 ps at TT, 67 ps at FF).
- **Drivers and crossings.** Both sessions apply the constraints' port
  drivers, so the table does not measure them. The view holds no driver of
  its own. The crossings between ``clk`` and ``ring_clk`` have clock-to-clock
  bounds, which the view leaves out (the layout tool warns of it when it
  writes the views). No port lies on two clocks, so no group shows them.
- **Extraction.** The view was written with the flow's parasitics, and flat
  timing read sign-off's, which add the vias' resistance. Where nothing else
  differs, as on the link outputs without the second derate, the two agree
  within 2.1 ps.

Hand-off set
------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file in ``build/views``
     - contents
   * - ``spdm_top.gds``
     - the signed-off GDS, byte for byte
   * - ``spdm_top.lef``
     - the abstract, obstructed over the L only
   * - ``spdm_top.v``
     - the final netlist without fill and taps
   * - ``spdm_top_slow.lib``, ``spdm_top_typical.lib``, ``spdm_top_fast.lib``
     - timing views, one a corner
   * - ``spdm_top_slow.spef``, ``spdm_top_typical.spef``, ``spdm_top_fast.spef``
     - the flow's parasitics
   * - ``spdm_top_func.sdc``, ``spdm_top_shift.sdc``
     - constraints of both modes, with the tree built
   * - ``timing/MODE/CORNER/*.rpt``
     - sign-off's timing reports of both modes at SS, TT and FF, copied as
       sign-off wrote them: setup, hold, slew, capacitance, fanout, skew,
       period and pulse width
   * - ``readback.txt``, ``readback/``
     - the Liberty views read back, with the sessions' logs
   * - ``pins.rst``
     - the pin table of this abstract
   * - ``manifest.json``
     - the manifest
   * - ``*.log``
     - the logs of the sessions that wrote the views

The manifest records the commit of the tree and whether it had changes that
were not committed, sign-off's verdict with its checks by status and all of
its figures, and the SHA-256 of every file of the set. Sign-off's report
records the SHA-256 of each file it read. ``make handoff`` fails when the
final DEF, the GDS, the synthesized netlist or the SDC files differ from
them, or when the GDS of the set is not the signed-off one. The session that
writes the abstract also fails unless the final database, written out again
as DEF, equals the signed-off DEF byte for byte, so every view comes from the
layout that sign-off judged. Files that sign-off read and the views do not,
such as the testbench, are listed in the manifest when they have changed
since. The manifest also fails when sign-off's report is not the run of the
configuration given, or when that configuration signs off other layout or
netlist files than the views were written from. Sign-off records the digest
of the GDS only when it runs a check that reads the GDS (DRC or LVS), so a
run of the timing checks alone does not serve the hand-off.

``make release`` writes this set for the head's layout, after ``make
signoff`` on the same build: it runs the release bars into
``build/signoff/release``, then the full-length scan dumps, then ``make
handoff``.

Hand-off set of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0's routed database with the erasure ECO applied.
At its commit, 904777b, ``make views-eco`` and ``make handoff-eco`` built its
set in ``build/eco/views`` in the same steps, from the ECO's layout, its
synthesized netlist and its own sign-off configuration. The ECO moved no
pin, so its pin table was compared with the one above, which is release
1.0's. The ECO's stages and configuration are at that commit only.

``make views-1.1`` builds release 1.1's set again in the worktree that
``make release-1.1`` checks out at 904777b, with that commit's own targets.
The set lands in ``build/release_1_1/build/eco/views``, beside release 2.0's
in ``build/views``.

Changes from release 4.1
------------------------

Release 4.2 is the RTL of ``rtl/`` laid out again with release 4.0's flow
(implementation chapter, "Release 4.2"). The RTL has release 4.1's function
and mends the digest intake: after a core reset or RESTORE, and after a
one-beat message, a digest whose first beat comes in the cycle right after
the message's last beat is now taken (mailbox chapter, "Digests"). Up to
release 4.1 it was dropped, and the lock job or the signed request waited
for a digest that never came. A SHA-384 engine that answers two or more
cycles after a message sees no change. Everything else at the ports is as
in release 4.1, cycle for cycle.

The outline, the pins and their order are release 4.0's, which sign-off's
frozen check holds against release 2.0's final DEF. Every other view is
new: the netlist, the SPEF files, the GDS and the timing views, since the
cells, the clock tree and the wiring were placed and routed again. The
mean register arrival of ``clk`` at SS is 192.2 ps, 4.9 ps later than
release 4.1's, with the port registers within 8.4 ps of it, so the parent
takes release 4.2's timing views and aligns its registers again. The worst
setup at SS is +5.6 ps, on ``sha_dig_valid`` into the digest's clock gates,
and the worst hold at FF +11.5 ps. Power on the bench's workload is 33.31
mW (run 023).

The scan rule of section Changes from release 4.0 holds as it stands.

Changes from release 4.0
------------------------

Release 4.1 is release 4.0 with the control's field-memory write register
``fm_wdata`` erased at a core reset and at DEBUG_ENTER's key clear
(interface document, "Erasure"), made in metal on four of release 4.0's
spare cells (implementation chapter, "Metal change of release 4.1"). The
base layers, the pins, their order, the outline, the clock tree and the M8
and M9 grid are release 4.0's, which sign-off's frozen check holds against
release 4.0's final DEF. The abstract is the same file, the function at
the ports is the same in every cycle, and the clocks, port budgets and
timing figures of section Changes from release 3.0 hold as they stand.

The netlist, the SPEF files, the GDS and the timing views are new, because
ten nets changed and four spares now switch. Every table of the timing
views lies within 0.36 ps of release 4.0's, and the functional SDC view
names another reference register for the port delays, whose budgets are
unchanged (run 022). The parent takes them all. The
worst setup at SS, +19.8 ps on ``sha_dig_valid``, and the worst hold at
FF, +11.8 ps, are release 4.0's, and no path through the four spares comes
within 60 ps of either bound. Power on the bench's workload is 33.20 mW,
as in release 4.0.

The rule for scan access after a core reset changes in two ways. A core
reset during a request no longer leaves a word of d or of a nonce in
``fm_wdata``. The review of release 4.1 found, though, that a core reset
during a KEY_EXCHANGE's DHE message can leave a word of the shared secret
in the control's ``feed_data`` or the assembler's ``pass_data``, which
have no reset, in every release so far (interface document, "Erasure").
Scan must therefore stay locked after a core reset that met a
KEY_EXCHANGE (``doe_busy`` high on one) until a later KEY_EXCHANGE has
ended, on top of the rules of section Changes from release 2.0.

Changes from release 3.0
------------------------

Release 4.0 is the 1.2 GHz grade of release 3.0. It lays out release 3.0's
RTL again with ``clk`` at 833 ps (specification, "Speed grade at 1.2 GHz"),
while ``ring_clk`` stays at 250 MHz and both clocks shift at 100 MHz. The
function at the ports, the pins, their order along each edge and the
outline are release 3.0's, and sign-off holds the pins, their order and the
outline to release 2.0's final DEF as before. The netlist, the SPEF files,
the GDS, the SDC views and the timing views are new, and the parent must
take all of them and time the block at 833 ps. Every count of core cycles
at the ports is unchanged, so times in the core domain shrink by 1.2. The
longest abort, for example, ends after about 1.03 ms (section Known
limitations).

The figures below were measured on trial g2, whose final DEF the head's
flow rebuilds byte for byte (implementation chapter, "Timing closure of
release 4.0"). The release run (run 021) rebuilt that DEF from a clean
clone, and its sign-off and hand-off set gave the same figures.

The port budgets stay in absolute time, since the parent's wires and logic
do not get faster with the block's clock: 350 ps on the DOE ports, 550 ps on
the links and on the scan ports of chains 0 to 6, and 1.8 ns on the ring.
Each core port therefore leaves 167 ps less of the cycle inside the block.
The reset wires and both crossings are bounded to one core period. The
block's own slack at its budgets is from flat timing of trial g2's final
layout with sign-off's parasitics (the flat session of
``scripts/liberty_readback.tcl`` at SS and FF).

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - ports
     - budget
     - left inside the block, 1.0 GHz to 1.2 GHz
     - block's setup slack at SS
     - block's hold slack at FF
   * - DOE inputs
     - 350 ps
     - 650 to 483 ps
     - 35.4 ps
     - 21.5 ps
   * - DOE outputs
     - 350 ps
     - 650 to 483 ps
     - 246.2 ps
     - 40.2 ps
   * - link inputs
     - 550 ps
     - 450 to 283 ps
     - 19.8 ps
     - 20.2 ps
   * - link outputs
     - 550 ps
     - 450 to 283 ps
     - 44.3 ps
     - 43.1 ps
   * - ring inputs
     - 1.8 ns
     - 2.2 ns
     - 1925.1 ps
     - 16.8 ps
   * - ring outputs
     - 1.8 ns
     - 2.2 ns
     - 1953.3 ps
     - 39.6 ps
   * - ``scan_in[6:0]``
     - 550 ps
     - 450 to 283 ps
     - 64.1 ps
     - 23.1 ps
   * - ``scan_out[6:0]``
     - 550 ps
     - 450 to 283 ps
     - 49.5 ps
     - 60.0 ps
   * - ``scan_in[7]``
     - 1.8 ns
     - 2.2 ns
     - 1942.9 ps
     - 19.7 ps
   * - ``scan_out[7]``
     - 1.8 ns
     - 2.2 ns
     - 1921.4 ps
     - 64.7 ps
   * - ``rst_n``, ``ring_rst_n``
     - one core period to the synchronizers
     - 1.0 ns to 833 ps
     - 776.2 ps
     - no hold check

The link inputs keep the least setup, on ``sha_dig_valid`` into the
transcript's digest, where sign-off's slack check also finds its worst
path at SS (+19.8 ps).

The tree is shorter than release 3.0's. The mean register arrival, which
every port budget counts from, moved as the table shows (sign-off's
parasitics; release 3.0 from run 019, release 4.0 from the same flat
sessions on trial g2, one a corner).

.. list-table::
   :header-rows: 1

   * - clock
     - SS, 3.0 to 4.0 (ps)
     - TT, 3.0 to 4.0 (ps)
     - FF, 3.0 to 4.0 (ps)
   * - ``clk``
     - 205.9 to 187.3
     - 151.2 to 138.5
     - 120.7 to 110.8
   * - ``ring_clk``
     - 123.5 to 111.6
     - 92.7 to 85.0
     - 75.0 to 69.9

The parent's tree should bring each neighbour register to the block's new
mean arrival. A neighbour left at release 3.0's alignment launches into the
block 18.6 ps late at SS, which costs that much of the block's input setup.
The link inputs would keep 1.2 ps of their +19.8 ps. At FF such a neighbour
captures 9.9 ps late, which the outputs' hold covers (+40.2 ps at least on
``clk``). Sign-off's ``clocks`` check, which bounds the port registers'
distance from the mean to 41.65 ps, found them within 6.6 ps at SS in the
release run.

The abstract LEF is release 3.0's byte for byte, and so release 2.0's. The pins, the outline and the M9 supply straps are unchanged, and the
obstructions cover the whole L on every layer used, so the new M6 straps
inside do not show. The abstract session of the views, run by hand on the
final databases of trial g2 and of release 3.0's layout rebuilt from
56f575e, wrote the same file for both (65,863 bytes, 404 pins and 66
obstruction rectangles, SHA-256 2b4b90be…), and the release run's ``make
compare-views`` found the hand-off LEF the same file as release 2.0's.

Power on the bench's workload rises from 29.73 mW at 1.0 GHz to 33.2 mW at
1.2 GHz (TT, each SRAM taken at 1.8 mW in place of 1.5 mW), about 47.4 mA
from ``VDD``. The grid inside has new M6 straps (implementation chapter,
"Power grid"), and the static drop falls to 1.00% (7.03 mV) on ``VDD`` and
0.95% (6.63 mV) on ``VSS``, from 1.89% and 2.53%. The parent's grid may
therefore drop up to 2.00% on ``VDD`` and 2.05% on ``VSS`` up to the straps,
where release 3.0 left 1.11% and 0.47%. The supply pins on M9 are
unchanged, and the parent must still feed each strap along its length. The
spare pool is release 2.0's, 1,174 cells at the same places, none in use.

Changes from release 2.1
------------------------

Release 3.0 is a new layout of release 2.1's RTL. The function at the ports,
the pins, their order along each edge, the outline and the abstract LEF are
release 2.1's. Sign-off of release 3.0 holds the pins, their order and the
outline to release 2.0's final DEF, which release 2.1's own frozen check had
found equal to 2.1's, and the abstract LEF is release 2.0's byte for byte,
as release 2.1's is. The netlist,
the SPEF files, the GDS, the SDC views and the timing views are new, and the
parent must take all of them.

The clock tree is longer. Synthesis now gates the clocks of the response
assembler's registers, and behind each of those 35 gates the tree has a
subtree of its own. The mean register arrival, which every port budget counts
from, moved as the table shows (sign-off's parasitics; release 2.1 from run
017, release 3.0 from run 019).

.. list-table::
   :header-rows: 1

   * - clock
     - SS, 2.1 to 3.0 (ps)
     - TT, 2.1 to 3.0 (ps)
     - FF, 2.1 to 3.0 (ps)
   * - ``clk``
     - 177.3 to 205.9
     - 130.2 to 151.2
     - 103.8 to 120.7
   * - ``ring_clk``
     - 117.3 to 123.5
     - 89.6 to 92.7
     - 74.0 to 75.0

The parent's tree should bring each neighbour register to the block's new
mean arrival, as it did to release 2.1's. A neighbour left at release 2.1's
alignment launches into the block 16.9 ps early at FF, which costs that much
of the block's input hold: the link inputs, the least of any input group, have
+17.7 ps of hold at FF in flat timing (``make handoff`` in run 019), so such a
neighbour would leave them 0.8 ps. The port registers lie within 8.6 ps of the
mean at SS. In shift mode every gate is open, so the chains see the same tree.

``make compare-views`` in run 019 compared release 3.0's set with release
2.0's. The abstract LEF is the same file: 404 pins and 66 obstruction
rectangles, none added, removed or reshaped. The netlist, the SPEF files, the
GDS, both SDC views and the timing views differ. In the slow view the clock
insertion delay grows by up to 29.7 ps, the clock-to-output delay of
``scan_out[4]`` by up to 87.2 ps and the hold constraint of ``sha_dig_data[6]``
by up to 70.0 ps, so the parent must time the block with release 3.0's views.

Power on the bench's workload falls from 31.27 to 29.73 mW at TT, and the
static drop to 2.53% on ``VSS`` and 1.89% on ``VDD`` (from 2.71% and 2.43%),
so the parent's grid may drop up to 0.47% on ``VSS`` and 1.11% on ``VDD`` up
to the straps, where release 2.1 left 0.29% and 0.57%. The supply straps are
unchanged. The spare pool is release 2.0's, 1,174 cells at the same places,
none in use. A change that uses a spare flip-flop must hang it on a leaf that
no clock gate feeds (implementation chapter, "Spare cells").

Changes from release 2.0
------------------------

Release 2.1 changes release 2.0's routed layout in metal alone, with 104 of
its 1,174 spare cells. A core reset and DEBUG_ENTER write zero into the key
register, DEBUG_ENTER flushes the key slice, and the key-vault link is shut
in the debug state (interface document, "Link framing after reset" and
"Erasure"). At the ports only the key link behaves differently.
``key_ready`` stays low throughout the debug state, where release 2.0 took
up to two beats into the slice first. For the parent three things change.

Scan access may now be opened in two cases. Until release 2.0 it had to stay
locked from the first key frame after power-on.

- After a core reset of the specification's minimum length (9 ``clk``
  cycles at the pin) has ended and the CLEAR after it has run, which is
  when STATUS bit 0 reads 0, 285 cycles after ``rst_n`` rises. This holds
  until the block takes the vault's first key beat.
- In the debug state, from the second cycle after DEBUG_ENTER's key clear.
  The ring answers DEBUG_ENTER later than that, so a parent that waits for
  the answer can open scan then.

Scan access must stay locked outside the debug state from the first key
beat that the block takes until the next core reset or DEBUG_ENTER,
whatever STATUS shows, because a frame that is unfinished or broken leaves
words of a key in the register with the key status at none. It must also
stay locked in the cycles before a reset takes effect, since the key is
erased by the clock two edges after ``rst_n`` reaches the pin. Up to
release 4.0 a core reset during a request (``doe_busy`` high) could also
leave one word of d or of a nonce in the control's field-memory write
register, which release 4.1 erases (section Changes from release 4.0).

``key_ready`` used to come from the key slice's ready register alone. It is
now that register ANDed with the inverted output of the debug-state
register, on a spare gate beside the pin fed by a spare buffer beside the
debug-state register, and ``key_valid`` passes a spare gate before the
slice. No path runs from an input port to an output port, and the port
budgets are unchanged. In sign-off (run 017) ``key_valid`` has +34.8 ps of
setup at SS, against +67.6 ps in release 2.0, and is the block's worst
setup path, and +64.4 ps of hold at FF; ``key_ready`` has +128.0 ps of
output setup at SS (release 2.0: +169.0 ps) and +74.9 ps of output hold at
FF. The parent must read release 2.1's timing views again and time the key
link with them. The changed wires also
change the netlist, the SPEF files and the GDS.

The pins, their order along each edge, the outline and the abstract are
release 2.0's. Sign-off of release 2.1 holds the pins, their order, the
outline, the base layers, the M8 and M9 grid and the clock tree to release
2.0's final DEF, and allows no cell to be added, removed, moved or resized.
The change uses no spare flip-flop, so the scan chains keep their lengths.

In the release run (run 017) ``make release`` compared release 2.1's hand-off set with
release 2.0's, made in the same build. The abstract LEF and the shift mode's SDC are
release 2.0's byte for byte: 404 pins, none added, removed or reshaped, and the same 66
obstruction rectangles. The netlist, the SPEF files, the GDS, the function mode's SDC and
the timing views differ. In the slow view the largest changes are on the key link: the
setup constraint of ``key_valid`` grows by up to 35.1 ps and its hold constraint falls by
up to 34.3 ps, and the clock-to-output delay of ``key_ready`` grows by up to 40.0 ps. Every
other port's arcs move by 5.3 ps at most (``doe_req_ready``'s clock-to-output
delay in the slow view), which the parent's timing with the new views takes in.

Changes from release 1.1
------------------------

Release 2.0 lays out release 1.1's RTL again, with no change of function,
so the ports, the registers and the behaviour at the ports are those of
release 1.1 (next section and interface document). What the parent places
changes as follows.

- The pins, their order along each edge and the outline are release 1.1's.
  Sign-off's frozen check compares them with release 1.1's final DEF, which
  ``make release-1.1`` rebuilds from its commit, and ``make handoff``
  compares the pin table with the one in section Pins. Whether the abstract
  is the same file as release 1.1's is shown by ``make compare-views``.
- The placement and the clock trees are new, so the netlist, the SPEF files
  and every timing view change. The port budgets are the same, but the
  functional SDC can name other reference registers for them, since the
  mean clock arrival moves.
- The scan chains are stitched again after the clock tree, so that each
  link from a flop's QN to the next flop's SI stays within one clock leaf.
  The chains keep their ports, their clocks and their lengths (section
  Scan), and the order of the flops along them follows the new placement
  and the leaves. 8,418 of the 8,819 links lie within one leaf.
- The block holds a pool of 1,174 spare cells for later metal-only changes,
  30 of them scan flip-flops. The spares are placed cells whose inputs are
  tied low and whose outputs drive nothing. The spare flip-flops' clock
  pins are tied, so they are not on the clock tree and not on any chain.
  They draw leakage only.

The parent must therefore take the new netlist, SPEF and timing views and
time the block again. ``make compare-views`` on the two sets of run 016
gave the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - release 2.0 against 1.1
   * - abstract (LEF)
     - the same file: size, 404 pins and 66 obstruction rectangles on 13
       layers unchanged
   * - SDC of both modes
     - the same budgets, with other reference registers at the mean clock
       arrival
   * - setup of the inputs at SS
     - from 74.0 ps earlier to 62.5 ps later; ``key_valid`` moved most
   * - hold of the inputs at SS
     - from 54.1 ps less to 51.9 ps more (``sha_dig_data[56]`` at both ends)
   * - clock to output at SS
     - from 98.9 ps earlier to 62.0 ps later (``scan_out[6]`` most)
   * - output transition at SS
     - up to 182.6 ps longer at the tables' heaviest load, on
       ``sha_dig_ready``, whose output buffer is a BUFx2 where release 1.1
       had a BUFx3
   * - pin capacitance
     - within 8.6 fF
   * - clock tree path at SS
     - within 4.6 ps

The largest changes are on scan outputs and on ports whose port buffer or
first register moved. The parent's budgets stay the specification's, and
sign-off times every port against them in both releases.

``make compare-views`` shows what changed between the two sets. It runs
``scripts/compare_views.py`` on release 1.1's set and release 2.0's,
building release 1.1's first with ``make views-1.1``. It prints for every
view whether it is the same file, whether the abstract's size, pins and
obstructions and the pin table are the same, and for each corner and each
group of timing arcs (setup, hold, clock to output and its transition, clock
tree path, pulse width and period, pin capacitance) the number of tables and
the smallest and largest change of a value, new less old, with the arc that
changed most. ``--by-port`` splits the groups by port.

Changes from release 1.0 to 1.1
-------------------------------

Release 1.1 has the same ports, pins, outline and abstract as release 1.0,
and its shift-mode SDC is the same file. ``make compare-views`` at release
1.1's commit, on the two sets of run 013, gave the following.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - release 1.1 against 1.0
   * - ``pins.rst``, ``spdm_top.lef``, ``spdm_top_shift.sdc``
     - the same (404 pins, none moved; 66 obstruction rectangles)
   * - ``spdm_top_func.sdc``
     - the same budgets, but every port delay names another reference
       register (``u_pmul.u_mul.final_reduce[60]`` instead of
       ``u_ctrl.u_keyin.key_value[161]``), since the mean clock arrival moved
       by a fraction of a picosecond
   * - ``spdm_top.gds``, ``spdm_top.v``, the three SPEF files
     - different where the ECO changed cells and wires
   * - ``spdm_top_slow.lib``
     - the same arcs. Setup of ``key_valid`` up to 31.7 ps later, hold of
       ``rng_data`` up to 23.5 ps easier, clock to output up to 20.2 ps
       later (``sha_dig_ready``), clock tree paths 0.4 ps longer, pin
       capacitance up to 0.37 fF more (``key_data``)
   * - ``spdm_top_typical.lib``, ``spdm_top_fast.lib``
     - the same arcs, with changes of the same kind, at most 23.1 and
       16.9 ps

The parent must therefore take the new timing views and time the key and
DRBG links again: the slices' new clears sit behind ``key_valid`` and
``rng_valid``, where the block's own setup margin at SS is 18.4 ps in
release 1.1.

In behaviour, release 1.1 differs from release 1.0 at the ports as follows.

- After ``rst_n`` rises, the block erases for 285 cycles before it starts
  a request or a ring job. STATUS bit 0 reads 1 in that time, and ring
  jobs are refused.
- An abort takes 182 cycles more, a signed MEASUREMENTS 180 and a
  KEY_EXCHANGE 547 (control chapter, "Erasure").
- The key and DRBG slices hold zero once a beat has moved on. The links'
  handshake is unchanged.

Known limitations
-----------------

- An abort waits for a running point-multiply program to end. Against a SIGN
  started in the last possible cycle it ends after about 1.24 ms at 1 GHz
  (specification, Responder control and response assembly, section Abort
  time).
- The key register holds each word of the signing key d from the beat
  that writes it until a later frame writes the same word, and it is on
  the scan chains like every other core flip-flop, so whoever controls
  ``scan_en`` and the chains while the block has a key can read d. From
  release 2.1 a core reset and DEBUG_ENTER write zero into it, so it no
  longer holds d through either. Scan access must still stay locked while
  the block holds any word of a vault key outside the debug state, and in
  the cycles before a reset takes effect (section Changes from release
  2.0). Up to release 2.0 the register had no reset and debug entry only
  marked the key as not loaded, so scan access stayed locked from the
  first key frame after power-on.
- Since release 1.1 the block erases every other register that a secret
  reaches once a request has ended (interface document, "Erasure"), but not
  while ``rst_n`` is low or during the 285 cycles of erasure after it, and
  not during a request. The DRBG slice can hold up to two beats taken ahead of
  the next draw. Release 1.0 kept the datapath's last words after every
  request.
- The DRC deck runs on 55 of the die's 273 windows a run. The other windows of
  run 009 were not checked.
- Timing figures that touch an SRAM, the power and the drop are estimates.
- The Liberty views read input hold up to 17 ps better than flat timing at
  SS, and the reset bound 113 ps looser (section Timing views).
- The margins of release 1.1 are small: hold at FF is +8.5 ps inside the
  block, and the drop leaves the parent 0.26% on ``VSS``.
- Sign-off's report records the two top-level SDC files but not the port
  constraints that they source, so the manifest cannot show that those are
  unchanged since sign-off.
