Spare cells
===========

Release 2.0 lays out release 1.1's RTL again with a pool of spare cells
(implementation chapter, "Spare cells"). This run built the flow twice on
one clone of commit d5aaeac, once as it was and once with the spares stage,
with the layout tool at 4 threads.

Without spares
--------------

``make layout`` on the unchanged flow gave the placement from which the
plan's regions were measured (``python3 scripts/unit_regions.py
build/flow/6_place.def``)::

    key           384 cells, centroid (79.5, 35.1), region {62.6 17.6 94.5 46.4}
    drbg          582 cells, centroid (23.4, 50.7), region {6.8 43.7 50.5 56.4}
    ring         1285 cells, centroid (133.1, 52.7), region {112.2 46.7 143.9 60.8}
    assembler    6409 cells, centroid (106.5, 20.1), region {77.2 7.0 132.6 32.1}
    control      2075 cells, centroid (97.4, 38.6), region {70.6 27.0 127.2 48.3}

Its final DEF has 54,726 placed cells, fill, taps and macros apart.

With spares
-----------

``make spare-plan`` wrote the plan from the floorplan, which was copied to
``flow/spare_plan.csv``, and ``make layout`` ran every stage
with it. The spares stage took 1 s::

    spare plan: key 20 sets
    spare plan: drbg 18 sets
    spare plan: ring 18 sets
    spare plan: assembler 18 sets
    spare plan: control 6 sets
    spare plan: background 24 sets
    spare plan: 1174 cells
    spares: 1174 cells in 104 sets, fixed
    placed cells: 55923, of which 1174 spares (2.10%), fill, taps and macros apart

With the spares in place the units' regions moved by at most 6.3 µm (the
ring's east edge). The first ``make final-scan`` failed, because the scan
test counts every flip-flop that no chain reaches as a fault::

    8857 flops in the netlist, 8827 on the chains
    FAIL  30 flops on no chain, such as spare_background_00_flop spare_background_01_flop ...

The floorplan and scan check failed the same way (``FAIL scan: 30 scan
flops are on no chain``). Both now count spare flip-flops apart and fail if
one is on a chain, and the scan dump does not ask for them. After that::

    8857 flops in the netlist, 8827 on the chains, 30 of them spares
    SCAN PASS 8 chains, 7762 shifts
    info scan: 30 spare flops, not counted
    floorplan and scan check: all passed

``make check-floorplan check-multiplier check-slvt equivalence
check-abstract``, the early sign-off of ``6_place.def`` and ``make
final-floorplan final-multiplier final-slvt final-xprop final-scan`` passed
on the layout with spares. The new branches that fail on a spare flip-flop
on a chain were not seen to fail, since no layout put one there.

``make final-spares`` passed, and failed on a copy of the final DEF with
one spare moved by a site, with one spare's output loaded and with one
input taken off its tie (the outputs are in the implementation chapter).

.. list-table::
   :header-rows: 1

   * - figure, flow's own reports
     - without spares
     - with spares
   * - setup at SS: placement, tree, global route, final
     - +52.1, +53.3, +53.6, +54.3 ps
     - +56.6, +51.5, +60.3, +60.0 ps
   * - setup at FF: tree, final
     - +226.1, +238.2 ps
     - +234.2, +241.1 ps
   * - hold at SS: placement, tree, final
     - +16.3, +18.4, +26.8 ps
     - +10.6, +22.9, +25.4 ps
   * - hold at FF: tree, final
     - +9.9, +9.6 ps
     - +10.0, +8.8 ps
   * - failing endpoints, limit and router violations
     - 0, 0, 0
     - 0, 0, 0
   * - design area, utilization
     - 12,450 µm², 48%
     - 12,569 µm², 48%

Sign-off
--------

``signoff run signoff/spdm_top.toml -j 4 --only
equiv,rtl,structure,crossings,gatesim,placement,routing,slack,electrical,clocks,faults
--out build/signoff/spares-probe`` on the layout with spares::

    PASS  equiv        6 of 6 items passed, 327 s
    PASS  rtl          6 of 6 items passed, 417 s
    PASS  gatesim      24 of 24 items passed, 792 s
    PASS  faults       2 of 2 items passed, 10 s
    figures: ... setup_slack_ns=0.066517 hold_slack_ns=0.008478
    SIGNOFF PARTIAL spdm_top (not signed off): 11 passed; not run: lock, design, ...

The other seven checks passed as well. equiv and rtl proved 8,827
registers' clocks of the 8,857 flip-flops, the spares being unclocked and
unread, and the faults check saw ``make final-spares`` exit with 2 on each
planted fault. Not run here: the whole sign-off (drc, lvs, power, ir and
record among its checks), ``make final-clock-slew``, which reads a whole
sign-off's parasitics, the views and the hand-off, and the ECO
configuration.
