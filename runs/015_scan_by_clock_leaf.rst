Scan chains stitched by clock leaf
==================================

Release 1.1's worst hold at FF, +8.5 ps, sat on direct scan links whose two
flops hang on different leaves of the clock tree, with the capture clock 11
to 17 ps late (run 009, "The hold figure"). The chains were stitched by
location after global placement, when no tree existed yet, so nothing kept a
link inside one leaf.

The clock tree stage now stitches every chain again right after
``clock_tree_synthesis``, before any repair (``flow/scan_restitch.tcl``,
sourced by ``flow/cts.tcl``). The flops of each clock are grouped by the net
on their CLK pins, and the leaves are taken from the latest arrival at FF to
the earliest, so that a link that leaves a leaf goes to one whose clock
arrives no later. A leaf's arrival is the mean of the early and late arrival
at one of its flops, from the timer on the estimated wires. Inside a leaf
the flops follow each other by location, each the nearest to the last. Each
leaf joins the chain whose end lies nearest, until that chain has its
length, and the rest of the leaf goes on another chain. The ports, the clock
of each chain and the lengths stay as the first stitch left them (1,218 or
1,219 flops on chains 0 to 6, 297 on chain 7). A synchronizer's second
stage still follows its first, and the pair goes with the second stage's
leaf. Flops named ``spare_*`` are left out of the new order. The first
stitch stays, because detailed placement checks every pin and puts the
port buffers on the chains' ends.

How it was run
--------------

Both layouts were built from commit d5aaeac in one work tree, with the
flow's thread setting (``flow/config.tcl``) and synthesis (``tools/synth.tcl``)
at 4 threads instead of 8, so the figures here differ from run 013's. The
layout before the change is ``make layout`` of d5aaeac as it stands. The
layout after it is ``make layout`` with the change, which redid the stages
from the clock tree on, so both share the synthesized netlist and
``6_place.odb``. Five more builds with the change, three of them from the
floorplan on and the last with the script in its final form, gave the same
final DEF and netlist::

    build/synth/spdm_top.v         a249b73c16eec3dca68c6e3b36360a32870d1973649f85256a15ab832e8cf882
    final.def, before the change   3390270b37c2dd67177d9967b734592b07184b7b464b222f0996973a4e306f45
    final.def, after the change    6669d41ca750636868cba4310879232dfdfa68b2f5396da8c1354df1fbc8dcb1

The synthesized netlist is the one that release 1.1's ECO read (run 013).

Sign-off timed each final DEF::

    signoff run signoff/spdm_top.toml -j 4 --only slack --out build/signoff/scanleaf-slack

For the layout before the change the configuration was a copy of
``signoff/spdm_top.toml`` whose ``def`` and ``gds`` named that layout
(``--out build/signoff/scanleaf-base-slack``). Both runs passed ``slack``
(36 of 36 items). The layout after the change then ran every check that
reads the netlist or the layout (``--out build/signoff/scanleaf-layout``)::

    signoff run signoff/spdm_top.toml -j 4 --out build/signoff/scanleaf-layout --only gatesim,size,equiv,rtl,\
      structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,\
      clocks,electrical,sdc,constrained,exceptions,goals
    SIGNOFF FAIL spdm_top (not signed off): 22 passed; failed: goals; not applicable: antenna; not run: lock,
      design, bench, coverage, mutants, frozen, rebuilt, levels, faults, record

The ``goals`` check stopped with an error on the three goals that take the
bench's cycle counts, because ``bench`` was not in the run. Its other two
items passed. ``gatesim`` passed on the final netlist (24 of 24), ``equiv``
and ``rtl`` passed with ``scan_en`` at 0 and the scan outputs left out, and
``drc`` passed on its 55 windows.

