# Himachal-SPDM

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3 memory
controller. It answers device attestation and session setup (SPDM 1.1) over the DOE
mailbox, keeps the transcript that its signatures cover, and signs and exchanges keys
with a P-384 point-multiply datapath built around a word-serial Montgomery multiplier.
It is hardened as one flat block, `spdm_top`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Layout of spdm_top](doc/layout.png)

The picture shows the final layout of release 2.1 (run 017): the L outline with the
config-space notch (hatched), the nine macros (dark), the cells coloured by unit as the legend
names them, and in magenta the 104 spare cells that release 2.1's metal change uses.

## Releases

| release | commit | what it is | rebuilt and signed off by |
|---|---|---|---|
| 2.1 | dcd2eb1 | release 2.0 with the key register erased at a core reset and at DEBUG_ENTER, made in metal on its spare cells | `make signoff` (which signs off release 2.0 and release 2.1), then `make release` |
| 2.0 | a30e585 | a new layout of release 1.1's RTL, with a spare-cell pool and scan chains within clock leaves | in a clone at a30e585, `make signoff`, then `make release`; from the head, `make layout` rebuilds its layout and `make signoff` signs it off again |
| 1.1 | 904777b | the erasure ECO on release 1.0's routed layout | in a clean clone at 904777b, `make layout eco-layout` (release 1.0's layout, then the ECO), then `make signoff`, which signs off both; from the head, `make release-1.1` builds release 1.1's layout only |
| 1.0 | f35e0c1 | the first layout of the RTL | `make signoff` in a clone at f35e0c1 |

## Release 2.1

Release 2.1 closes the design review's finding E2 and the key register's part of E3. The key
register reads zero after every core reset of the specification's minimum length and after
DEBUG_ENTER, the key slice holds no beat then, and the key link is shut for the whole debug
state; a ring reset alone leaves the key, and a test key loaded over the ring in the debug
state still signs (interface document, "Erasure"; control chapter, "Key and nonce intake").
The change is made in metal alone on release 2.0's routed database. `rtl/`, `tb/` and the flow
stay release 2.0's; `eco/rtl.patch`, `eco/tb.patch` and `eco/design.patch` change copies in
`build/eco`, and `make eco-synth` synthesizes the patched RTL, which sign-off's `equiv` and
`rtl` checks prove the changed netlist against.

The change itself is `eco/metal_change.csv`: 722 connections on 104 spare cells (75 AND2, 17
OR2, 12 BUFx4) and 422 existing pins moved, found by function in release 2.0's final netlist by
`scripts/metal_eco_plan.py`. `make metal-change` finds it again and fails if it differs. Two
stages apply exactly that list on release 2.0's `11_final.odb` and route only the 223 nets it
changes, holding every other wire near the change as it is, and `make eco-final-connections`
fails on any connection of the final DEF that differs from the list (implementation chapter,
"Metal change of release 2.1"). Sign-off's frozen check holds base layers, pins, pin order,
outline, clock tree and the M8 and M9 grid against release 2.0's final DEF with 0 changes, and
the goals bound cells added, removed, moved and resized at 0 and nets rerouted at 223.

