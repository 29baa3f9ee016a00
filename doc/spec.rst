Himachal-SPDM specification
===========================

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3
memory controller. It takes SPDM requests from the DOE mailbox, builds the
responses, keeps the transcript that the signatures cover, and signs with a
P-384 point-multiply datapath. It is hardened as one flat block,
``spdm_top``, on ASAP7 at 1.0 GHz, with about 50,000 placed cells and nine
SRAM macros. Releases 4.0 to 4.2 are a 1.2 GHz grade of the same block
(section "Speed grade at 1.2 GHz").

This specification describes the RTL in ``rtl/``, that of release 4.2, which
is laid out again on release 4.0's outline, pins and pin order. It has
release 4.1's function, in which a core reset and DEBUG_ENTER's key clear
write zero into the control's field-memory write register ``fm_wdata``
(control chapter, "Erasure"), and a digest that starts in the cycle after
its message is taken (mailbox chapter, "Digests"). Release 4.1 made the
``fm_wdata`` change in metal on release 4.0's routed layout, release 2.1
made a core reset and DEBUG_ENTER erase the key register and shut the
key-vault link in the debug state (control chapter, "Key and nonce intake"),
in metal on release 2.0's layout, and release 1.1 added the erasure of the
control chapter's section "Erasure" as a functional ECO on release 1.0's
routed layout (implementation chapter, "Erasure ECO").

The ports and registers are in the interface document. This document is the
plan of the block: the units, the data flow, clocking and resets, the
floorplan and power grid, and the main sizes. The chapters at the end give
each unit in detail.

Units and data flow
-------------------

Requests arrive as 32-bit words on the DOE request port and are written to
the receive buffer. The responder control decodes each request, the
transcript store appends it, and the response assembler builds the response
into the transmit buffer, from which the mailbox sends it. Responses that
need a signature or a key exchange start the point-multiply datapath, which
takes the private key from the key-vault link and nonces from the DRBG
link. The transcript store streams the covered messages to the chip's
SHA-384 engine and takes back the 384-bit digest in six 64-bit beats. The
register ring, on its own clock, gives boot firmware and tests access to
the control and status registers, the certificate store and, in the debug
state, the field-element memory.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
     - planned cells
     - measured cells
     - macros
   * - DOE mailbox port
     - ``spdm_doe_mbox``
     - ``u_mbox``
     - 2,500
     - 1,557
     - ``u_rx_ram``, ``u_tx_ram`` (fakeregfile_128x64)
   * - response assembler
     - ``spdm_rsp_asm``
     - ``u_asm``
     - 9,000
     - 6,541
     -
   * - transcript store
     - ``spdm_transcript``
     - ``u_transcript``
     - 2,000
     - 4,938
     - ``u_ram0``, ``u_ram1`` (fakeram_256x64)
   * - certificate store
     - ``spdm_cert_store``
     - ``u_cert``
     - 1,500
     - 75
     - ``u_ram0`` to ``u_ram2`` (fakeram_256x64)
   * - Montgomery multiplier
     - ``spdm_mont_mul``, ``spdm_mul_pe``
     - ``u_pmul/u_mul``
     - 20,000
     - 15,388
     -
   * - modular add/subtract
     - ``spdm_mod_addsub``
     - ``u_pmul/u_addsub``
     - 3,000
     - 3,818
     -
   * - ladder sequencer
     - ``spdm_ladder_seq``
     - ``u_pmul/u_seq``
     - 4,000
     - 2,107, with the point-multiply unit's own 498
     - ``u_pmul/u_fram0``, ``u_fram1`` (fakeregfile_64x64)
   * - register ring node
     - ``spdm_ring_node``
     - ``u_ring``
     - 3,000
     - 1,274
     -
   * - responder control, key and nonce intake
     - ``spdm_ctrl``
     - ``u_ctrl``
     - 2,000
     - 4,513
     -
   * - clock gates, reset synchronizers, scan
     - wrappers
     -
     - 3,000
     - 1,384 at the top level; scan comes with the layout
     -

