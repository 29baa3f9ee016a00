Release 2.0
===========

Release 2.0 lays out release 1.1's RTL again, from synthesis to GDS, with
release 1.0's floorplan, clocks and constraints. Two things are new in the
flow: a pool of 1,174 spare cells placed and fixed before global placement
(run 014, implementation chapter, "Spare cells"), and the scan chains
stitched again by clock leaf right after the tree (run 015). The ECO stage
now keeps 10 ps of hold in hand, as the stages before routing do, where
release 1.1 kept 2 ps.

How it was run
--------------

Three runs built the same layout, and each gave the same final DEF
(SHA-256 d0c82782...) and the same figures.

1. ``make signoff`` on the working build of the sources of commit
   4574a99, with release 1.1's layout built beforehand by ``make
   release-1.1``. Every check passed but ``record``, whose recorded figures
   for ``spdm_top`` were still release 1.0's.
2. ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 4574a99.
   It wrote the record, and every check passed but ``frozen``, which
   stopped on a missing start: ``there is no file
   build/release_1_1/build/eco/flow/final.def``. The Makefile named release
   1.1's DEF as a prerequisite of ``signoff-run`` above the line that set
   its variable, so make saw an empty prerequisite and never built release
   1.1 in a clean build. Commit a30e585 sets the variables first and
   commits that record.
3. The release run, from a clean clone of a30e585 with an empty build
   folder: ``make signoff SIGNOFF_FLAGS=--record``, a check that the record
   it wrote equals the committed one (``git diff --exit-code
   runs/signoff.csv``), and ``make release``, which ran ``signoff run
   --release`` into ``build/signoff/release``, the full-length scan dump
   with the vault's key and the hand-off set.

Run 3 built release 1.1's final layout from commit 904777b in a worktree
under ``build/``, byte for byte the released DEF (SHA-256 3443c90f...).

Run 3 took 76 minutes in all::

    make signoff SIGNOFF_FLAGS=--record
      SIGNOFF PASS spdm_top: 30 passed; not applicable: antenna, rebuilt, levels, record
      PASS  frozen       3 of 3 items passed     pins, pin_order, outline: 0 changes against release 1.1
      PASS  faults       4 of 4 items passed     erasure_release_1_0, spare_moved, spare_loaded, spare_on_chain
      floorplan and scan check: all passed
      pass spread: the stages' worst setup slacks span 44.4 ps
      SCAN PASS 8 chains, 7762 shifts
      clock slew: PASS at SS, TT and FF in func and shift
      spares: pass, 1174 cells where flow/spare_plan.csv puts them, inputs tied, outputs free
      secret-list: doc/secret_registers.rst is the table of the RTL
      erasure run: 144 passed, 0 failed
      scan dump of build/flow/final.v: 106 passed, 0 failed
      signoff: 11 passed, 0 failed
    git diff --exit-code runs/signoff.csv        (no difference)
    make release
      signoff run --release: PASS  record 25 of 25 items passed
                             SIGNOFF PASS spdm_top: 31 passed; not applicable: antenna, rebuilt, levels
      final-scan-dump-vault: simulation took 344 s; 106 passed, 0 failed
      abstract check: all passed
      handoff: build/views/manifest.json, 76 files, 6 modes and corners of timing reports, SIGNOFF PASS, commit a30e585
      gds notch check: all 43 layers clear of the notch

The release report lists no check as not run, and ``signoff/pending`` is
empty. The manifest names commit a30e585 with no uncommitted change and
quotes the release run's verdict and reports. Its checksums of the files
that sign-off read equal those of the build::

    build/flow/final.def         d0c827821dadd2ac8052ba827b97b1fff366239e4e1191a7a546c3c83547a2cb
    build/flow/final.gds         7caf3f633e1800b704a2356a419df38a1676a5bea142b96b7cf788cacc3fa327
    build/synth/spdm_top.v       a249b73c16eec3dca68c6e3b36360a32870d1973649f85256a15ab832e8cf882
    spdm_top.lef                 2b4b90be1d863604e729557137def83fb6f11b9502dc7b003c7f12422aef5f14

The GDS checksum above is that of this one build. The GDS then carried the
time at which it was written, in the header of the library and of every
cell, so a rebuild from a30e585 gives the same DEF byte for byte but a GDS
with another checksum. From the change after this record on,
``scripts/merge_gds.py`` writes zero times into those headers, and two
builds of the same DEF give the same GDS (SHA-256 7c43e538... from release
2.0's DEF). That GDS equals the timestamped one byte for byte once the times
are set to zero, and KLayout's XOR of the two is empty on all 43 layers.

The abstract is release 1.1's byte for byte (the same SHA-256 as in run
013), and ``make compare-views`` found its size, 404 pins and 66
obstruction rectangles unchanged. The Liberty read-back reads input hold
7.4 to 16.1 ps better than flat timing (8.2 ps at most at FF), as release
1.1's views did. The integration notes give the rest of the comparison.