The worst path of each kind comes from ``scripts/report_path_classes.tcl``,
which now also sorts the hold paths into register to register (into D
pins), scan links within a leaf, scan links across leaves, scan inputs and
scan outputs. A link is traced from an SI pin back through any hold
buffers to the flop whose QN drives it::

    CORNER=FF MODE=func SIGNOFF_RUN=build/signoff/scanleaf-slack \
      openroad -no_init -no_splash -exit scripts/report_path_classes.tcl

Its worst setup and hold equal sign-off's ``setup.rpt`` and ``hold.rpt``
within 0.05 ps for both layouts. The shift mode gave the same hold paths
at FF.

Results
-------

The clock tree stage reports the links before and after the new stitch
(``build/flow/cts.log``)::

    scan restitch by location: 8819 links, 4560 across leaves, 2271 of them into a later leaf, 28080 um between flops
    scan restitch by leaf: 8819 links, 401 across leaves, 3 of them into a later leaf, 19691 um between flops

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off hold slack at SS, TT and FF (func and shift alike)
     - +26.3, +16.2, +9.2 ps
     - +30.9, +16.6, +8.8 ps
   * - sign-off setup slack, func at SS
     - +64.3 ps
     - +66.0 ps
   * - flow's hold slack at FF on its own extraction (``final_fast_hold.rpt``)
     - +9.7 ps
     - +8.9 ps
   * - scan links across leaves, of 8,819
     - 4,560
     - 401
   * - of those, capture clock later than launch on sign-off's parasitics at FF
     - 2,295 (1,021 by more than 1 ps, 11 by more than 10 ps, at most 14.5 ps)
     - 185 (41 by more than 1 ps, at most 2.9 ps, 5.8 ps on a synchronizer)
   * - hold buffers added after the tree, on the global routes and in the ECO
     - 2,170, 801, 8
     - 982, 351, 5
   * - hold buffers in the final netlist, of them on scan links between flops
     - 2,979, 1,791
     - 1,338, 87
   * - scan link length, flop centre to flop centre
     - 28,080 µm
     - 19,691 µm
   * - routed wire length
     - 348,550 µm
     - 339,140 µm
   * - cells in the final netlist, design area
     - 54,726, 12,450 µm²
     - 53,105, 12,325 µm²

Worst hold path of each kind at FF, func, on sign-off's parasitics (ps):

.. list-table::
   :header-rows: 1

   * - kind
     - before
     - after
   * - scan link within a leaf
     - +10.2 ``u_ring.u_agent.held_rdata[37]`` to ``held_rdata[40]``
     - +8.8 ``u_ring.u_agent.held_rdata[34]`` to ``u_mbox.u_tx.write_ptr[3]``
   * - scan link across leaves
     - +9.2 ``u_ctrl.u_rng_skid.spare_data[57]`` to ``spare_data[20]``
     - +9.6 ``u_asm.summary[231]`` to ``u_transcript.chain_hash[2]``
   * - register to register
     - +13.8 ``..g_element[0].u_pe.st2_two_later[8]`` to ``st3_two_copy[1][8]``
     - +12.9 ``u_pmul.u_mul.st3_position[1]`` to ``..g_element[1].u_pe.st4_position_copy[1]``
   * - input port
     - +11.1 ``ring_in_data[8]``
     - +10.4 ``ring_in_data[8]``
   * - scan input
     - +16.2 ``scan_in[0]``
     - +13.1 ``scan_in[7]``
   * - output port
     - +40.3 ``ring_out_data[15]``
     - +41.1 ``ring_out_data[14]``
   * - SRAM
     - +14.2 ``u_ring.u_agent.reg_wdata[29]`` to ``u_cert.u_ram1`` ``wd_in[29]``
     - +14.3 ``u_transcript.tail[38]`` to ``u_transcript.u_ram0`` ``wd_in[38]``

Scan links across leaves now number 401, against 4,560. The hold buffers
on scan links fell from 1,791 to 87, and the repair added 1,641 fewer hold
buffers in all. The scan links are 30% shorter, since the leaves are
compact clusters of at most 24 sinks.