The measured cells are those of the synthesized netlist at ``MUL_ELEMENTS = 2``,
counted by ``scripts/count_cells.py`` (``make cell-counts``) from the instance paths
that synthesis keeps, macros left out. Their sum, 41,595, is the figure that the
sign-off command reports as ``synth_cells`` (run 009), and the measured column
stands as the corrected planned size. The top level holds the cells that synthesis
leaves without a unit's name, mostly inverters behind flops that have only an
inverted output. Scan flops, the clock tree, port and repair buffers and taps come
with the layout (54,780 placed cells in run 009). The large differences from the
first plan:

- transcript store: it keeps two 384-bit values in flops, the digest of the last
  hash message and the certificate chain's hash, 768 of its 1,182 registers.
- certificate store: the store is its three macros with an address and a read
  select. Its loading, locking and hashing run in the responder control and the
  transcript store.
- responder control: the private key, 384 bits, is held in flops from intake to
  signing, and the key and DRBG links each have a skid buffer of two 64-bit words.
  The counts leave out the cells that release 2.1's key erasure adds.
- Montgomery multiplier and add/subtract unit: the multiplier is 23% under the plan
  and the add/subtract unit 27% over; together they are 17% under the 23,000 planned.
- ladder sequencer: the microprograms are a constant table and the slot map a few
  adders, about half the plan.
- register ring node: one 16-bit link with a single transfer held on each side,
  447 registers.
- mailbox and response assembler: 38% and 27% under the plan. Each moves one 64-bit
  word a cycle through skid buffers, with the words themselves in the macros.

In the RTL, SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``spdm_ram_1r1w_128x64``, ``spdm_ram_sp_256x64``,
``spdm_ram_1r1w_64x64``, ``spdm_clock_gate``, ``spdm_sync`` and
``spdm_reset_sync``. Each RAM wrapper gates its macro's clock with its
access enable, so a macro that is not accessed draws no clock power. The
macro inside every wrapper is ``u_macro``. The project keeps its own
behavioural models of the three macros, because the kit's models have other
ports.

Point-multiply datapath
-----------------------

The multiplier is a word-serial Montgomery multiplier with 32-bit digits
and ``MUL_ELEMENTS`` processing elements (2 in this build, 1 to 3
supported). Its digit schedule, pipeline stages, quotient stages and
register replication are in the multiplier chapter. The sequencer runs
fixed microprograms whose listing, slot map and cycle counts are in the
microprogram chapter. All arithmetic is in the Montgomery domain with
R = 2^384, and every stored field element is fully reduced.

Every scalar multiplication takes the same number of cycles whatever the
scalar. The scalar is first made a fixed 385-bit value by adding n or 2n,
the ladder always runs 384 steps, and the conditional swap selects slot
addresses from the scalar bit instead of branching.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clocks run at 100 MHz. Setup uncertainty is 30 ps on ``clk`` and
120 ps on ``ring_clk``, and hold uncertainty is 10 ps on both.

Each domain has its own reset, ``rst_n`` and ``ring_rst_n``. Each is
asynchronous at its port and passes through a reset synchronizer in its
own domain, whose output is used as a synchronous reset everywhere. The
ring and the core meet only through the ring node's four-phase handshake.
A core reset also erases the private key and the control's field-memory
write register, which a ring reset leaves in place (interface document,
"Erasure").
What a reset of one domain alone does, and each reset's minimum length, are
in the ring chapter.