The frozen check compares the final DEF with release 1.1's: the pins, their
order along each edge and the outline are unchanged. Its figures count the
rest as changed, as they must for a new layout (48,375 cells moved, 30,758
resized, 6,508 added and 7,462 removed against release 1.1's names).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 013)
     - release 2.0
   * - setup slack, func: SS, TT, FF
     - +18.4, +141.3, +204.2 ps
     - +43.5, +167.6, +219.6 ps
   * - setup slack, shift: SS
     - +695.2 ps
     - +768.9 ps
   * - hold slack: SS, TT, FF
     - +29.5, +16.5, +8.5 ps
     - +35.7, +19.3, +11.6 ps
   * - worst data slew, clock-tree slew at SS
     - 108.8 ps, 49.2 ps
     - 103.8 ps, 47.7 ps (limits 120 and 60)
   * - placed cells, of them spares
     - 55,843, none
     - 54,889, 1,174 (2.1%)
   * - hold buffers in the final netlist
     - 3,023
     - 1,658
   * - synthesized cells, cell area
     - 41,661, 7,927.7 µm²
     - 41,661, 7,846.5 µm²
   * - routed wire
     - 362,063 µm
     - 348,181 µm
   * - static IR drop, worst rail
     - 2.74%
     - 2.71% (VSS, at the transmit buffer)
   * - power on the workload
     - 31.37 mW
     - 31.26 mW
   * - mutants caught, over all and in control logic
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - coverage of lines and branches
     - 97.9%, 95.9%
     - 97.9%, 95.9%

The synthesized netlist is release 1.1's ECO input byte for byte, since
``rtl/`` is release 1.1's RTL and synthesis is unchanged. The cycle counts
of the bench are release 1.1's (KEY_EXCHANGE 3,567,009 cycles).

The worst setup path at SS
--------------------------

Release 1.1's worst path at SS ran from ``key_valid`` through the gate that
the ECO added for the key slice's clear, with 18.4 ps of slack. In release
2.0 synthesis built that clear with the rest of the slice's logic, and the
same class of path (the key, DRBG and SHA link inputs) has 67.6 ps at SS,
from ``key_valid`` to ``u_ctrl.u_keyin.u_skid.spare_data[24]``. The worst
path at SS is now inside the add/subtract unit, 43.5 ps, from
``u_pmul.u_addsub.state[2]`` to ``u_pmul.u_addsub.nonzero``, a path of
25 cells that ends at the unit's nonzero flag. At TT and FF the ``key_valid`` path is
still the worst (+167.6 and +219.6 ps).

Hold at FF
----------

In release 1.1 the worst hold paths at FF were scan links whose two flops
sit on different clock leaves, with the capture clock 11 to 17 ps late. In
release 2.0 the chains are stitched by leaf: 8,418 links lie within one
leaf and 401 cross leaves, each to a leaf whose clock arrived no later on
the estimated wires (run 015). The worst hold path of each kind at FF, on
sign-off's parasitics (``scripts/report_path_classes.tcl``)::

    scan links within a leaf   11.6  u_pmul.u_mul.g_element[1].u_pe.st6_carry[136] -> st6_carry[104]/SI
    scan links across leaves   13.6  u_pmul.u_mul.g_b_word[3].b_word[54] -> b_word[56]/SI
    register to register       15.2  g_element[0].u_pe.st2_one_later[14] -> st3_one_later[14]/D
    scan inputs                17.9  scan_in[7] -> u_ring.u_link.ring_out_data[14]/SI
    scan outputs               54.4  u_asm.summary[244] -> scan_out[6]

With skew no longer behind the worst links, the hold figure is set by the
repair margin. Run 015, with release 1.1's 2 ps in the ECO, gave +8.8 ps at
FF. Keeping 10 ps in the ECO as well added 355 hold buffers on the routed
database and gave +11.6 ps, with setup unchanged. The layout has 1,365 fewer
hold buffers than release 1.1's.

Layout picture
--------------

``doc/layout.png`` (``make layout-picture``) shows this layout with the
1,174 spare cells drawn in magenta on top of the units.

Commits after the release
-------------------------

The commits after a30e585 change records and documents, and one script:
the spare-cell plan and the spares stage now read one map of the rows'
taken spans (``flow/row_spans.tcl``) instead of building it twice. The
plan and the final DEF rebuilt from it are the same byte for byte (SHA-256
d0c82782...), and the spare-cell, scan, floorplan and plan checks pass on
it.

Checks seen failing
-------------------

The scan test and the floorplan check count spare flip-flops apart and
fail when one is on a chain. Both branches were seen failing on run 016's
layout with the spare ``spare_background_00_flop`` put into chain 0 by
hand: in the netlist by ``tests/faults/spare_on_chain.py``, which sign-off
now plants as a fault in every run, and in a copy of the DEF for the
floorplan check::

    8857 flops in the netlist, 8828 on the chains, 30 of them spares
    FAIL  1 spare flops on a chain, such as spare_background_00_flop
    FAIL scan: the spare flop spare_background_00_flop is on chain 0
    FAIL scan: chain 0 does not run from scan_in[0] to scan_out[0]

Not checked
-----------

The DRC deck ran on 55 of the die's 273 windows. The SRAM figures rest on
typical-only views and are estimates. The spare cells were not used in any
trial ECO, so the reach and the worked examples of the implementation
chapter are the plan's, not a routed change's.
