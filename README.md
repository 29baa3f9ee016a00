# Himachal-SPDM

Himachal-SPDM is the SPDM responder and ECDSA P-384 engine of a CXL type-3 memory
controller. It answers device attestation and session setup (SPDM 1.1) over the DOE
mailbox, keeps the transcript that its signatures cover, and signs and exchanges keys
with a P-384 point-multiply datapath built around a word-serial Montgomery multiplier.
It is hardened as one flat block, `spdm_top`, on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Layout of spdm_top](doc/layout.png)

The picture shows the final layout of runs 009 and 010: the L outline with the config-space notch
(hatched), the nine macros (dark), and the cells coloured by unit.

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

Figures are from the release run 010 (`runs/010_release.rst`) at commit f35e0c1, unless
the row names another run. They equal those of run 009, the closing sign-off
(`runs/009_closing_signoff.rst`), which holds the paths behind them. Timing rests on the SRAMs' typical-only views, derated, so every figure that
touches a macro is an estimate.

| target (specification) | measured | run |
|---|---|---|
| `clk` 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +44.4 ps (TT +158.9, FF +217.4), TNS 0 | 010 |
| `ring_clk` 250 MHz, 120 ps setup uncertainty | met in every mode and corner | 010 |
| scan shift 100 MHz | setup +695.3 ps at SS | 010 |
| hold at FF, 10 ps uncertainty | +8.5 ps (SS +29.5, TT +16.5) | 010 |
| port budgets from the mean clock arrival | met; port registers 12.1 ps from the mean, skew 19.5 ps | 010 |
| slew: data 120 ps, clock paths 60 ps (specification's derivation) | 95.9 ps data, 49.1 ps on the clock trees at SS | 010, `scripts/check_clock_slew.tcl` |
| about 50,000 placed cells, nine SRAM macros | 54,780 placed cells (41,595 synthesized, `scripts/count_cells.py`), nine macros | 010 |
| multiplier issue interval, 170 cycles at 2 elements (340 element-cycles) | 166 cycles (332) for p and n | bench `test=modmul`, 010 |
| scalar multiplication within 1.5 M cycles | 1,162,941 cycles, the same for every scalar | bench `test=workload`, 010 |
| KEY_EXCHANGE within 5 ms | 3,566,677 cycles (3.57 ms) of point multiplication | bench `test=workload`, 010 |
| ladder step, at most 3,400 cycles | 2,847 cycles for bit 0 and bit 1 | bench `test=ladder`, 010 |
| no multiplier register over 24 loads | 21 at most | `scripts/check_multiplier.tcl`, 010 |
| multiplier stage slacks within 80 ps | 50.8 ps spread | `scripts/check_multiplier.tcl`, 010 |
| SLVT at most 32% of cells | 0.1% | `scripts/check_slvt.py`, 010 |
| starting utilization 54% | 54.3% over the L (63.5% as laid out) | 010 |
| L outline, 1.6:1 box, fixed at RTL freeze | 207.468 x 129.600 um die, notch clear on every layer | 010, `scripts/check_gds_notch.py` |
| routing on M1 to M7, M8 and M9 for power | met; no router violation, no DRC marker beyond a stock block's | 010 |
| static IR drop 3% per rail, 1.5 mW per SRAM | 2.74% VSS, 2.46% VDD (estimate: SRAM power from the specification) | 010 |
| coverage 90% of lines and branches | 97.9% of lines, 95.9% of branches | 010 |
| mutants 85% and 70% caught | 26 of 30 (86.7%), 19 of 20 in control logic (95%) | 010 |
| sign-off at both corners, both modes | SIGNOFF PASS; own checks 7 passed, 0 failed | 010 |

## Status

The design is signed off and released as 1.0. The RTL is frozen at commit 6babba0, with
only its assertions changed since (gated on both resets, so that random-start runs are
clean), and the outline at 207.468 x 129.600 um, which the specification's limits hold as
a goal. `signoff/pending` is empty.

Open or thin, as the records say:

- The margins are small: hold at FF is +8.5 ps, on scan links between clock leaves
  (`runs/009_closing_signoff.rst`, "The hold figure"), and the IR drop 2.74% against 3%.
- The SRAMs have only typical timing and no power views of their own, so timing and drop
  figures that involve them are estimates.
- The DRC deck is run on 55 of the die's 273 windows per run; the other windows of this
  layout were not checked.
- Four mutants of the over-all draw survive the bench (26 of 30 caught). Three are settled
  by proofs on their units (`make formal`); the fourth, and the one surviving control
  mutant, rest on assertions that every bench run exercises, which is weaker than a proof
  (`doc/verification.rst`).
- Run in four states from an unknown start, which no project check does, the bench's own
  check that control outputs are known fails in `test=reset_min` from two of three seeds:
  it gates the ring domain's `ring_out_valid` on the core reset alone, and that output is
  unknown until the longer ring reset has acted (`doc/verification.rst`). The four-state
  reset check of `tests/xprop` passes.
- The Liberty views read input hold about 7 to 16 ps better than flat timing
  (`doc/integration.rst`, read-back).
- An abort waits for a running point-multiply program to end, up to about 1.24 ms.
- Registers inside the add/subtract unit and the multiplier keep the last words they
  worked on after erasure; only scan reaches them.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
reference model's checks, the proofs that settle surviving mutants (`make formal`), the
bench's reset runs from random start states (`make reset-random`), synthesis and the
layout through detailed placement (stopping on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the check of an
abstract written from the placed database (`make check-abstract`), the equivalence proof
of the placed netlist against the RTL, the sign-off command's early check on the placed
DEF, the floorplan, scan, multiplier fanout and SLVT checks, and the four-state reset
check. `.ci/run` calls it on a clean clone.

Other targets: `make signoff` (every stage from a clean checkout to GDS, the whole
sign-off and the project's own seven checks; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`), `make views` (GDS, LEF, Liberty and SPEF per corner, netlist and SDC
in `build/views/`, with the abstract checked), `make handoff` (the views with the sign-off
command's timing reports, the Liberty read-back, the pin table, the GDS notch check and a
manifest), `make views-eco` and `make handoff-eco` (the same set of the erasure ECO's
layout in `build/eco/views`), `make compare-views` (the two sets side by side), `make test-long` (a full KEY_EXCHANGE and a signed MEASUREMENTS end to end
against the model) and `make model`.

The project needs the machine's EDA tools (among them OpenROAD, SymbiYosys for the proofs
and KLayout's Python module for the GDS scripts), the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the installed `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. The clock-slew check
(`scripts/check_clock_slew.tcl`) is the project's own, because the SDC limits clock-path
slew and the sign-off command times clock-tree pins against the data limit only. Which tool runs each step,
with versions, is in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file; `rtl/files.f` lists it in order |
| `sim/` | behavioural models of the three macros and of the clock-gate cell |
| `tb/` | the self-checking top-level bench (twelve runs) |
| `model/` | the reference model (Python): P-384, the microprograms, SPDM |
| `tests/` | the model's checks, unit tests, the four-state and scan checks, vectors (`tests/cases/`) and published values (`tests/fixtures/`) |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the layout stages, from floorplan to the final database and views |
| `scripts/` | the project's own checks, reports, hand-off scripts and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification (`spec.rst` and its chapters), the interface, the design review, the verification plan, the integration notes and the generated pin table |
| `runs/` | the run table and a record of each run that decided something |
