Himachal-SPDM integration
=========================

``spdm_top`` goes into the controller as one hard block on ASAP7. Its box is
207.468 by 129.600 µm, and its upper-right quarter, the notch, is left to the
controller's config-space block, so the block itself is an L. It has two
clocks (``clk`` at 1.0 GHz and ``ring_clk`` at 250 MHz), two asynchronous
resets, eight scan chains, and its supply pins are M9 straps.

``make views`` writes the hand-off views from the signed-off layout into
``build/views``: the GDS, an abstract (LEF), the netlist, a Liberty view and
a SPEF for each of SS, TT and FF, and the SDC of both modes. ``make handoff``
adds sign-off's own timing reports, reads the Liberty views back against flat
timing, checks the pin table below and the GDS, and writes a manifest. The
figures here come from sign-off round 8 (run record "Sign-off rounds",
section "Round 8: from the checkout") or from ``make handoff`` on round 8's
layout, as each section says.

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

The core lies 1.08 µm inside the outer edges of the box. The rows end at the
notch edges, and the notch holds no cell of the block (specification,
section Floorplan).

The abstract
~~~~~~~~~~~~

The kit's technology LEF has its OVERLAP layer commented out, so the abstract
cannot carry the L as an outline. It gives the box as its ``SIZE`` and
obstructs only the L, on every layer that the block uses: M1 to M9 and the
four threshold implants. Around each pin shape on M3, M4 and M9 the
obstruction stands back by 0.1 µm, so that an edge pin is reached from its
edge and a supply strap from above. The pins on the notch edges stand 0.1 µm
inside the L, and the gap between them and the notch is free too. Nothing of
the abstract lies in the notch. The abstract of round 8 has 66 obstruction
rectangles on 13 layers and 65,837 bytes.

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

``scripts/check_gds_notch.py`` counts, layer by layer, the shapes of a GDS
that reach into the notch. On round 8's GDS it fails on 16 of 44 layers, and
``make handoff`` stops there. The cells of the rows along the notch put their
rails, contacts, gates and implants up to 22 nm over the notch edges, since
the rows end at the edges, and the grid's M5 straps and via stacks end up to
24 nm past the lower notch edge. The router drew M2 and M3
wires up to 77 nm into the notch, within the 0.1 µm by which the floorplan's
routing blockage stands off the notch edge. Two markers cover the whole
notch: the die-area outline of the top cell, which is the box, and the
placement blockage, which the GDS merge writes on a layer number of its own.

.. list-table::
   :header-rows: 1

   * - GDS layer
     - kit name
     - shapes in the notch
     - deepest, from the nearer notch edge
   * - 7/0
     - GATE
     - 1,673
     - 5 nm
   * - 10/0
     -
     - 756
     - 22 nm
   * - 16/0
     -
     - 756
     - 8 nm
   * - 18/0
     - V0
     - 918
     - 9 nm
   * - 19/0
     - M1
     - 760
     - 9 nm
   * - 20/0
     - M2
     - 67
     - 77 nm
   * - 21/0
     - V1
     - 2,506
     - 9 nm
   * - 25/0
     - V2
     - 136
     - 72 nm
   * - 30/0
     - M3
     - 147
     - 72 nm
   * - 35/0
     - V3
     - 85
     - 24 nm
   * - 40/0
     - M4
     - 86
     - 24 nm
   * - 45/0
     - V4
     - 84
     - 12 nm
   * - 50/0
     - M5
     - 90
     - 23 nm
   * - 60/0
     - M6
     - 1
     - 4 nm
   * - 31/0
     - placement blockage
     - 1
     - the whole notch
   * - 235/0
     - DIEAREA
     - 1
     - the whole notch

Until the layout keeps these shapes out of the notch, the parent must keep
its own shapes on these layers 0.1 µm away from both notch edges, and must
remove or ignore the two markers. The abstract does not show the band,
because it obstructs the L exactly. A scratch copy of the GDS with every
shape cut back to the L passes the check.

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
arrival, with sign-off's parasitics (``make handoff`` on round 8's layout).
The mean over the registers is the reference of every port budget.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - SS min / mean / max (ps)
     - TT min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, 8,539 registers
     - 172.0 / 176.3 / 183.4
     - 126.1 / 130.1 / 137.3
     - 99.5 / 104.4 / 111.9
   * - ``clk``, 13 macro clock pins
     - 172.0 / 177.2 / 181.9
     - 126.1 / 130.6 / 133.6
     - 100.3 / 104.5 / 106.7
   * - ``ring_clk``, 297 registers
     - 106.1 / 109.2 / 111.0
     - 79.7 / 82.9 / 84.8
     - 65.0 / 68.4 / 70.3

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins. Whether the parent's tree
builder reads them was not tried. The parent's tree should bring the clock
of each neighbour register to the block's mean register arrival. A
neighbour clocked earlier by some amount gains it on input setup and output
hold and loses it on input hold and output setup.