From a clean clone, `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS for release 2.0's
configuration and passed the project's own checks on both layouts. Release 2.1's configuration
first failed its planted scan-dump fault, whose copy of the build lacked the patched RTL's
trace; with that fixed (dcd2eb1), it gave SIGNOFF PASS in the same build, and `make release`
ran `signoff run --release` (SIGNOFF PASS), the full-length scan dumps after a core reset and
after DEBUG_ENTER (116 of 116 each) and the hand-off set with its abstract and GDS notch checks
(`runs/017_release_2_1.rst`). Setup at SS is +34.8 ps, now on `key_valid` through the link's
new gate (release 2.0: +43.5 ps), and hold at FF is +11.6 ps as in release 2.0. The abstract
LEF is release 2.0's byte for byte; in the timing views the key link's arcs move by up to 40
ps and every other port's by 5.3 ps at most.

## Release 2.0

Release 2.0 lays out release 1.1's RTL again, unchanged in function. `rtl/` holds that RTL,
which differs from release 1.0's only by the erasure change, and `tb/`, `tests/` and
`design.json` hold release 1.1's bench, unit-test constants and list of bench runs, with a
longer `resets` run (verification document, "Surviving mutants"). The new layout adds a pool
of 1,174 spare cells (2.1% of the 54,889 placed cells, in 104 sets with 30 spare flip-flops),
placed and fixed before global placement where a committed plan puts them, with their inputs
tied and their outputs unconnected, so that later changes can be made in metal alone. The
pool is sized for the next change, the key register's erasure at a core reset and at
DEBUG_ENTER (implementation chapter, "Spare cells"), and `make final-spares` checks it on the
final layout. Release 1.1's ECO stages and patches stay at its commit and are not at the
head: the next change is to be made in metal on the spare cells, with stages that rewire
spares and add no cell. The scan chains are stitched again after the clock tree,
so that a link from a flop's QN to the next flop's SI stays within one clock leaf wherever a
chain can, and a link that leaves a leaf goes to one whose clock arrives no later. Release
1.1's worst hold paths at FF were scan links between leaves; in release 2.0, 8,418 links lie
within a leaf and 401 cross, hold at FF is +11.6 ps and the layout has 1,658 hold buffers
against 3,023 (run 016).

The parent keeps release 1.1's floorplan. The pins, their order and the outline are release
1.1's, and sign-off's frozen check holds them against release 1.1's final DEF. `make
release-1.1` rebuilds that DEF from 904777b in a worktree at `build/release_1_1`, and the
rebuild was seen to equal the released DEF byte for byte, whose SHA-256 begins 3443c90f (run
record "Release 1.1"). `make compare-views` compares release 1.1's hand-off
views with release 2.0's, the abstract among them. Every sign-off run also plants release 1.0's
RTL in a copy of the project as a fault (`tests/faults/`) and requires `make erasure` to fail
there.

From a clean clone of the release commit, a30e585, `make signoff` gave SIGNOFF PASS with all of the
project's own checks passing, and `make release` ran `signoff run --release` (SIGNOFF PASS),
the full-length scan dump with the vault's key and the hand-off set with its abstract and GDS
notch checks (`runs/016_release_2_0.rst`). Setup at SS is +43.5 ps, on a path inside the
add/subtract unit; release 1.1's worst path, from `key_valid` through the ECO's gate on the
key slice, now has +67.6 ps. The abstract LEF is release 1.1's byte for byte.

## Release 1.1

Release 1.1 is commit 904777b: release 1.0 with the erasure ECO. Once a request has ended, no register keeps
a word of the private key's copies, a nonce, its inverse, the ephemeral key or the shared
secret, apart from the key register itself (interface document, "Erasure"). Release 1.0's RTL,
bench and scripts stay as they were, and `make` still rebuilds its database; the change is
`eco/rtl.patch` and `eco/tb.patch` on copies, synthesized and applied by function to release
1.0's routed database in the ECO stages (`make eco-layout`, once release 1.0's layout is built), with its own sign-off
configuration, `signoff/spdm_top_eco.toml`. From a clean clone of the release commit,
`make signoff` gave SIGNOFF PASS for both configurations with all of the project's own checks
passing on both layouts, among them the bench's erasure run and a scan dump of the final
netlist after a KEY_EXCHANGE and a signed MEASUREMENTS; `signoff run
signoff/spdm_top_eco.toml --release` gave SIGNOFF PASS; and `make handoff-eco` wrote the
hand-off set of the ECO's layout (`runs/013_release_1_1.rst`). The ECO kept every pin, the
outline, the clock tree and the placement of every released cell.
One weakness of that sign-off: the frozen check's exceptions for the 213 removed cells were
written by the ECO stage that the check judged, so a wrong removal could not have failed it. Only
the equivalence and `rtl` checks stood behind the removals (`runs/013_release_1_1.rst`).
The ECO's patches, stages, scripts and configuration named here are at commit 904777b, not at
the head, where `rtl/` holds the patched RTL.

To rebuild release 1.1, clone the repository, check out 904777b and, with no `build/` folder
yet, run

    make layout eco-layout

This builds release 1.0's routed database and then the ECO on it. Both targets must be named,
in that order, and the try below ran make without `-j`. `make eco-layout` alone stops at once,
because the first ECO stage reads release 1.0's final database (`build/flow/11_final.odb`) and
that Makefile has no rule for it. Tried from a clean clone of 904777b, the command gave release
1.0's final DEF (SHA-256 246fc2fe...) and release 1.1's (3443c90f...), both the released files
byte for byte. `make signoff` in the same clone then signs off both layouts. It was tried there
with every check but `lock`, which runs only in the project's own working copy, and was stopped
before the end. Release 1.0's configuration passed all 28 checks that applied, its figures
matching the record, and its six own checks passed. The ECO's configuration had passed the 24
checks it had finished, and its `gatesim`, `drc`, `mutants`, `goals`, `faults` and `record`
checks and its own checks were not run to the end. Run 013's `make signoff`, from a clean
clone, gave SIGNOFF PASS for both.

## Release 1.0

Release 1.0 is commit f35e0c1. From a clean clone of it, `make signoff` gave SIGNOFF PASS
with all seven of the project's own checks passing, `signoff run signoff/spdm_top.toml
--release` gave SIGNOFF PASS with every check of the release bars passed or not applicable
and nothing open, and `make views` and `make handoff`
wrote the hand-off set from that same build: GDS, LEF, Liberty and SPEF for SS, TT and FF,
the netlist, the SDC of both modes, the sign-off command's timing reports of every mode and
corner, and a manifest with the commit, the verdict and a checksum of every file
(`runs/010_release.rst`). The integration notes (`doc/integration.rst`) tell the engineer
who places the block how to place, connect, power and time it.

What stays open is listed under Status below; nothing is in `signoff/pending`.

## Targets and results

Figures are from the release run of 2.0, run 016 (`runs/016_release_2_0.rst`), beside
release 1.1's from run 013 (`runs/013_release_1_1.rst`, the ECO's layout) and release 1.0's
from run 010. Timing rests on the SRAMs' typical-only views, derated, so every figure that
touches a macro is an estimate.

| target (specification) | release 2.1, run 017 | release 2.0, run 016 | release 1.1, run 013 | release 1.0, run 010 |
|---|---|---|---|---|
| `clk` 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +34.8 ps (TT +144.5, FF +202.3), TNS 0; the worst path is now `key_valid` through the link's new gate (2.0: +67.6 ps there) | setup +43.5 ps (TT +167.6, FF +219.6), TNS 0 | setup +18.4 ps (TT +141.3, FF +204.2), TNS 0 | +44.4 ps (TT +158.9, FF +217.4) |
| `ring_clk` 250 MHz, 120 ps setup uncertainty | met in every mode and corner | met in every mode and corner | met in every mode and corner | met |
| scan shift 100 MHz | setup +768.9 ps at SS | setup +768.9 ps at SS | setup +695.2 ps at SS | +695.3 ps |
| hold at FF, 10 ps uncertainty | +11.6 ps (SS +35.7, TT +19.3), the same path as 2.0 | +11.6 ps (SS +35.7, TT +19.3) | +8.5 ps (SS +29.5, TT +16.5) | +8.5 ps |
| port budgets from the mean clock arrival | met; port registers 7.0 ps from the mean | met; port registers 7.7 ps from the mean | met; port registers 12.3 ps from the mean | met, 12.1 ps |
| slew: data 120 ps, clock paths 60 ps (specification's derivation) | 103.8 ps data, 47.7 ps on the clock trees at SS (sign-off's parasitics) | 103.8 ps data, 47.7 ps on the clock trees at SS (sign-off's parasitics) | 108.8 ps data, 49.2 ps on the clock trees at SS (sign-off's parasitics) | 95.9 ps, 49.1 ps (flow's parasitics) |
| about 50,000 placed cells, nine SRAM macros | 54,889 placed cells as 2.0, 104 of its spares in use (41,220 synthesized from the patched RTL, the reference of equiv), nine macros | 54,889 placed cells, of them 1,174 spares (41,661 synthesized), nine macros | 55,843 placed cells (41,661 synthesized), nine macros | 54,780 (41,595) |
| multiplier issue interval, 170 cycles at 2 elements (340 element-cycles) | 166 cycles (332) for p and n | 166 cycles (332) for p and n | 166 cycles (332) for p and n | 166 |
| scalar multiplication within 1.5 M cycles | 1,162,941 cycles | 1,162,941 cycles | 1,162,941 cycles, the same for every scalar | 1,162,941 |
| KEY_EXCHANGE within 5 ms | 3,567,009 cycles (3.57 ms) | 3,567,009 cycles (3.57 ms), release 1.1's RTL | 3,567,009 cycles (3.57 ms) of point multiplication (bench estimate); 3,567,539 with WIPE and CLEAR measured | 3,566,677 |
| ladder step, at most 3,400 cycles | 2,847 cycles | 2,847 cycles | 2,847 cycles for bit 0 and bit 1 | 2,847 |
| no register of the trace keeps a secret after a request | erasure run 182 of 182 on the copy, the key register and slice among them; scan dumps after a core reset and after DEBUG_ENTER 116 of 116 each, also at full length; the key register reads zero after both | erasure run 144 of 144, scan dump 106 of 106 and its full-length run with the vault's key; the key register holds d by design | erasure run 144 of 144, scan dump 106 of 106; the key register holds d by design | 93 and 67 checks fail |
| no multiplier register over 24 loads | 22 at most | 22 at most | 21 at most | 21 |
| multiplier stage slacks within 80 ps | 46.2 ps spread | 44.4 ps spread | 50.9 ps spread | 50.8 ps |
| SLVT at most 32% of cells | 0.1% | 0.1% | 0.1% | 0.1% |
| starting utilization 54% | as release 2.0 | 54.3% over the L (63.6% as laid out) | 54.3% over the L, as release 1.0 | 54.3% (63.5% as laid out) |
| L outline, 1.6:1 box, fixed at RTL freeze | release 2.0's base layers, pins, pin order, outline, clock tree and M8 and M9 grid, 0 changes in the frozen check | release 1.1's pins, pin order and outline, held by the frozen check | 207.468 x 129.600 um die, pins, outline, clock tree and placement of release 1.0 kept | notch clear on every layer |
| routing on M1 to M7, M8 and M9 for power | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's | met; no router violation, no DRC marker beyond a stock block's | met |
| static IR drop 3% per rail, 1.5 mW per SRAM | 2.71% VSS, 2.43% VDD (estimate: SRAM power from the specification) | 2.71% VSS, 2.43% VDD (estimate: SRAM power from the specification) | 2.74% (estimate: SRAM power from the specification) | 2.74% VSS, 2.46% VDD |
| coverage 90% of lines and branches | 97.9% of lines, 95.9% of branches | 97.9% of lines, 95.9% of branches | 97.9% of lines, 95.9% of branches | 97.9%, 95.9% |
| mutants 85% and 70% caught | 26 of 30 (86.7%), 19 of 20 in control logic (95%), drawn on the patched RTL | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | 26 of 30 (86.7%), 18 of 20 in control logic (90%) | 26 of 30, 19 of 20 |
| ECO: cells added within 1,350, none moved | metal only: 0 cells added, removed, resized or moved; 223 nets rerouted, all of them the list's | no ECO: a new layout | 1,276 added, 213 removed, 0 moved, 2,986 nets rerouted | |
| sign-off at both corners, both modes | SIGNOFF PASS for both configurations, with --release on 2.1; own checks on both layouts and the full-length scan dumps passed | SIGNOFF PASS, with --release; 10 own checks and the full-length scan dump passed | SIGNOFF PASS for both configurations; own checks all passed | SIGNOFF PASS; 7 own checks |

## Status

The design is signed off and released as 2.1: release 2.0's layout with the key register's
erasure made in metal on its spare cells, after releases 1.0, 1.1 and 2.0. The RTL of `rtl/`
is release 2.0's (release 1.1's); release 2.1's RTL is `rtl/` with `eco/rtl.patch`. Release
1.0's RTL was frozen at commit 6babba0, and only its assertions changed after that (gated on
both resets, so that random-start runs are clean). The outline is 207.468 x 129.600 um, which
the specification's limits hold as a goal. `signoff/pending` is empty.

Open or thin, as the records say:

- Release 2.1's margins are setup +34.8 ps at SS, now on the `key_valid` path through the key
  link's new gate (release 2.0: +43.5 ps, in the add/subtract unit), hold +11.6 ps at FF on a
  scan link within one clock leaf, and an IR drop of 2.71% against 3% (run 017).
- The key register and the key slice are erased at a core reset and at DEBUG_ENTER, but a
  core reset during a request can leave one word in the field memory's write register until the
  next field-memory access, the datapath keeps the cut program's words until the CLEAR after a
  reset ends, and scan must stay locked while a key is loaded outside the debug state
  (interface document, "Erasure"; integration notes, "Changes from release 2.0").
- A bit-exact signature with a vault key taken in the first cycle after a reset, the design
  review's single-cycle cases and a second DEBUG_ENTER were run by hand or not at all, not in
  sign-off (verification document, "Release 2.1's bench").
- The scan dump's 64-bit run search was seen failing only on a planted input; on these layouts
  the zero rule on the key register and slice is what catches release 2.0.
- The key region keeps 34 AND2, 10 OR2 and 13 BUFx4 of its spares after release 2.1, and every
  NAND2, NOR2, INV and AO22 (run 017).
- The SRAMs have only typical timing and no power views of their own, so timing and drop
  figures that involve them are estimates.
- The DRC deck is run on 55 of the die's 273 windows per run; the other windows were not
  checked.
- Four mutants of the over-all draw survive the bench (26 of 30 caught, on `rtl/` and on the
  patched RTL). Three are settled by proofs on their units (`make formal`, `make eco-formal`);
  the fourth, and the one surviving control mutant, rest on assertions that every bench run
  exercises, which is weaker than a proof (`doc/verification.rst`).
- Run in four states from an unknown start, which no project check does, the bench's own
  check that control outputs are known fails in `test=reset_min` from two of three seeds:
  it gates the ring domain's `ring_out_valid` on the core reset alone, and that output is
  unknown until the longer ring reset has acted (`doc/verification.rst`). The four-state
  reset check of `tests/xprop` passes.
- The Liberty views read input hold about 7 to 16 ps better than flat timing, as release
  1.1's did (`doc/integration.rst`, read-back).
- An abort waits for a running point-multiply program to end, up to about 1.24 ms.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
reference model's checks, the datapath's unit test (`make unit-pmul`), the proofs that
settle surviving mutants (`make formal`), the bench's reset runs from random start states
(`make reset-random`), synthesis and the layout through detailed placement (stopping on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the check of an abstract written from the placed database (`make
check-abstract`), the equivalence proof of the placed netlist against the RTL, the sign-off
command's early check on the placed DEF, the floorplan, scan, multiplier fanout and SLVT
checks, the four-state reset check, the register trace of the RTL against the interface
document's table (`make secret-list`) and the bench's erasure run with its register checks
(`make erasure`). `.ci/run` calls it on a clean clone.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | release 2.0's layout from a clean checkout to GDS, release 1.1's final DEF for its frozen check, release 2.1's metal change on it, the sign-off command's whole run on both configurations and the project's own checks on both layouts, among them the register trace, the erasure runs, the scan dumps and the connection check. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make release` | after `make signoff` on the same build: release 2.1's release bars into `build/signoff/release`, the full-length scan dumps after a core reset and after DEBUG_ENTER, release 2.1's hand-off set in `build/eco/views`, and release 2.0's views beside it |
| `make eco-sources`, `make eco-synth` | the patched copies of the RTL and bench in `build/eco`, and their synthesis |
| `make metal-change` | release 2.1's connection list found again in release 2.0's final netlist and compared with `eco/metal_change.csv` (in CI) |
| `make eco-layout` | release 2.1's metal change on release 2.0's routed database, to its final DEF and GDS in `build/eco/flow` |
| `make eco-final-connections` | every connection that differs between release 2.0's and 2.1's final DEF, against the list (in CI) |
| `make eco-final-spares` | the spare pool of release 2.1's layout against the plan, the change's spares apart, and what is left by region |
| `make eco-erasure`, `make eco-formal` | the erasure run and the proofs on the patched copies (in CI) |
| `make eco-final-scan-dump` | release 2.1's scan chains read after a core reset of the minimum length and after DEBUG_ENTER |
| `make eco-layout-picture` | `doc/layout.png` from release 2.1's layout, with the spares it uses |
| `make release-1.1` | release 1.1's final layout, built from 904777b in a worktree at `build/release_1_1` |
| `make views-1.1` | release 1.1's hand-off views, built in that worktree |
| `make compare-views` | release 1.1's views and this layout's side by side |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and SDC in `build/views/`, with the abstract checked |
| `make handoff` | the views with the sign-off command's timing reports, the Liberty read-back, the pin table, the GDS notch check and a manifest |
| `make spare-plan` | the spare-cell plan written again from the floorplan and compared with `flow/spare_plan.csv` (in CI) |
| `make final-spares` | the spare cells of the final layout by type and region, at their planned places, inputs tied and outputs free |
| `make secret-list` | the register trace of the RTL, compared with the interface document's table |
| `make erasure` | the bench's erasure run on `rtl/` with a check of every register of the trace |
| `make final-scan-dump` | the scan chains of the final netlist read after a KEY_EXCHANGE and a signed MEASUREMENTS |
| `make final-scan-dump-vault` | the same at full length with the vault's key |
| `make unit-pmul` | the datapath's unit test: microprogram listing, cycle counts and results |
| `make test-long` | a full KEY_EXCHANGE and a signed MEASUREMENTS end to end against the model |
| `make model` | the reference model's checks |