The hold figure itself moved from +9.2 to +8.8 ps, and its path is now a
link inside one leaf::

      0.0992 ^ clkbuf_leaf_193_clk/Y (BUFx6f_ASAP7_75t_L)
      0.1011 ^ u_ring.u_agent.held_rdata[34]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_L)
      0.1288 v u_ring.u_agent.held_rdata[34]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
      0.1289 v u_mbox.u_tx.write_ptr[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
      0.1151 ^ clkbuf_leaf_193_clk/Y (BUFx6f_ASAP7_75t_L)
      0.1184 ^ u_mbox.u_tx.write_ptr[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0158    clock reconvergence pessimism
      0.0088    slack (MET)

Both clock paths run through the same leaf buffer, so the common-path
credit takes back all but 1.5 ps, which is the leaf wire. What is left is
the 10 ps hold uncertainty and the SI hold time (7.5 ps) against a launch
flop that setup repair sized to x4, whose clock to QN is 27.7 ps. The
repairs before detailed routing kept such links at 10 ps on estimated
wires, routing took this one to 8.8 ps, and the ECO, which keeps 2 ps, left
it. The figure is set by those margins now, not by skew. The repair
margins were not changed here.

Before the change the worst path crossed from ``clkbuf_leaf_17_clk`` to
``clkbuf_leaf_18_clk``, with the capture clock 16.1 ps after the launch clock
and 4.6 ps of it left after the common-path credit.

The leaves are ordered by their arrivals on estimated clock wires. On the
routed layout the arrivals move by about a picosecond, while neighbouring
leaves of a chain differ by less, so 185 of the 401 crossing links ended with
a capture clock slightly later, by 2.9 ps at most outside the synchronizers.
Their worst hold slack is +9.6 ps. The arrivals were compared with
``report_arrival`` on sign-off's FF parasitics in a scratch session, which
is not part of the project.

Three links were known at the clock tree to go to a later leaf. Each
touches a synchronizer whose two stages hang on different leaves:

.. list-table::
   :header-rows: 1

   * - link
     - later, at the tree
     - hold slack at FF
   * - ``u_core_rst_sync.stage1`` to ``stage2``
     - 3.3 ps
     - +38.0 ps
   * - ``u_ring.u_core_alive_sync.stage1`` to ``stage2``
     - 0.7 ps
     - +13.4 ps
   * - ``u_ring.u_link.ring_out_data[5]`` to ``u_ring_rst_sync.stage1``
     - 2.4 ps
     - +46.5 ps

The first two are the link between the stages, which the functional path
from the first stage's QN to the second stage's D shares (+38.1 and +22.1
ps).

Scan tests
----------

``make final-scan`` passed on the new netlist: 8 chains, 7,762 shifts, with
both clock orders. The scan dump ran on the final netlist of each layout
with the RTL's file list and bench::

    bash scripts/own_check.sh scan_dump bash tests/scan_dump/run.sh build/flow/final.v rtl/files.f tb

Both gave 106 passed, 0 failed. The dump does not assume an order:
``tests/scan_dump/check_dump.py`` takes each chain from ``trace()`` of
``tests/scan/chains.py``, which walks the netlist from ``scan_out`` back to
``scan_in`` through SI, buffers and inverters, and the bench only shifts.
It was seen to fail when the dump of the new layout was read with the chains
of the old netlist: 74 failed, 30 passed. ``make final-floorplan`` passed its
scan targets on the new layout, and ``make final-multiplier`` passed with a
stage spread of 55.1 ps.

Not checked
-----------

Neither layout had a whole sign-off. The layout before the change was
timed by ``slack`` alone, and the function checks (``bench``, ``coverage``,
``mutants``), which the change does not touch, did not run. Neither layout
was built at 8 threads. The path classes were read at FF alone. The
``eco-*`` targets and the erasure ECO's layout were not run. The 185 crossing links with a slightly later
capture clock are left as they are. An order that held after routing would
need a margin between neighbouring leaves larger than the drift, which
about 57 leaves a chain do not leave room for.