Clock gates with their test enable on ``scan_en`` stop the multiplier's
pipeline when no multiplication is in flight, each macro's clock when it is
not accessed, and so the mailbox buffers when no transfer is pending. From
release 3.0 on, synthesis also turns the response assembler's register
enables into clock gates (35 ICGx1 cells on 1,261 of its 1,312 register
bits), because those registers load seldom and their clock pins drew
1.6 mW of the sustained workload's power. Each such register keeps its
name and holds what it held in every cycle, the gates' test enables are
tied to ``scan_en`` in layout, and no wrapper stands around them, since
they exist only in the netlist (implementation chapter, "Clock gates and
repair cells of release 3.0"). Full
scan uses eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``ring_clk`` flops, so no chain mixes clocks. The scan ports stand in
the RTL with their outputs tied low, and the flops are swapped and stitched
after placement.

Floorplan
---------

The outline is an L whose bounding box is 1.6 times as wide as it is high.
Its upper-right quarter is left to the controller's config-space block,
which hosts the DOE capability. We build it as a rectangular die with that
quarter covered by placement and routing blockages on every layer.

The multiplier's elements take the north-west of the upper-left quarter,
against the west and north edges and away from the inner corner, with the
field-element macros on the west edge beside them and their pins facing
east. The sequencer and the add/subtract unit lie south of them, with the
key and DRBG pins on the west edge next to them. The transcript macros sit
on the west edge of the lower strip, next to the SHA pins. The mailbox and
its two buffers hold the inner corner of the L, where both notch edges and
their pins meet, with the assembler and the responder control just south
and west of it. The three certificate macros stand against the south-east
corner with their pins toward the assembler, and the ring node sits at the
south edge near the ring pins. A channel of at least 10 µm is kept free of
macros around the inner corner for the mailbox wiring. Macros sit flush
with the core edges, so no short row is left without a tap, with halos for
their pin escape and hold buffers.

.. list-table::
   :header-rows: 1

   * - port group
     - edge
   * - DOE request
     - notch, vertical edge
   * - DOE response
     - notch, horizontal edge
   * - DOE control
     - notch, at the inner corner
   * - SHA message and digest, key vault, DRBG
     - west
   * - register ring, clocks, resets, scan
     - south

Size of the outline
~~~~~~~~~~~~~~~~~~~

The L covers three quarters of its bounding box. With W = 1.6 H, the L's
area is 0.75 x 1.6 H^2 = 1.2 H^2. At a starting utilization u over the L,
cell area A_cells and macro area A_macros, the L must hold
(A_cells + A_macros) / u, so H = sqrt((A_cells + A_macros) / (1.2 u)).
The nine macros take 4,541 µm² (five fakeram_256x64 of 16.72 x 42.0 µm, two
fakeregfile_128x64 of 8.36 x 33.6 µm and two fakeregfile_64x64 of 8.36 x
28.0 µm). The plan's first estimate of 7,400 µm² of cells gives, at 54%,
22,100 µm² of L and a box of about 217 x 136 µm.

The synthesized netlist at RTL freeze has 6,040.2 µm² of cells, so the L
must hold (6,040.2 + 4,541.2) / 0.54 = 19,595 µm². The core sits 1.08 µm
inside the die, so a die of W by H has an L of
(W - 2.16)(H - 2.16) - (W/2 - 1.08)(H/2 - 1.08). The height is a whole
number of row pairs (0.540 µm) and each half of the width a whole number of
sites (0.054 µm), so that the notch's edges fall on the row and site grids.
The smallest such die with W = 1.6 H whose L holds 19,595 µm² is 240 row
pairs high and 2 x 1,921 sites wide, 207.468 x 129.600 µm, with an L of
19,623 µm² and a starting utilization of 53.9%. This outline is frozen with
the RTL, and ``flow/config.tcl`` gives it as those two counts.

RTL freeze
----------

The RTL was frozen at commit 6babba0, whose RTL passed the whole sign-off
in round 7 (``runs/007_signoff_rounds.rst``). From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Power grid
----------

Standard-cell rails are on M1 and M2, straps on M5 and M6, and the top
mesh on M8 and M9, which carry nothing else. Signals route on M1 to M7.
The block's supply pins are its M9 straps. The static drop is at most 3% on
each rail, with each SRAM taken at 1.5 mW.

Timing corners and margins
--------------------------

Timing is signed off at SS (0.63 V, 100 °C) and FF with extracted
parasitics and 5% on-chip variation, in both modes. The main threshold
flavour is LVT, and SLVT is at most 32% of the cells. The macros have only a
typical view. The kit's own cells are about 1.40 times slower at SS than at
typical and 0.75 times as fast at FF (the scan flop's clock-to-output, for
example, is 72.9, 52.0 and 38.9 ps at 20 ps and 2.88 fF), so the
constraints derate the macros' delays and checks by those ratios, with the
5% on-chip variation on top. A derate on the macros' cells replaces the
design-wide one on their instances, so the SDC multiplies the two:

.. list-table::
   :header-rows: 1

   * - corner
     - late
     - early
   * - SS
     - 1.40 x 1.05 = 1.47
     - 0.90 x 0.95 = 0.855
   * - TT
     - 1.10 x 1.05 = 1.155
     - 0.90 x 0.95 = 0.855
   * - FF
     - 1.10 x 1.05 = 1.155
     - 0.75 x 0.95 = 0.7125

At TT, and on the side of each corner that its ratio does not cover, the
macros take sign-off's 10% for a typical-only view. Every figure that rests
on the macros' views is an estimate.

Port budgets count from the mean clock arrival at the port registers:
350 ps on the DOE ports, whose neighbour abuts the notch, 550 ps on the
SHA, key-vault and DRBG links, which cross the die, and 1.8 ns on the ring.

Speed grade at 1.2 GHz
----------------------

Release 4.0 is a 1.2 GHz grade of the same block. It runs the RTL, pins and
outline of release 3.0 with the core clock at 0.833 ns, and only the limits
that follow from the core period change. Releases 4.1 and 4.2 keep that
clock, those limits and that outline, pins and pin order.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional mode
     - shift mode
   * - ``clk``
     - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns

The core domain works the same cycle for cycle, so every cycle count of the
microprogram chapter holds. Only a transfer across the ring's crossing takes
more core cycles, because ``ring_clk`` stays at 250 MHz. The throughput
goals stay in core cycles: an issue every 170 cycles at two elements, a
scalar multiplication within 1.5 M cycles and a KEY_EXCHANGE within 5 M
cycles. At 1.2 GHz the last is 4.17 ms. A whole KEY_EXCHANGE_RSP, from the
request's last DWORD to the response's last DWORD, takes 3,568,204 cycles,
2.97 ms, when the SHA-384 engine answers 12 cycles after each message. The outline (207.468 x 129.600 µm), the pins and their
order stay those of release 3.0, because the parent places the grade in the
same floorplan. The uncertainties, corners, on-chip variation, macro
derates, threshold mix, routing layers and the 3% drop limit are unchanged.

.. list-table::
   :header-rows: 1

   * - limit
     - 1.0 GHz
     - 1.2 GHz grade
   * - core period
     - 1.0 ns
     - 0.833 ns
   * - reset wires and clock crossings, without clock latency
     - 1.0 ns
     - 0.833 ns
   * - data slew, 12% of the core period
     - 120 ps
     - 100 ps
   * - clock-path slew, 6% of the core period
     - 60 ps
     - 50 ps
   * - SRAM power for the drop analysis, each
     - 1.5 mW
     - 1.8 mW
   * - DOE port budget, and what it leaves inside the block
     - 350 ps, 650 ps
     - 350 ps, 483 ps
   * - SHA, key-vault and DRBG budget, and what it leaves
     - 550 ps, 450 ps
     - 550 ps, 283 ps
   * - ring port budget, and what it leaves
     - 1.8 ns, 2.2 ns
     - 1.8 ns, 2.2 ns

The port budgets stay in absolute time, because the wires and logic outside
the block do not get faster with our clock. Every core port therefore loses
167 ps inside the block, which for the links across the die is more than a
third of the 450 ps they had. The SRAM power is the 1.0 GHz estimate times
1.2, since a macro's energy per access does not change with the clock.

The minimum reset lengths of the ring chapter stay in cycles. At 0.833 ns
the core reset's eight cycles at the node last 6.66 ns, less than two
``ring_clk`` periods, but they still hold one ``ring_clk`` edge at least
1.33 ns clear of either end, which is a clean sample for the ring side's
synchronizer. The ring reset's one ``ring_clk`` cycle now spans about five
``clk`` cycles.

.. include:: multiplier.rst

.. include:: microprograms.rst

.. include:: protocol.rst

.. include:: mailbox.rst

.. include:: control.rst

.. include:: ring.rst

.. include:: implementation.rst