The project needs these, all installed on the machine:

- the team's tools for synthesis, layout, simulation and equivalence, which
  [tools/README.rst](tools/README.rst) names with their versions and the steps they run
- OpenROAD, with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`)
- Verilator
- Yosys with `read_slang` built in, for the register trace
- SymbiYosys with `yosys-abc`, for the proofs
- Z3, which release 1.1's ECO stage calls when `make release-1.1` rebuilds that layout
- KLayout's Python module, for the GDS scripts
- Python 3 and GNU make
- the `signoff` command, which is the project's sign-off (only its SIGNOFF PASS counts as
  signed off)

`.ci/run` looks for each command that `make ci` calls before it starts. The clock-slew check
(`scripts/check_clock_slew.tcl`) is the project's own, because the SDC limits clock-path slew
and the sign-off command times clock-tree pins against the data limit only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | behavioural models of the three macros and of the clock-gate cell |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the reference model (Python): P-384, the microprograms, SPDM |
| `tests/` | the model's checks, unit tests, the four-state, scan, erasure and scan-dump checks, the sign-off fault (`tests/faults/`), vectors (`tests/cases/`) and published values (`tests/fixtures/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages, from floorplan to the final database and views |
| `scripts/` | the project's own checks, reports, hand-off scripts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`spec.rst` and its chapters), the interface, the design review, the verification plan, the integration notes and the generated pin table |
| `runs/` | the run table and a record of each run that decided something |
