Release 1.1
===========

Release 1.1 is commit 904777b: release 1.0 with the erasure ECO (run 012).
From a clean clone of it, with an empty build folder, these steps ran in
order on one build:

1. ``make signoff``: both layouts from synthesis to GDS, the ECO included,
   sign-off of ``signoff/spdm_top.toml`` and ``signoff/spdm_top_eco.toml``,
   and the project's own checks on both layouts, 17 steps.
2. ``signoff run signoff/spdm_top_eco.toml --release --out
   build/signoff/release_eco -j 8``, in its own folder, so that step 1's
   report stays beside the hand-off set.
3. ``make handoff-eco``: the hand-off set of the ECO's layout in
   ``build/eco/views``.
4. ``make handoff`` and ``make compare-views``: release 1.0's set from the
   same build, and the comparison of the two.

::

    step 1  SIGNOFF PASS spdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
            SIGNOFF PASS spdm_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
            erasure run: 144 passed, 0 failed
            scan dump of build/eco/flow/final.v: 106 passed, 0 failed
            signoff: 17 passed, 0 failed
    step 2  PASS  record       25 of 25 items passed, 0 s
            SIGNOFF PASS spdm_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    step 3  abstract check: all passed
            gds notch check: all 43 layers clear of the notch
            handoff: build/eco/views/manifest.json, 76 files, 6 modes and corners of timing reports, SIGNOFF PASS, commit 904777b
    step 4  handoff: build/views/manifest.json, 76 files, 6 modes and corners of timing reports, SIGNOFF PASS, commit 904777b
            spdm_top.lef same, pins.rst same, spdm_top_shift.sdc same, spdm_top_func.sdc and the rest differ

Both configurations' record checks compared the run with
``runs/signoff.csv`` of run 012, and every figure matched. The final DEFs
were byte for byte those of run 012: release 1.0's with its released SHA-256
(246fc2fe...), the ECO's 3443c90f.... The release report lists no check as
not run, and ``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - setup slack, func: SS, TT, FF
     - +18.4, +141.3, +204.2 ps
   * - setup slack, shift: SS
     - +695.2 ps
   * - hold slack: SS, TT, FF
     - +29.5, +16.5, +8.5 ps
   * - worst data slew, clock-tree slew at SS
     - 108.8 ps (limit 120), 49.2 ps (limit 60, on sign-off's parasitics)
   * - placed cells, synthesized cells, cell area
     - 55,843, 41,661, 7,927.7 µm²
   * - ECO: cells added, removed, resized, moved, nets rerouted
     - 1,276 (at most 1,350), 213, 0, 0, 2,986
   * - static IR drop, worst rail
     - 2.74%
   * - power on the workload
     - 31.37 mW
   * - coverage of lines and branches
     - 97.9%, 95.9%
   * - mutants caught, over all and in control logic
     - 26 of 30, 18 of 20
   * - multiplier: most loads, stage spread
     - 21, 50.9 ps
   * - SLVT share
     - 0.1%

The hand-off set
----------------

``make handoff-eco`` wrote 76 files into ``build/eco/views`` (276 MB), the
same kinds as release 1.0's set. The manifest names commit 904777b with no
uncommitted change and no source changed since sign-off, and holds the
checksums of the files that the ECO's sign-off read, which equal those of
the build::

    build/eco/flow/final.def      3443c90fabcb7cab3585729315a5e8a95ea5b01a1d111b122dcdefe313119e0f
    build/eco/flow/final.gds      b16db8e2695182670b43b637e99d2619227ed2ed61f68e4d29dabbf3304eac9e
    build/eco/synth/spdm_top.v    a249b73c16eec3dca68c6e3b36360a32870d1973649f85256a15ab832e8cf882
    spdm_top.lef                  2b4b90be1d863604e729557137def83fb6f11b9502dc7b003c7f12422aef5f14
    spdm_top_slow.lib             b116afea44f7844dcd48a0b2f3682073298520c2d4549c5dc282db0ef0e14254
    spdm_top_typical.lib          698b6ea8e8d2e0b1e230a8e727c336be801f183ee6b5159e9db329da0de87048
    spdm_top_fast.lib             1ec7f1eaac3cf5ee6e319c73ae47b323a20d6b47518b36cd0f51f1b5a54f1075

The abstract is release 1.0's byte for byte. The abstract check, the pin
table against ``doc/pins.rst``, the Liberty read-back and the GDS notch check
passed. ``make compare-views`` gave the table of the integration notes
("What changes for the parent"): the same LEF, pin table and shift SDC, a
func SDC that names another reference register for the same budgets, and
Liberty views whose largest change at SS is the setup of ``key_valid``,
31.7 ps later. The same comparison of the run 012 build gave the same
output.

The commits after 904777b change documents and records: the picture, the
verification chapter's note on the new mutant survivor, the README, the
integration notes and this record. Two change a script. The register
trace now prints the end of its elaboration log when it fails, and its
table in the interface document names the twelve rows that hold WIPE's
fixed values instead of calling them zero. Its list of registers, which the
tests read, is the same.

Open in this release
--------------------

The control mutant 110 of release 1.1's draw, ``transfer_open`` of the ring
link stuck at 0 when a request is abandoned during a core reset, survives
the bench. The draw still meets its bar (18 of 20 against 14), but the rule
is a better test, and none was written in this release. The other open
items are those of the README's status list: the setup margin of 18.4 ps on
the key slice's clear, hold of 8.5 ps at FF, the key register's exposure to
scan, the DRC deck's 55 of 273 windows, and the SRAM figures, which are
estimates.

Weakness of this sign-off
-------------------------

The ECO configuration's ``[frozen]`` exceptions for the 213 removed cells
came from a file that the ECO's first stage wrote, and the frozen check then
judged that same stage. Any cell that the stage removed was excepted, so a
wrong removal could not have failed the check. The equivalence and ``rtl``
checks still compared the ECO's netlist with the patched RTL and passed, so
a removal that changed the function would have failed there, but the frozen
check itself added nothing on removals. A later ECO commits its expected
change (cells added and removed) as a file read before the stage runs,
fails when the computed change differs from it, and bounds ``cells_removed``
as a goal.
