Release 1.0
===========

Release 1.0 is commit f35e0c1. From a clean clone of it, with an empty build
folder, three steps ran in order on one build:

1. ``make signoff``: the layout from synthesis to GDS, the whole sign-off and
   the project's seven own checks, in 1,270 s.
2. ``signoff run signoff/spdm_top.toml -j 8 --release``, in 998 s, which
   wrote its report over that of step 1.
3. ``make views`` and ``make handoff`` on the same build.

::

    step 1  SIGNOFF PASS spdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
            clock slew: PASS at SS, TT and FF in func and shift
            signoff: 7 passed, 0 failed
    step 2  PASS  record       25 of 25 items passed, 0 s
            SIGNOFF PASS spdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    step 3  abstract check: all passed
            gds notch check: all 43 layers clear of the notch
            handoff: build/views/manifest.json, 76 files, 6 modes and corners of timing reports, SIGNOFF PASS, commit f35e0c1

Both sign-off runs checked the record against ``runs/signoff.csv`` of run 009,
and every figure equalled run 009's: the final DEF and the synthesized
netlist were byte for byte those of run 009, and the GDS differed only in its
time stamp. The figures are in run 009's record ("Figures against round 8"):
setup +44.4 ps at SS, hold +8.5 ps at FF, IR drop 2.74%, 54,780 placed
cells, 26 of 30 and 19 of 20 mutants caught, coverage 97.9% and 95.9%.
``signoff/pending`` was empty, and the release report lists no check as not
run.

The hand-off set
----------------

``make handoff`` wrote 76 files into ``build/views`` (271 MB): the GDS, the
abstract, the netlist, Liberty and SPEF for SS, TT and FF, the SDC of both
modes, the sign-off command's timing reports of both modes at every corner,
the Liberty read-back, the pin table and ``manifest.json``. The manifest
names the commit with no uncommitted change, the release verdict and its
checks, and the SHA-256 of every file. It also holds the checksums of the
final DEF, the GDS, the synthesized netlist and both SDC files as the
sign-off report recorded them, which equal those of the build:

::

    build/flow/final.def        246fc2fe268d23ba1f36c0ee042a078efcb22f5365b9a18893bdbe02aa9de949
    build/flow/final.gds        65c28a3d352e707562b4c9d52f733155cd8a49b58bfa75e8882c22da98bc9e55
    build/synth/spdm_top.v      94ab1ac12f330494f7fc83a74930c46376e0ec2fcb0fa2245fca0630991609c5
    spdm_top.lef                2b4b90be1d863604e729557137def83fb6f11b9502dc7b003c7f12422aef5f14
    spdm_top_slow.lib           b80cc4bcbaae16f9d1d502cf60067d1c9c9874d52a8662928f5fb01574c2ec57
    spdm_top_typical.lib        a3f1861335b033b052d4e284fe701fa2c12969ecc951b8e8e093bd522702718d
    spdm_top_fast.lib           ca34e3a635b56bac7e6d679df51112efd1f94a5188cd629481f8df6f77c78f87

The read-back of the Liberty views equalled run 009's line for line, so the
table and its causes in the integration notes hold for the release. The
commits after f35e0c1 change records and documents, and three of them merge
repeated script text: the kit's LEF and Liberty lists now come from one
place in the flow settings, the three slew repairs call one procedure, and
three test scripts source one pass and fail tally.
Rebuilt with those two from an empty build folder, the placed and final DEF,
the SPEF, the final netlist and every hand-off view were byte for byte those
of the release, and the own checks, the path report and the read-back
printed the same.

Open at the release
-------------------

Nothing is open in ``signoff/pending``. What is thin or left, as the README's
status lists it: hold at FF +8.5 ps on scan links across clock leaves; the
IR drop at 2.74% of 3%; SRAM timing and power from typical views, so
estimates; the DRC deck on 55 of 273 windows; four mutants of the over-all
draw and one of the control draw surviving the bench, three settled by
proofs and two by assertions; the Liberty views reading input hold up to
17 ps better than flat timing; the abort latency of up to about 1.24 ms;
datapath registers that keep their last words after erasure.
