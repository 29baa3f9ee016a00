Floorplan bring-up
==================

The layout stages were brought up before the units landed, on a temporary netlist with
the block's ports, the real memory and clock-gate wrappers and all nine macros at their
instance paths. None of its timing is kept. What it decided is the shape of the
floorplan and power grid, which the real netlist then used unchanged. The tool messages
quoted here are in ``tools/excerpts/floorplan_bringup.txt``.

Notch blockage
--------------

The routing blockage first started exactly on the notch edges. The cell row just below
the notch has its rail on the row boundary, so half of that rail lay inside the
blockage, and the power grid stage cut it off from the rest of VSS and stopped. The
DOE pins on the two notch edges also touched the blockage. We now start the routing
blockage 0.1 µm past each notch edge and pull the notch pins 0.1 µm back into the L,
while the placement blockage and the row cut stay exactly on the edge.

Core margin
-----------

With the core equal to the die, every rail and strap that reached the die edge became
a supply pin on its own layer (M1, M2, M5, M6 and M8 as well as M9). The core now sits
1.08 µm (four rows, twenty sites) inside the outer edges, and the supply pins are the M9
straps alone, as the plan asks. The die keeps its 1.6:1 aspect and the notch stays the
die's upper-right quarter.

Macros and pins
---------------

The transmit buffer was first placed 30 µm east of the inner corner. On a smaller die
this overlapped the westmost certificate macro, whose 42 µm height reaches into the
band below the notch. The buffer now sits just outside the 10 µm corner channel (12 µm
east of the corner), and the DOE response pins use the channel itself. The M8 and M9
mesh needed 1.2 µm spacing for straps of the die's length.

Pins use M4 on vertical edges and M3 on horizontal ones, since M5, M6, M8 and M9 carry
straps that reach the edges. The west edge between the transcript and field-memory
macros holds 274 pins at a 0.096 µm pitch, which leaves room on dies down to about
120 µm in height.

Scan
----

Before the chains are stitched every SI pin floats, so the stages between the scan
swap and the stitch cannot ask for all endpoints to be timed. Those stages check only
clocks, and detailed placement checks clocks, endpoints, placement and the grid.
