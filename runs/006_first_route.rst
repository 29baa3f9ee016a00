First route
===========

The placed database of run 005 went on through the new stages: clock tree
with setup and hold repair at SS and FF, global routing with repair,
detailed routing, the ECO, fill and the GDS merge. The RTL was that of the
first placement. Tool messages are in ``tools/excerpts/routing.txt``.

Clock tree
----------

The tree of ``clk`` came out at 178 to 198 ps of latency at SS with 20 ps of
skew, and the macros' clock pins, which sit behind their clock gates, within
7 ps of the registers' mean arrival. The tree builder balances gated
branches against the others, so the macros needed no tree of their own and
no disconnection. Setup was met by 46 ps after repair, and hold by the
10 ps margin at FF.

Detailed routing
----------------

The first detailed route stopped with 706 violations.

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - count
     - place
   * - wire off the track grid
     - M4
     - 312
     - pins on the west edge (274) and the notch's vertical edge (38)
   * - wire off the track grid
     - M3
     - 90
     - pins on the notch's horizontal edge (69) and the south edge (21)
   * - metal spacing, short, end of line
     - M4, M5
     - 300
     - transmit buffer's pin column at x = 115.25 µm
   * - cut spacing
     - V5
     - 4
     - same

The pins had been spread at 0.096 µm from the middle of their span, so few
of them lay on a track, and on M3 that pitch is not a whole number of
tracks. The transmit buffer stood with its pin column exactly under an M5
track. The router then reached each 24 nm pin with a via from M5, and the
via's M4 enclosure reached within 13 nm of the macro's M4 supply bar that
starts 48 nm in. The receive buffer, whose pin column lies between M5
tracks, was reached along M4 and had no violation.

Fix: every pin sits on its layer's tracks, at two M4 tracks (0.096 µm) on
vertical edges and three M3 tracks (0.108 µm) on horizontal ones, and a
macro whose pin column lies within a quarter pitch of an M5 track moves
half an M5 pitch toward its pin side. The first version moved the macros by
the side of the die they stood on, which pushed the receive buffer 24 nm
into the notch. The floorplan check found the intruder on the routed DEF,
and the rule now goes by the pin side. The next route had no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - detailed route violations
     - 706
     - 0
   * - setup at SS, flow's extraction
     - not timed
     - +43.3 ps
   * - hold at FF, flow's extraction
     - not timed
     - +4.3 ps

Global routing then had 2 to 4 gcell edges one track over the adjusted
capacity on M6, over and beside the transmit buffer, with free tracks left
in every one. Run 007 removes them. The kit's technology LEF has no antenna
rule, so no antenna repair was run or needed.