The block was signed off with a setup uncertainty of 30 ps on ``clk`` and
120 ps on ``ring_clk``, a hold uncertainty of 10 ps on both, and 5% on-chip
variation. In round 8 the skew of ``clk`` was 12.4 ps, the port registers
lay within 3.5 ps of the mean, and the worst clock-pin slew at TT was
28.2 ps.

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
with sign-off's parasitics (``make handoff`` on round 8's layout, equal to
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
     - 219.5 ps
     - 14.6 ps
   * - DOE outputs: ``doe_req_ready``, ``doe_rsp_valid``, ``doe_rsp_data``,
       ``doe_rsp_last``, ``doe_busy``, ``doe_error``
     - ``clk``
     - 350 ps
     - 285.3 ps
     - 41.4 ps
   * - link inputs: ``sha_msg_ready``, ``sha_dig_valid``, ``sha_dig_data``,
       ``sha_dig_last``, ``key_valid``, ``key_data``, ``key_first``,
       ``key_last``, ``rng_valid``, ``rng_data``
     - ``clk``
     - 550 ps
     - 77.0 ps
     - 17.3 ps
   * - link outputs: ``sha_msg_valid``, ``sha_msg_data``, ``sha_msg_first``,
       ``sha_msg_last``, ``sha_msg_bytes``, ``sha_msg_kind``,
       ``sha_dig_ready``, ``key_ready``, ``rng_ready``
     - ``clk``
     - 550 ps
     - 122.2 ps
     - 43.6 ps
   * - ring inputs: ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 1.8 ns
     - 1948.2 ps
     - 10.8 ps
   * - ring outputs: ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 1.8 ns
     - 1881.6 ps
     - 40.1 ps
   * - ``scan_in[6:0]``
     - ``clk``
     - 550 ps
     - 221.1 ps
     - 19.6 ps
   * - ``scan_out[6:0]``
     - ``clk``
     - 550 ps
     - 214.1 ps
     - 66.7 ps
   * - ``scan_in[7]``
     - ``ring_clk``
     - 1.8 ns
     - 1960.8 ps
     - 12.8 ps
   * - ``scan_out[7]``
     - ``ring_clk``
     - 1.8 ns
     - 1916.4 ps
     - 68.0 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1.0 ns to the synchronizers
     - 942.7 ps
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

Full scan uses eight chains, stitched by location after placement. In shift
mode ``scan_en`` is 1, both clocks run at 100 MHz, and the clock gates are
open. The chain lengths are from the floorplan and scan check on the final
DEF of round 8.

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
and those in the right half end at 63.900 µm, under the notch. The pin table
gives each strap.

On the bench's workload (``test=workload``, 42.8 µs) sign-off round 8 read
31.3 mW at TT (0.7 V), about 44.7 mA from ``VDD``. Of this the nine SRAM
macros take 15.9 mW, an estimate, and leakage 1.2 mW. The static drop was
2.54% on ``VDD`` and 2.74% on ``VSS`` of the 3% that the specification
allows each rail, with ideal supplies on every M9 strap. The drops of the
block and the parent add, so the parent's grid may drop at most 0.46% (3.2 mV)
on ``VDD`` and 0.26% (1.8 mV) on ``VSS`` up to the straps, and it must feed
each strap along its length, since the block's analysis took every strap as
an ideal source.

SRAM estimates
--------------

