First synthesis of the real RTL
===============================

This is the first synthesis of ``rtl/files.f`` with every unit in it, at 1.0 GHz with
the SS libraries (LVT and SLVT), scan-capable flops only, registers kept as written and
cell names kept by unit. The counts come from ``make cell-counts``.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - planned cells
   * - ``u_pmul/u_mul``
     - 14,555
     - 3,330
     - 20,000
   * - ``u_pmul/u_addsub``
     - 3,727
     - 653
     - 3,000
   * - ``u_pmul/u_seq``
     - 1,585
     - 233
     - 4,000
   * - ``u_pmul`` (rest, with the field-memory wrappers)
     - 492
     - 76
     -
   * - ``u_asm``
     - 6,428
     - 1,312
     - 9,000
   * - ``u_mbox``
     - 1,547
     - 374
     - 2,500
   * - ``u_transcript``
     - 4,793
     - 1,180
     - 2,000
   * - ``u_cert``
     - 73
     - 2
     - 1,500
   * - ``u_ctrl``
     - 4,424
     - 1,017
     - 2,000
   * - ``u_ring``
     - 1,270
     - 447
     - 3,000
   * - reset synchronizers
     - 6
     - 4
     -
   * - top level
     - 1,361
     - 0
     -
   * - total
     - 40,261
     - 8,628
     - about 50,000

The top-level cells are mostly the inverters that follow flop outputs at unit borders
(the kit's flops have only an inverted output) and the port buffers. The transcript and
the responder control are more than twice their plan, and the multiplier and the
certificate store well under it. Scan swapping and placement add about 1,700 cells.

The SLVT share is 1.7% of cells after synthesis and 0.4% after placement, because
layout repairs use LVT only. Synthesis reports the clock met within 3 ps by its own
estimate of the layout. The latest path of that estimate runs from the core reset
synchronizer to the SHA message port.

Die size
--------

The netlist has 5,950.5 µm² of standard cells and 4,541.2 µm² of macros, so 54%
utilization asks for 19,427 µm² of L. With the core 1.08 µm inside the outer edges, the
L of a die ``W`` by ``H`` with ``W = 1.6 H`` is ``(W - 2.16)(H - 2.16) - (W/2 - 1.08)(H/2 - 1.08)``.
Rounding ``H`` up to an even number of rows and each half of ``W`` to whole sites gives
a die of 206.496 by 129.060 µm, whose L is 19,447.7 µm², so the starting utilization
is 53.9%. The plan's first estimate was 217 by 136 µm, from 7,400 µm² of cells.