The SRAM macros have only a typical Liberty view and no power view of their
own. The constraints derate them by 1.40 late at SS, 0.75 early at FF and by
10% otherwise, and the block's Liberty views carry these derates in every arc
through a macro. Every timing figure that involves a macro, and the drop,
which takes each SRAM at the specified 1.5 mW on top of its library's
clock-pin energy, is an estimate.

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
run by OpenROAD, one corner a session). The table shows SS on round 8's
layout. "Shifted" moves the view's slack by the mean register arrival
(176.3 ps for ``clk``, 109.2 ps for ``ring_clk``), and the last column takes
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
     - 219.5
     - 398.0
     - +178.5
     - +2.2
     - +2.9
   * - DOE in
     - hold
     - 40.9
     - -120.7
     - -161.6
     - +14.7
     - +15.4
   * - DOE out
     - setup
     - 285.3
     - 91.2
     - -194.1
     - -17.8
     - +7.4
   * - DOE out
     - hold
     - 89.2
     - 249.7
     - +160.5
     - -15.8
     - -2.1
   * - links in
     - setup
     - 77.0
     - 264.5
     - +187.5
     - +11.2
     - +12.0
   * - links in
     - hold
     - 40.0
     - -120.3
     - -160.3
     - +16.0
     - +16.9
   * - links out
     - setup
     - 122.2
     - -75.6
     - -197.8
     - -21.5
     - +2.1
   * - links out
     - hold
     - 91.0
     - 254.3
     - +163.3
     - -13.0
     - +0.9
   * - ring in
     - setup
     - 1948.2
     - 2065.7
     - +117.5
     - +8.3
     - +8.6
   * - ring in
     - hold
     - 36.9
     - -61.4
     - -98.3
     - +10.9
     - +11.2
   * - ring out
     - setup
     - 1881.6
     - 1759.4
     - -122.2
     - -13.0
     - +2.2
   * - ring out
     - hold
     - 86.7
     - 187.0
     - +100.3
     - -8.9
     - +1.5
   * - scan in, chains 0 to 6
     - setup
     - 221.1
     - 409.0
     - +187.9
     - +11.6
     - +12.4
   * - scan in, chains 0 to 6
     - hold
     - 41.5
     - -119.1
     - -160.6
     - +15.7
     - +16.4
   * - scan out, chains 0 to 6
     - setup
     - 214.1
     - 17.8
     - -196.3
     - -20.0
     - -0.8
   * - scan out, chains 0 to 6
     - hold
     - 129.3
     - 290.1
     - +160.8
     - -15.5
     - +0.3
   * - scan in, chain 7
     - setup
     - 1960.8
     - 2075.3
     - +114.5
     - +5.3
     - +5.6
   * - scan in, chain 7
     - hold
     - 38.0
     - -58.7
     - -96.7
     - +12.5
     - +12.8
   * - scan out, chain 7
     - setup
     - 1916.4
     - 1802.1
     - -114.3
     - -5.1
     - +8.1
   * - scan out, chain 7
     - hold
     - 132.3
     - 228.0
     - +95.7
     - -13.5
     - -1.0
   * - resets
     - setup
     - 942.7
     - 1036.7
     - +94.0
     - +94.0
     - +94.1

The differences have these causes:

- **Port budgets from the mean arrival.** Flat timing counts the budgets from
  the mean register arrival inside the block. At the black box they count
  from the clock pin, while the view's arcs hold the insertion delay. Inputs
  then gain the mean arrival on setup and lose it on hold, and outputs the
  other way round. This is the bulk of every difference.
- **Derates timed twice.** The view's arcs already hold the 5% derates, and the
  constraints derate them again. The outputs read 8 to 22 ps worse than flat
  at SS. Without the second derate they lie within 2.2 ps of flat, except
  ``scan_out[7]`` setup at 8.1 ps better.
- **The reference register of the inputs.** Flat timing launches an input
  from the reference register's early arrival for hold and its late arrival
  for setup. For ``doe_abort`` at SS that register's early arrival is
  161.7 ps, 14.6 ps under the mean. The view has no such register, so it
  reads input hold 11 to 16 ps better than flat at SS (10 to 11 ps at TT,
  7 to 8 ps at FF) and input setup 2 to 12 ps better. This is the only
  optimistic difference. A parent that times the block through its views
  should keep that much in hand on hold into the block, or time it flat.
- **The reset bound.** The 1.0 ns bound on the reset wires ignores clock
  latency in flat timing. The view folds the insertion delay into the reset
  pins' setup arcs, where the bound cannot take it out, so the view reads it
  94 ps looser at SS (72 ps at TT, 60 ps at FF).
- **Drivers and crossings.** Both sessions apply the constraints' port
  drivers, so the table does not measure them. The view holds no driver of
  its own. The crossings between ``clk`` and ``ring_clk`` have clock-to-clock
  bounds, which the view leaves out (the layout tool warns of it when it
  writes the views). No port lies on two clocks, so no group shows them.
- **Extraction.** The view was written with the flow's parasitics, and flat
  timing read sign-off's. Where nothing else differs, as on the outputs
  without the second derate, the two agree within 2.2 ps.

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
since.

Known limitations
-----------------

- An abort waits for a running point-multiply program to end. Against a SIGN
  started in the last possible cycle it ends after about 1.24 ms at 1 GHz
  (specification, Responder control and response assembly, section Abort
  time).
- Erasure clears the field memory, but the datapath's operand and pipeline
  registers have no clear and keep the last words that they handled, the
  add/subtract unit's operand register among them, which also takes the
  scalar word of each ladder step. They can be read only through the scan
  chains, so whoever controls ``scan_en`` and the chains can read them.
- The GDS of round 8 draws up to 77 nm into the notch, and holds two markers
  over it (section Shapes at the notch edges).
- The DRC deck runs on 55 of the die's 273 windows a run. The other windows of
  round 8 were not checked.
- Timing figures that touch an SRAM, the power and the drop are estimates.
- The Liberty views read input hold up to 16 ps better than flat timing at
  SS (section Timing views).
- The margins are small: hold at FF is +9.1 ps inside the block, and the drop
  leaves the parent 0.26% on ``VSS``.
- Sign-off's report records the two top-level SDC files but not the port
  constraints that they source, so the manifest cannot show that those are
  unchanged since sign-off.
